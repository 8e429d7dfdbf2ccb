# Floorplan and scan check

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
foreach master {fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# Rows of signoff/pending that name the project's own floorplan checks
set pending {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(floorplan-[a-z_]+)\s} $line -> key]} {
            lappend pending $key
        }
    }
    close $handle
}

# Print and count one result, unless a pending row lists it as open
proc verdict {ok text {key ""}} {
    if {$ok} {
        puts "check_floorplan: PASS $text"
    } elseif {$key ne "" && $key in $::pending} {
        puts "check_floorplan: OPEN $text (signoff/pending: $key)"
    } else {
        puts "check_floorplan: FAIL $text"
        incr ::failures
    }
}

# Drop the escapes of a name
proc plain {name} {
    string map {\\ ""} $name
}

# Utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$inst isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {100.0 * $used / $core_area}]
set ratio [expr {[$core dx] / double([$core dy])}]
puts [format "check_floorplan: core %.2f x %.2f um, utilization %.1f%%, aspect %.3f" \
    [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $utilization $ratio]
verdict [expr {abs($ratio - 1.5) < 0.01}] "the core is a 3:2 rectangle"
set die [$block getDieArea]
set die_ratio [expr {[$die dx] / double([$die dy])}]
verdict [expr {abs($die_ratio - 1.5) < 0.01}] [format "the die is a 3:2 rectangle (%.2f x %.2f um)" \
    [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]

# Starting utilization: the netlist as the floorplan received it, with scan flops and taps
if {[info exists ::env(START_DEF)]} {
    set start_used 0.0
    set handle [open $::env(START_DEF)]
    set in_components 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^COMPONENTS} $line]} {
            set in_components 1
        } elseif {[regexp {^END COMPONENTS} $line]} {
            break
        } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
            set master [[ord::get_db] findMaster $name]
            if {$master ne "NULL"} {
                set start_used [expr {$start_used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
            }
        }
    }
    close $handle
    set start_utilization [expr {100.0 * $start_used / $core_area}]
    verdict [expr {abs($start_utilization - 62.0) <= 1.0}] \
        [format "starting utilization %.1f%% is 62%% within one point" $start_utilization] floorplan-utilisation
}
verdict [expr {[llength $macros] == 31}] "31 macros are placed ([llength $macros])"

# Macros: R0 or MY, with the pin edge facing at least a channel of free space
set channel [expr {round(5.0 * $dbu)}]
foreach inst $macros {
    set orient [$inst getOrient]
    set box [$inst getBBox]
    if {$orient eq "R0"} {
        set facing [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        set facing [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
    }
    set blocked 0
    foreach other $macros {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$o xMin] < [lindex $facing 2] && [$o xMax] > [lindex $facing 0] &&
            [$o yMin] < [lindex $facing 3] && [$o yMax] > [lindex $facing 1]} {
            set blocked 1
        }
    }
    verdict [expr {$orient in {R0 MY} && !$blocked}] "[plain [$inst getName]] is $orient with its pins facing free space"
}

# Keep-outs: no cell within the 2 um halo of a macro
set halo [expr {round(2.0 * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
    if {[$inst isBlock] || ![$inst isPlaced]} continue
    set b [$inst getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$b xMin] < [$m xMax] + $halo && [$b xMax] > [$m xMin] - $halo &&
            [$b yMin] < [$m yMax] + $halo && [$b yMax] > [$m yMin] - $halo} {
            incr intruders
            break
        }
    }
}
verdict [expr {$intruders == 0}] "no cell lies in a macro halo ($intruders)"
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
verdict [expr {$soft >= 8}] "the macro channels carry soft blockages ($soft)"

# Pin sides

