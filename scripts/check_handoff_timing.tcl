# Hand-off model against the block

set design mesarthim_ism
set corner $::env(HANDOFF_CORNER)
set side $::env(HANDOFF_SIDE)
set handoff_dir $::env(HANDOFF_DIR)
set figures_file $::env(HANDOFF_FIGURES)

# Tolerances in ps
# A model that is optimistic for the chip (less setup or hold, a shorter late or a longer early clock-to-output) may
# be off by the first figure, one that is pessimistic by the second. Pessimism only costs the chip margin, and the
# second figure covers the 10.6 ps of extra hold that the model writer's timer puts on rec_tready. The insertion
# delay may be off by the first figure either way.
set optimistic_limit 2.0
set pessimistic_limit 15.0

# Derates that the integration notes ask the chip to give the model's delays, early and late
set chip_derates {0.95 1.05}

# Port groups, each a list of port patterns
set output_groups {
    rec_data rec_tdata*
    rec_tvalid rec_tvalid
    rec_tlast rec_tlast
    side_tready side_tready
    ref_tready ref_tready
    scan_out scan_out*
}
set input_groups {
    side {side_tdata* side_tvalid side_tlast}
    ref {ref_tdata* ref_tvalid ref_tlast}
    rec_tready rec_tready
    resets {core_rst_n dec_rst_n}
    scan {scan_in* scan_en}
}
set clock_groups {core_clk core_clk dec_clk dec_clk}

# Stop with a reason
proc fail {text} {
    puts "check_handoff_timing: FAIL $text"
    exit 1
}

# Seconds to picoseconds
proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

# Name the group of a port
proc port_group {name} {
    foreach {group patterns} [concat $::output_groups $::input_groups $::clock_groups] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    return ""
}

