# Clock tree report

source flow/settings.tcl

set corner [env_or CLOCK_CORNER SS_aged]
set stage_db [env_or CLOCK_DB $build_dir/final/final.odb]
set stage_def [env_or CLOCK_DEF $build_dir/final/final.def]
set spef [env_or CLOCK_SPEF $build_dir/final/final.spef]
set report_file [env_or CLOCK_REPORT $build_dir/final/clock_$corner.rpt]
set failures 0
set opens 0

# Keys of the misses that signoff/pending lists
set pending_keys {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^([^#\s]\S*)} $line -> key]} {
            lappend pending_keys $key
        }
    }
    close $handle
}

# Print a result and count a miss, unless signoff/pending lists it under the key given
proc verdict {ok text {key ""}} {
    set word [expr {$ok ? "PASS" : "FAIL"}]
    if {!$ok && $key ne "" && $key in $::pending_keys} {
        set word OPEN
        append text " (signoff/pending: $key)"
    }
    set line "clock_report: $word $text"
    puts $line
    puts $::report $line
    if {$word eq "FAIL"} {
        incr ::failures
    } elseif {$word eq "OPEN"} {
        incr ::opens
    }
}

# Print a figure
proc figure {text} {
    puts "clock_report: $text"
    puts $::report $text
}

