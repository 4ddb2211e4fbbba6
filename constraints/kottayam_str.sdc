# Kottayam-STR timing constraints

# Select the mode
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(TIMING_MODE)]} {
    set mode $::env(TIMING_MODE)
} else {
    set mode func
}
if {$mode ni {func shift mbist layout}} {
    error "unknown timing mode '$mode': use func, shift, mbist or layout"
}
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Core clock
# The level gives the period of the functional and memory BIST modes in CORE_PERIOD_NS (8.70 ns for
# the 115 MHz blocks, 8.00 ns for the 125 MHz grade), so one file serves every level.
if {![info exists ::env(CORE_PERIOD_NS)] || ![string is double -strict $::env(CORE_PERIOD_NS)]} {
    error "CORE_PERIOD_NS must give the core clock period of the level in ns"
}
if {$mode eq "shift"} {
    set clk_period 40.0
} else {
    set clk_period $::env(CORE_PERIOD_NS)
}
create_clock -name clk -period $clk_period [get_ports clk]

# Test clock
set tck_period 50.0
create_clock -name tck -period $tck_period [get_ports tck]

# Uncertainty and tree
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Group the ports
set sample_inputs [get_ports {in_valid in_config in_carrier[*] in_i[*] in_q[*]}]
set result_outputs [get_ports {out_valid out_midpoint out_carrier[*] out_i[*] out_q[*]}]
set ready_input [get_ports out_ready]
set tap_inputs [get_ports {tms tdi}]
set tap_output [get_ports tdo]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Test controls
if {$mode eq "shift"} {
    # Hold test_mode high in scan shift. It is static for the whole test, and it selects the reset
    # bypass, so rst_n reaches the registers directly.
    set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "layout"} {
    # Hold test_mode low during layout. scan_en stays free there so that the chains and the scan
    # enable tree get hold repair for the shift mode.
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Hold scan_en low in the functional and memory BIST modes, in which the chains never shift.
    set_case_analysis 0 [get_ports scan_en]
    # Hold test_mode low in the functional and memory BIST modes. It is static, and high only
    # for scan test.
    set_case_analysis 0 [get_ports test_mode]
}

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_tck [at_mean_arrival tck]

# Sample and result streams
set_input_delay {*}$at_clk -max 3.9 $sample_inputs
set_input_delay {*}$at_clk -min 0.0 $sample_inputs
set_output_delay {*}$at_clk -max 3.5 $result_outputs
set_output_delay {*}$at_clk -min 0.0 $result_outputs
set_input_delay {*}$at_clk -max 4.0 $ready_input
set_input_delay {*}$at_clk -min 0.0 $ready_input

# Scan ports
# The other modes give the scan ports half the period, the share that their 20 ns budget takes
# of the 40 ns shift period.
if {$mode eq "shift"} {
    set scan_budget 20.0
} else {
    set scan_budget [expr {$clk_period / 2}]
}
set_input_delay {*}$at_clk -max $scan_budget $scan_inputs
set_input_delay {*}$at_clk -min 0.0 $scan_inputs
set_output_delay {*}$at_clk -max $scan_budget $scan_outputs
set_output_delay {*}$at_clk -min 0.0 $scan_outputs

# Scan enable in the layout mode
# Only scan shift times scan_en for setup, since the other modes hold it low. A level whose layout
# gives scan_en the shift mode's timing (LAYOUT_SCAN_ENABLE = shift) sets its 20 ns budget against
# the five core periods of one 40 ns shift cycle, and keeps hold at the launch edge. At 8.00 ns,
# half the period left the scan enable tree as the worst end of every setup repair.
if {[info exists ::env(LAYOUT_SCAN_ENABLE)] && $::env(LAYOUT_SCAN_ENABLE) ni {half shift}} {
    error "LAYOUT_SCAN_ENABLE is $::env(LAYOUT_SCAN_ENABLE), where half or shift is expected"
}
if {$mode eq "layout" && [info exists ::env(LAYOUT_SCAN_ENABLE)] && $::env(LAYOUT_SCAN_ENABLE) eq "shift"} {
    set shift_cycles [expr {int(round(40.0 / $clk_period))}]
    if {abs($shift_cycles * $clk_period - 40.0) > 1e-6} {
        error "LAYOUT_SCAN_ENABLE = shift needs a core period that divides the 40 ns shift period, not $clk_period ns"
    }
    set_input_delay {*}$at_clk -max 20.0 [get_ports scan_en]
    set_multicycle_path -setup $shift_cycles -from [get_ports scan_en]
    set_multicycle_path -hold [expr {$shift_cycles - 1}] -from [get_ports scan_en]
}

# Test access port
set_input_delay {*}$at_tck -max 20.0 $tap_inputs
set_input_delay {*}$at_tck -min 0.0 $tap_inputs
set_output_delay {*}$at_tck -max 20.0 $tap_output
set_output_delay {*}$at_tck -min 0.0 $tap_output

# Asynchronous resets
# rst_n has no clock. It is asserted at any time and released through reset_sync (in test_mode
# straight to the registers), so bound its wire and gates to one core period and drop hold.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# Hold has no meaning for rst_n, which has no launching clock.
set_false_path -hold -from [get_ports rst_n]
# trst_n has no clock. It is released through a two-stage synchronizer on tck for the TAP and,
# together with rst_n, through one on clk for the BIST engine, so bound it to one core period.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports trst_n]
# Hold has no meaning for trst_n, which has no launching clock.
set_false_path -hold -from [get_ports trst_n]

# Core and test clock crossings
# The BIST run bit and the status request enter the core, and the status answer leaves it,
# through two-flop synchronizers. The status snapshot is read on tck only after its answer has
# passed the synchronizer. Bound every crossing to one core period, so that no snapshot bit
# arrives after the answer that qualifies it.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
# clk and tck have no fixed phase, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# clk and tck have no fixed phase, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