# Read the design of this side
if {$side eq "block"} {
    # sta takes its thread count on the command line, so the layout settings get a stand-in for the command.
    if {[info commands set_thread_count] eq ""} {
        proc set_thread_count {count} {}
    }
    source flow/settings.tcl
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_verilog $handoff_dir/$design.v
    link_design $design

    # Constrain as the models were written, with port delays from the clock edge at the pin
    # The SDC is read before the tree counts as built, so that its port delays take no reference pin and can be set
    # again below.
    set ::env(ISM_MODE) func
    set ::env(SIGNOFF_CORNER) $corner
    read_sdc $::env(HANDOFF_WORK)/model.sdc
    set_propagated_clock [all_clocks]
    read_spef $handoff_dir/${design}_$corner.spef
} elseif {$side eq "model"} {
    set lib_file [expr {[info exists ::env(HANDOFF_MODEL)] ? $::env(HANDOFF_MODEL) : "$handoff_dir/${design}_$corner.lib"}]
    foreach file [list $lib_file $figures_file] {
        if {![file exists $file]} {
            fail "no file $file"
        }
    }
    read_liberty $lib_file
    set lib_pins [get_lib_pins -quiet ${design}_$corner/$design/*]
    if {![llength $lib_pins]} {
        fail "$lib_file holds no cell $design in a library ${design}_$corner"
    }

    # Wrap the model in a one-instance netlist with a port for each of its pins
    set bus_bits {}
    set directions {}
    foreach pin $lib_pins {
        set name [get_name $pin]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
            dict lappend bus_bits $base $index
        } else {
            dict set directions $name [get_property $pin direction]
        }
    }
    set declarations {}
    set connections {}
    dict for {name direction} $directions {
        set range ""
        if {[dict exists $bus_bits $name]} {
            set bits [lsort -integer [dict get $bus_bits $name]]
            set range "\[[lindex $bits end]:[lindex $bits 0]\] "
        }
        lappend declarations "  $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    set handle [file tempfile wrapper_file handoff_model.v]
    puts $handle "module ${design}_model ([join [dict keys $directions] {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "  $design u_model ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper_file
    file delete $wrapper_file
    link_design ${design}_model

    # Take the clocks and loads of the block's run
    set handle [open $figures_file]
    set block_lines [split [string trimright [read $handle] \n] \n]
    close $handle
    foreach line $block_lines {
        if {[regexp {^clock (\S+) (\S+) (\S+)$} $line -> name period port]} {
            create_clock -name $name -period $period [get_ports $port]
        } elseif {[regexp {^load (\S+) (\S+)$} $line -> port load]} {
            set_load $load [get_ports $port]
        }
    }
    set_propagated_clock [all_clocks]

    # Give the model's delays the chip's derates
    lassign $chip_derates early late
    set_timing_derate -early -cell_delay $early [get_cells u_model]
    set_timing_derate -late -cell_delay $late [get_cells u_model]
} else {
    fail "HANDOFF_SIDE must be block or model, not $side"
}
puts "check_handoff_timing: $side at $corner"

# Sort the ports by direction, clock ports apart
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
set outputs {}
set measured {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    lappend measured "pin $name $direction"
    if {[port_group $name] eq ""} {
        fail "port $name is in no group"
    }
    if {$name in $clock_ports} continue
    if {$direction eq "input"} {
        lappend inputs $port
    } elseif {$direction eq "output"} {
        lappend outputs $port
    }
}

# Leave the clock uncertainty to the chip
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Record the clocks and the loads
foreach clock [all_clocks] {
    lappend measured [format "clock %s %s %s" [get_name $clock] [get_property $clock period] \
        [get_full_name [lindex [get_property $clock sources] 0]]]
}
foreach port $outputs {
    lappend measured [format "load %s %.4f" [get_full_name $port] [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
}

# Time every port against each clock in turn, from the clock's edge at its pin
# With no uncertainty and the port delays at zero, an input's setup figure is the period less the slack and its hold
# figure the negated slack, which is how a timing model's checks count.
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set period [get_property $clock period]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    puts "check_handoff_timing: timing against $clock_name"

    # Time the clock to each output, late and early
    foreach path_delay {max min} {
        foreach end [find_timing_paths -from $clock -to $outputs -path_delay $path_delay -group_path_count 100000 \
            -endpoint_path_count 1] {
            set start [get_property $end startpoint]
            set kind [expr {[$start is_top_level_port] ? "through_$path_delay" : $path_delay}]
            set port [get_full_name [get_property $end endpoint]]
            lappend measured "arc $port $kind $clock_name [ps [$end data_arrival_time]]"
        }
    }

    # Time the setup and hold of each input, and the slack of a bounded path from it
    foreach port $inputs {
        set worst {}
        foreach end [find_timing_paths -from $port -to $clock -path_delay min_max -group_path_count 100000 \
            -endpoint_path_count 1] {
            set slack [expr {[$end slack] * 1e12}]
            if {[$end is_path_delay]} {
                set kind bound
                set value $slack
            } elseif {[$end min_max] eq "max"} {
                set kind setup
                set value [expr {$period - $slack}]
            } else {
                set kind hold
                set value [expr {-$slack}]
            }
            if {![dict exists $worst $kind]} {
                dict set worst $kind $value
            } elseif {$kind eq "bound"} {
                dict set worst $kind [expr {min([dict get $worst $kind], $value)}]
            } else {
                dict set worst $kind [expr {max([dict get $worst $kind], $value)}]
            }
        }
        dict for {kind value} $worst {
            lappend measured [format "arc %s %s %s %.2f" [get_full_name $port] $kind $clock_name $value]
        }
    }
}

# Find the mean clock arrival at the registers, SRAMs left out, which the port budgets count from
# A model carries no such figure, so it is listed for the integration notes and not compared.
if {$side eq "block"} {
    foreach clock [all_clocks] {
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} continue
            lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        }
        lappend measured [format "mean %s %.2f" [get_name $clock] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    }
}

# Measure the insertion delay of each clock without derates, as the model's clock tree delays count
# The block's own derates go for this, and the model's clock tree delays take none from the instance.
# Where the model's early clock tree delays come from the kit's SS views, the block's aged standard cells count at
# 1 / 1.07 on the early side, which is what those views give.
if {$side eq "block"} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    if {$corner eq "SS_aged" && [info exists ::env(HANDOFF_EARLY_VIEWS)] && $::env(HANDOFF_EARLY_VIEWS) eq "kit"} {
        set_timing_derate -early -cell_delay [expr {1.0 / 1.07}] [get_lib_cells */*_ASAP7_75t_*]
    }
}
with_output_to_variable latency_report {report_clock_latency -include_internal_latency -digits 2}
set clock_name ""
set edge ""
foreach line [split $latency_report \n] {
    if {[regexp {^\s*$} $line] || [regexp {^\s*min\s+max\s*$} $line] || [regexp {^-+$} $line]} continue
    if {[regexp {^Clock (\S+)$} $line -> clock_name]} continue
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge]} continue
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> early late]} {
        lappend measured "latency $clock_name $edge min $early" "latency $clock_name $edge max $late"
        continue
    }
    if {[regexp {^\s*(-?[\d.]+\s+)?(-?[\d.]+)?\s*(source latency|network latency.*|internal clock latency|skew)$} $line]} {
        continue
    }
    fail "unparsed line in the clock latency report: $line"
}

# Write the block's figures, and stop there
if {$side eq "block"} {
    set handle [open $figures_file w]
    puts $handle [join $measured \n]
    close $handle
    puts "check_handoff_timing: wrote [llength $measured] lines to $figures_file"
    exit 0
}

# Put a figure of either side into the table
proc take {side line} {
    if {[regexp {^pin (\S+) (input|output)$} $line -> name direction]} {
        dict set ::pins $side $name $direction
    } elseif {[regexp {^(clock (\S+) (\S+) (\S+)|load (\S+) (\S+))$} $line]} {
    } elseif {[regexp {^arc (\S+) (setup|hold|max|min|through_max|through_min|bound) (\S+) (-?[\d.]+)$} $line -> \
        port kind clock value]} {
        dict set ::figures [list [port_group $port] $kind $clock] $port $side $value
    } elseif {[regexp {^latency (\S+) (rise|fall) (min|max) (-?[\d.]+)$} $line -> clock edge kind value]} {
        dict set ::figures [list $clock "insertion_$kind" $clock] $edge $side $value
    } elseif {$side eq "block" && [regexp {^mean (\S+) (-?[\d.]+)$} $line -> clock value]} {
        dict set ::figures [list $clock mean $clock] $clock block $value
    } else {
        fail "unparsed line from the $side side: $line"
    }
}

