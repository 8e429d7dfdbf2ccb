# Early views of the aged corner

# The aged corner reads the aged views for late delays and the kit's SS views for early ones. The constraints then
# keep the plain 0.95 early derate, because the views already give the early side its unaged delays.
set ::env(ISM_SS_EARLY) 1

# Kit SS views of every flavour and group
proc kit_ss_libs {} {
    set libs {}
    foreach flavour {LVT SLVT RVT} {
        foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            lappend libs {*}[glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_${stamp}.lib*]
        }
    }
    return $libs
}

# Read the kit and the design with one library set for each corner named, two at the aged corner
proc load_design_corners {names} {
    set ::loaded_corners $names
    define_corners {*}$names
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::sram_lefs] {
        read_lef $lef
    }
    foreach corner $names {
        if {$corner eq "SS_aged"} {
            foreach lib $::cell_libs {
                read_liberty -corner $corner -max $lib
            }
            foreach lib [kit_ss_libs] {
                read_liberty -corner $corner -min $lib
            }
            foreach lib $::sram_libs {
                read_liberty -corner $corner $lib
            }
        } else {
            foreach lib [corner_libs $corner] {
                read_liberty -corner $corner $lib
            }
        }
    }
}