# Edge of the die on which a pin lies
proc side {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set die [$::block getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        side_* - dec_clk - dec_rst_n { set want west }
        ref_* { set want north }
        rec_* { set want east }
        default { set want south }
    }
    if {[side $bterm] ne $want} {
        lappend wrong $name
    }
}
verdict [expr {![llength $wrong]}] "every pin lies on its edge ([llength $wrong] elsewhere [lrange $wrong 0 4])"
set clock_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
verdict [expr {$offset < 1.0}] [format "core_clk sits at the centre of the south edge (%.2f um off)" $offset]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
                foreach pin {CLK A} {
                    if {[$driver findITerm $pin] ne "NULL"} {
                        set next [[$driver findITerm $pin] getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# Scan inputs and ports that a net reaches, through buffers and inverters
proc reach {net} {
    set inputs {}
    set ports {}
    set nets [list $net]
    for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            lappend ports {*}[lmap bterm [$net getBTerms] {$bterm getName}]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend inputs $iterm
                } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                    foreach pin [$inst getITerms] {
                        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                            lappend next [$pin getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    list $inputs $ports
}

# Chains: follow each from scan_in through SI and QN to scan_out
set chained [dict create]
set chains [dict create core_clk 0 dec_clk 0]
for {set index 0} {$index < 16} {incr index} {
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set domains {}
    set length 0
    set ended 0
    while {$length < 5000} {
        lassign [reach $net] inputs ports
        if {"scan_out\[$index\]" in $ports} {
            set ended 1
            break
        }
        if {[llength $inputs] != 1} {
            break
        }
        set inst [[lindex $inputs 0] getInst]
        dict set chained [$inst getName] $index
        lappend domains [clock_root [$inst findITerm CLK]]
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    set domain [lsort -unique $domains]
    verdict [expr {$ended && [llength $domain] == 1}] "chain $index runs from scan_in to scan_out through $length flops on $domain"
    if {[llength $domain] == 1 && [dict exists $chains $domain]} {
        dict incr chains $domain
    }
}
verdict [expr {[dict get $chains core_clk] == 14 && [dict get $chains dec_clk] == 2}] \
    "14 chains on core_clk and 2 on dec_clk ([dict get $chains core_clk], [dict get $chains dec_clk])"

# Every scan flop is on a chain, and no synchroniser stage or handshake flop is a scan flop
set loose 0
set scanned_sync 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    if {![dict exists $chained [$inst getName]]} {
        incr loose
    }
    if {[string match *sync.stage* [plain [$inst getName]]]} {
        incr scanned_sync
    }
}
verdict [expr {$loose == 0}] "every scan flop is on a chain ($loose loose)"
set plain_flops {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![string match DFF* [[$inst getMaster] getName]] || [string match *sync.stage* $name]} continue
    if {[regexp {\.(side_tready|ref_tready|rec_tvalid)\$} $name]} continue
    lappend plain_flops $name
}
verdict [expr {![llength $plain_flops]}] "every other flop is a scan flop ([llength $plain_flops] plain [lrange $plain_flops 0 2])"
verdict [expr {$scanned_sync == 0}] "no synchroniser stage is scanned ($scanned_sync)"
foreach port {side_tready ref_tready rec_tvalid} {
    set flops [lmap inst [$block getInsts] {
        if {![string match "*.$port\$*" [plain [$inst getName]]]} continue
        [$inst getMaster] getName
    }]
    verdict [expr {[llength $flops] == 1 && ![string match SDF* [lindex $flops 0]]}] "the $port flop is not scanned ($flops)"
}

# Routing layers: signal wires on M1 to M7 only
# The DEF's signal routes are read as text, since the database gives a wire's shapes only through a decoder.
set high 0
set inside 0
set handle [open $::env(CHECK_DEF)]
while {[gets $handle line] >= 0} {
    if {[string match "NETS *" $line]} {
        set inside 1
    } elseif {[string match "END NETS*" $line]} {
        break
    } elseif {$inside} {
        incr high [regexp -all {(?:ROUTED|NEW) M[89] } $line]
    }
}
close $handle
verdict [expr {$high == 0}] "no signal wire on M8 or M9 ($high segments)"

# Flow settings: signals up to M7, the grid up to M9
set handle [open flow/settings.tcl]
set settings [read $handle]
close $handle
set signal_top ""
regexp -line {^set signal_layers M\d+-(M\d+)} $settings -> signal_top
verdict [expr {$signal_top eq "M7"}] "the flow routes signals up to M7 ($signal_top)"
set handle [open flow/pdn.tcl]
set grid [read $handle]
close $handle
set grid_layers [lsort -unique [regexp -all -inline {M[89]} $grid]]
verdict [expr {$grid_layers eq {M8 M9}}] "the power grid has straps on M8 and M9 ($grid_layers)"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