# Load one corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $stage_db
set ::env(ISM_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[file exists $spef]} {
    read_spef $spef
} else {
    set_wire_values
    set_routing_layers -signal $signal_layers -clock $trunk_layers
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set report [open $report_file w]
verdict [file exists $spef] "the final layout's extraction $spef is read"
figure "corner $corner, design [file tail $stage_db]"

# Walk a clock network from its port
# Buffers and clock gates pass the clock on; every other clock pin reached is a sink.
set clock_nets {}
set sinks {}
set tree_cells {}
proc walk {net} {
    lappend ::clock_nets $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
            lappend ::tree_cells $inst
            walk [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master]} {
            lappend ::tree_cells $inst
            walk [[$inst findITerm GCLK] getNet]
        } else {
            lappend ::sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}

# Earliest and latest arrival over a list of pins, each with its pin
proc arrival_span {pins} {
    set arrivals [lsort -real -index 0 [lmap pin $pins {list [get_property $pin arrival_max_rise] [get_full_name $pin]}]]
    concat [lindex $arrivals 0] [lindex $arrivals end]
}

# Walk the local dec_clk tree
walk [[$block findBTerm dec_clk] getNet]
set dec_nets $clock_nets
set dec_sinks $sinks
lassign [arrival_span $dec_sinks] earliest earliest_pin latest latest_pin
figure [format "dec_clk sinks %d, insertion %.1f to %.1f ps, skew %.1f ps" [llength $dec_sinks] $earliest $latest \
    [expr {$latest - $earliest}]]

# Walk the core_clk tree
set clock_nets {}
set sinks {}
walk [[$block findBTerm core_clk] getNet]

# Insertion delay and skew over every register and macro clock pin of core_clk
set macro_pins 0
foreach pin $sinks {
    if {[[$block findInst [get_full_name [get_cells -of_objects $pin]]] isBlock]} {
        incr macro_pins
    }
}
lassign [arrival_span $sinks] earliest earliest_pin latest latest_pin
figure [format "core_clk sinks %d, %d of them macro clock pins" [llength $sinks] $macro_pins]
figure [format "earliest %.1f ps at %s" $earliest $earliest_pin]
figure [format "latest %.1f ps at %s" $latest $latest_pin]
verdict [expr {$macro_pins == 31}] "all 31 macro clock pins are sinks of core_clk ($macro_pins)"
if {$corner eq "SS_aged"} {
    verdict [expr {$latest <= $clock_insertion_target}] \
        [format "insertion delay %.1f ps is at most %d ps" $latest $clock_insertion_target]
} else {
    figure [format "insertion delay %.1f ps (the limit holds at SS_aged)" $latest]
}
set skew [expr {$latest - $earliest}]
verdict [expr {$skew <= $clock_skew_target}] [format "skew %.1f ps is at most %d ps" $skew $clock_skew_target]

# Clock transition at every clock pin of both trees
# A clock gate's enable and test enable are data pins, under the data transition limit, so only its CLK and GCLK
# pins count here.
set worst_slew 0.0
set tree_pins [concat $sinks $dec_sinks]
foreach inst $tree_cells {
    set gate [string match ICG* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        if {$gate && [[$iterm getMTerm] getName] ni {CLK GCLK}} continue
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            lappend tree_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
    }
}
verdict [expr {$worst_slew <= $clock_slew_target}] \
    [format "clock transition %.1f ps at %s is at most %d ps" $worst_slew $worst_slew_pin $clock_slew_target] \
    clocks-transition

# Clock buffers in LVT or SLVT only
set slow_cells 0
foreach inst $tree_cells {
    if {[string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
        incr slow_cells
    }
}
verdict [expr {$slow_cells == 0}] "every one of [llength $tree_cells] clock tree cells is LVT or SLVT ($slow_cells RVT)"

# Threshold voltage share of the cells, fill, decap and taps left out
set counts [dict create L 0 SL 0 R 0]
set cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour]} {
        dict incr counts $flavour
        incr cells
    }
}
dict for {flavour count} $counts {
    figure [format "cells %-4s %6d, %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
verdict [expr {$share <= 32.0}] [format "SLVT share %.1f%% is at most 32%%" $share]

# Clock wire by layer from the routed DEF, trunk and leaf apart
# Trunk nets are the port net and the nets of the trunk buffers above the taps. Below M6 a trunk net may only reach
# its pins: a via stack at each, the hop from a delay buffer to the tap buffer that abuts it, and the port's own
# M5 pin take a few microns at most.
set trunk_access 4.0
set trunk {}
set leaf {}
set local {}
foreach net $clock_nets {
    set name [$net getName]
    if {$name eq "core_clk" || ([regexp {^core_clk_} $name] && ![regexp {^core_clk_tap_} $name])} {
        dict set trunk $name [llength [$net getITerms]]
    } else {
        dict set leaf $name 1
    }
}
foreach net $dec_nets {
    dict set local [$net getName] 1
}
foreach name [dict keys $trunk] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        verdict 0 "trunk net $name is routed"
    }
}
if {![file exists $stage_def]} {
    verdict 0 "the DEF $stage_def exists for the wire count"
} else {
    set dbu [$block getDbUnitsPerMicron]
    set wire [dict create]
    set low_wire [dict create]
    set handle [open $stage_def]
    set in_nets 0
    set net ""
    while {[gets $handle line] >= 0} {
        if {!$in_nets} {
            if {[regexp {^NETS } $line]} {
                set in_nets 1
            }
            continue
        }
        if {[regexp {^END NETS} $line]} break
        if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
            set name [string map {\\ ""} $name]
            set net ""
            if {[dict exists $trunk $name]} {
                set net trunk
            } elseif {[dict exists $leaf $name]} {
                set net leaf
            } elseif {[dict exists $local $name]} {
                set net dec_clk
            }
            continue
        }
        if {$net eq "" || ![regexp {(?:ROUTED|NEW)\s+(M\d)\s+(.*)$} $line -> layer rest]} continue
        regsub {RECT.*$} $rest "" rest
        set points [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $rest]
        set x ""
        foreach {all px py} $points {
            if {$x eq ""} {
                set x $px
                set y $py
                continue
            }
            if {$px eq "*"} {
                set px $x
            }
            if {$py eq "*"} {
                set py $y
            }
            set length [expr {abs($px - $x) + abs($py - $y)}]
            dict incr wire "$net $layer" $length
            if {$net eq "trunk" && $layer in {M1 M2 M3 M4 M5}} {
                dict incr low_wire $name $length
            }
            set x $px
            set y $py
        }
    }
    close $handle
    set low_trunk 0.0
    foreach part {trunk leaf dec_clk} {
        set total 0.0
        foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
            set length 0.0
            if {[dict exists $wire "$part $layer"]} {
                set length [expr {[dict get $wire "$part $layer"] / double($dbu)}]
            }
            set total [expr {$total + $length}]
            if {$part eq "trunk" && $layer in {M1 M2 M3 M4 M5}} {
                set low_trunk [expr {$low_trunk + $length}]
            }
            figure [format "wire %-7s %-3s %9.1f um" $part $layer $length]
        }
        figure [format "wire %-7s all %9.1f um" $part $total]
    }
    set low_most 0.0
    set low_net none
    dict for {name length} $low_wire {
        if {$length > $low_most} {
            set low_most $length
            set low_net $name
        }
    }
    set low_most [expr {$low_most / double($dbu)}]
    figure [format "trunk wire below M6: %.1f um in all, at most %.1f um on one net (%s)" $low_trunk $low_most $low_net]
    verdict [expr {$low_most <= $trunk_access}] \
        [format "no trunk net has over %.1f um of wire below M6, which pin access takes at most" $trunk_access]
}

close $report
if {$failures} {
    puts "clock_report: $failures misses at $corner"
    exit 1
}
if {$opens} {
    puts "clock_report: every target met at $corner but $opens listed in signoff/pending"
} else {
    puts "clock_report: every target met at $corner"
}
