# Mesarthim-ISM constraints, release 1.3

# Pick the mode and corner
if {[info exists ::ISM_MODE]} {
    set ism_mode $::ISM_MODE
} elseif {[info exists ::env(ISM_MODE)]} {
    set ism_mode $::env(ISM_MODE)
} else {
    set ism_mode func
}
if {$ism_mode ni {func shift}} {
    error "ISM_MODE must be func or shift, not $ism_mode"
}
if {[info exists ::SIGNOFF_CORNER]} {
    set ism_corner $::SIGNOFF_CORNER
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
    set ism_corner $::env(SIGNOFF_CORNER)
} else {
    set ism_corner SS_aged
}

# Clocks
if {$ism_mode eq "func"} {
    create_clock -name core_clk -period 952 [get_ports core_clk]
    create_clock -name dec_clk -period 1428 [get_ports dec_clk]
} else {
    create_clock -name core_clk -period 10000 [get_ports core_clk]
    create_clock -name dec_clk -period 10000 [get_ports dec_clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable and resets by mode
if {$ism_mode eq "func"} {
    # Functional mode holds scan_en low, so that no shift path is timed at speed.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Scan shift leaves scan_en free, because the tester lowers it after the last shift edge and the change must
    # reach every scan flop and clock gate before the capture edge. Both inputs of each scan mux are then timed on
    # the shift clocks.

    # The tester holds both resets inactive while it shifts, so the reset synchronisers take no pin event in this
    # mode, and their crossing bounds apply in the functional mode alone.
    set_case_analysis 1 [get_ports {core_rst_n dec_rst_n}]
}

# Transition limits
set_max_transition 70 [current_design]
set_max_transition -data_path 70 [all_clocks]
set_max_transition -clock_path 45 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Early side of the aged corner
# The aged views lengthen every cell delay by 7%, which the early side must not take, so at SS_aged the standard
# cells get an early derate of 0.95 / 1.07 over those views, 0.95 of the kit's SS delays. A layout session that
# reads the kit's SS views as the early side of this corner sets ISM_SS_EARLY, and keeps the plain 0.95.
if {$ism_corner eq "SS_aged" && ![info exists ::env(ISM_SS_EARLY)]} {
    set_timing_derate -early -cell_delay [expr {0.95 / 1.07}] [get_lib_cells */*_ASAP7_75t_*]
}

# SRAM derates
# The SRAM views are typical only, so their delays carry 10% each way, and at the aged corner 7% more on the late side.
set sram_late 1.10
if {$ism_corner eq "SS_aged"} {
    set sram_late [expr {1.10 * 1.07}]
}
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay $sram_late [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set dec_outside [at_mean_arrival dec_clk]

# Side information
set side_in [get_ports {side_tdata[*] side_tlast side_tvalid}]
set side_out [get_ports side_tready]
if {$ism_mode eq "func"} {
    set side_budget 715
} else {
    set side_budget 4000
}
set_input_delay {*}$dec_outside -max $side_budget $side_in
set_input_delay {*}$dec_outside -min 0 $side_in
set_output_delay {*}$dec_outside -max $side_budget $side_out
set_output_delay {*}$dec_outside -min 0 $side_out

# Reference vectors
set ref_in [get_ports {ref_tdata[*] ref_tlast ref_tvalid}]
set ref_out [get_ports ref_tready]
if {$ism_mode eq "func"} {
    set ref_budget 430
} else {
    set ref_budget 4000
}
set_input_delay {*}$core_outside -max $ref_budget $ref_in
set_input_delay {*}$core_outside -min 0 $ref_in
set_output_delay {*}$core_outside -max $ref_budget $ref_out
set_output_delay {*}$core_outside -min 0 $ref_out

# Pair and picture records
set rec_in [get_ports rec_tready]
set rec_out [get_ports {rec_tdata[*] rec_tlast rec_tvalid}]
if {$ism_mode eq "func"} {
    set rec_budget 380
} else {
    set rec_budget 4000
}
set_input_delay {*}$core_outside -max $rec_budget $rec_in
set_input_delay {*}$core_outside -min 0 $rec_in
set_output_delay {*}$core_outside -max $rec_budget $rec_out
set_output_delay {*}$core_outside -min 0 $rec_out

# Resets and scan
# Chains 0 to 13 run on core_clk and chains 14 and 15 on dec_clk.
if {$ism_mode eq "func"} {
    set other_budget 476
} else {
    set other_budget 4000
}
set core_in [get_ports {core_rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set dec_in [get_ports {dec_rst_n scan_in[14] scan_in[15]}]
set dec_out [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max $other_budget $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max $other_budget $core_out
set_output_delay {*}$core_outside -min 0 $core_out
set_input_delay {*}$dec_outside -max $other_budget $dec_in
set_input_delay {*}$dec_outside -min 0 $dec_in
set_output_delay {*}$dec_outside -max $other_budget $dec_out
set_output_delay {*}$dec_outside -min 0 $dec_out

# Crossings between dec_clk and core_clk
# Each crossing is bounded to one core period, ignoring clock latency, and left out of hold: the receiving side
# samples through two synchroniser stages or only after such a stage has qualified the data.
set crossing_bound 952

# Find registers by their flat name, or by the hierarchical name that synthesis sees before it flattens
# Every instance name begins with u_, so a dot after such a name is a level of the hierarchy.
proc unit_cells {pattern} {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
        set path ""
        set previous ""
        foreach part [split $pattern .] {
            if {$previous eq ""} {
                set path $part
            } elseif {[string match u_* $previous]} {
                append path / $part
            } else {
                append path . $part
            }
            set previous $part
        }
        set cells [get_cells -quiet $path]
    }
    if {![llength $cells]} {
        error "no register matches $pattern"
    }
    return $cells
}

# Gray-coded FIFO write pointer into the core_clk synchroniser
# A bound of one core period keeps the pointer's bits within one code step of each other at the first stage.
set_max_delay -ignore_clock_latency $crossing_bound \
    -from [unit_cells {u_ingest.wptr_gray*}] -to [unit_cells {u_ingest.u_wptr_sync.stage*}]

# Hold is no concern across the synchroniser, which samples asynchronously.
set_false_path -hold -from [unit_cells {u_ingest.wptr_gray*}] -to [unit_cells {u_ingest.u_wptr_sync.stage*}]

# Gray-coded FIFO read pointer into the dec_clk synchroniser
# The same bound keeps the read pointer's bits within one code step at the first stage.
set_max_delay -ignore_clock_latency $crossing_bound \
    -from [unit_cells {u_ingest.rptr_gray*}] -to [unit_cells {u_ingest.u_rptr_sync.stage*}]

# Hold is no concern across the synchroniser, which samples asynchronously.
set_false_path -hold -from [unit_cells {u_ingest.rptr_gray*}] -to [unit_cells {u_ingest.u_rptr_sync.stage*}]

# FIFO words read on core_clk
# A word is read only after its write pointer has passed the synchroniser, two core cycles after the write, so one
# core period bounds the data well within that time.
set_max_delay -ignore_clock_latency $crossing_bound \
    -from [unit_cells {u_ingest.g_word*.word*}] -to [unit_cells {u_ingest.beat_data*}]

# Hold is no concern, because the word stays unchanged while it is read.
set_false_path -hold -from [unit_cells {u_ingest.g_word*.word*}] -to [unit_cells {u_ingest.beat_data*}]

# Core reset into the dec_clk synchroniser
# The pin is asynchronous to dec_clk, and the bound keeps its path short against the synchroniser's settling time.
set_max_delay -ignore_clock_latency $crossing_bound \
    -from [get_ports core_rst_n] -to [unit_cells {u_core_rst_dec.u_sync.stage*}]

# Hold is no concern across the synchroniser, which samples asynchronously.
set_false_path -hold -from [get_ports core_rst_n] -to [unit_cells {u_core_rst_dec.u_sync.stage*}]

# Decoder reset into the core_clk synchroniser
# The pin is asynchronous to core_clk, and the bound keeps its path short against the synchroniser's settling time.
set_max_delay -ignore_clock_latency $crossing_bound \
    -from [get_ports dec_rst_n] -to [unit_cells {u_dec_rst_core.u_sync.stage*}]

# Hold is no concern across the synchroniser, which samples asynchronously.
set_false_path -hold -from [get_ports dec_rst_n] -to [unit_cells {u_dec_rst_core.u_sync.stage*}]