# The worse of two figures, for a check whose least value binds or whose largest does
proc worse {kind worst value} {
    if {$worst eq ""} {
        return $value
    }
    if {$kind in {min through_min bound insertion_min}} {
        return [expr {min($worst, $value)}]
    }
    return [expr {max($worst, $value)}]
}

# Read both sides
set pins {}
set figures {}
foreach line $block_lines {
    take block $line
}
foreach line $measured {
    take model $line
}

# Compare the pins
dict for {name direction} [dict get $pins block] {
    if {![dict exists $pins model $name]} {
        fail "the model has no pin $name"
    }
    if {[dict get $pins model $name] ne $direction} {
        fail "pin $name is an $direction of the block but not of the model"
    }
}
dict for {name direction} [dict get $pins model] {
    if {![dict exists $pins block $name]} {
        fail "the model has a pin $name that the block lacks"
    }
}

# Compare each group, check and clock
# A bounded path is the SDC's maximum delay into a synchroniser of the other clock. A timing model can't carry it,
# so its slack from the pin is listed for the integration notes and not compared.
set failures 0
set largest 0.0
set largest_text none
puts [format "check_handoff_timing: %-7s %-11s %-13s %-8s %8s %8s %8s  %s" corner group check clock block model \
    model-block "worst difference at"]
foreach group [concat [dict keys $output_groups] [dict keys $input_groups] [dict keys $clock_groups]] {
    set keys [lsort [lmap key [dict keys $figures] {
        if {[lindex $key 0] ne $group} continue
        set key
    }]]
    if {![llength $keys]} {
        puts "check_handoff_timing: FAIL no figure for group $group"
        incr failures
        continue
    }
    foreach key $keys {
        lassign $key group kind clock
        set rows [dict get $figures $key]

        # List the mean arrival
        if {$kind eq "mean"} {
            puts [format "check_handoff_timing: %-7s %-11s %-13s %-8s %8.2f %8s %8s  mean arrival at the registers" \
                $corner $group $kind $clock [dict get $rows $clock block] - -]
            continue
        }

        # List the bounds
        if {$kind eq "bound"} {
            set slacks {}
            dict for {port sides} $rows {
                if {[dict exists $sides model]} {
                    puts "check_handoff_timing: FAIL $group $kind $clock: the model bounds a path from $port"
                    incr failures
                } else {
                    lappend slacks [dict get $sides block]
                }
            }
            if {[llength $slacks]} {
                puts [format "check_handoff_timing: %-7s %-11s %-13s %-8s %8.2f %8s %8s  slack of the bound from the pin" \
                    $corner $group $kind $clock [tcl::mathfunc::min {*}$slacks] - -]
            }
            continue
        }

        # Find the worst of each side and the largest difference
        set worst_block ""
        set worst_model ""
        set difference 0.0
        set at ""
        set missing {}
        dict for {port sides} $rows {
            foreach other {block model} {
                if {![dict exists $sides $other]} {
                    lappend missing "$port has no $other figure"
                }
            }
            if {[llength $missing]} continue
            set block_value [dict get $sides block]
            set model_value [dict get $sides model]
            set worst_block [worse $kind $worst_block $block_value]
            set worst_model [worse $kind $worst_model $model_value]
            if {abs($model_value - $block_value) >= abs($difference)} {
                set difference [expr {$model_value - $block_value}]
                set at $port
            }
        }
        if {[llength $missing]} {
            puts "check_handoff_timing: FAIL $group $kind $clock: [lindex $missing 0] ([llength $missing] in all)"
            incr failures
            continue
        }

        # Judge the difference by the side on which it errs
        # Early clock-to-output binds the chip's hold, so a larger figure is the optimistic one there.
        if {[string match insertion_* $kind]} {
            set limit $optimistic_limit
        } elseif {($kind in {min through_min}) == ($difference > 0)} {
            set limit $optimistic_limit
        } else {
            set limit $pessimistic_limit
        }
        set verdict ""
        if {abs($difference) > $limit} {
            set verdict "  FAIL over $limit ps"
            incr failures
        }
        puts [format "check_handoff_timing: %-7s %-11s %-13s %-8s %8.2f %8.2f %+8.2f  %s%s" $corner $group $kind $clock \
            $worst_block $worst_model $difference $at $verdict]
        if {abs($difference) > abs($largest)} {
            set largest $difference
            set largest_text "$group $kind $clock at $at"
        }
    }
}

puts [format "check_handoff_timing: %s largest difference %+.2f ps (%s); limits %.1f ps optimistic, %.1f ps pessimistic" \
    $corner $largest $largest_text $optimistic_limit $pessimistic_limit]
if {$failures} {
    puts "check_handoff_timing: $failures failures at $corner"
    exit 1
}
puts "check_handoff_timing: the $corner model agrees with the block"
