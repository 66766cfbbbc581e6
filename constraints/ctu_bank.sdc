# locked budgets
set core_period_func 943
set core_period_shift 10000
set setup_uncertainty 28
set hold_uncertainty 8

# every bank pin leaves 600 ps of the 943 ps cycle to the top, which carries up to
# 165 um of band wire, and 315 ps to the bank's port register beside the pin
set outside_func 600

# mode
# func and shift are the sign-off modes; flow times the func clock with scan_en
# left free, so that the implementation flow also repairs hold on the shift paths
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "ctu_bank.sdc: unknown mode $mode"
}
set period [expr {$mode eq "shift" ? $core_period_shift : $core_period_func}]

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the tag SRAM has a single typical view, so it takes 10% both ways
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# scan enable by mode
# func holds the scan flops on their functional input
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# shift holds them on the chain
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
# the views for the top are written without them, because write_timing_model
# folds the driver's delay into every arc of the view
if {![info exists ::env(ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 4 [all_outputs]
}

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {round($outside_func * $period / $core_period_func)}]

# crossbar operation from the top's stage-2 register
set_input_delay {*}$outside -max $budget [get_ports xin_*]
set_input_delay {*}$outside -min 0 [get_ports xin_*]

# result, freed tag and UIO status to the top's stage-7 and allocator registers
set_output_delay {*}$outside -max $budget [get_ports xout_*]
set_output_delay {*}$outside -min 0 [get_ports xout_*]

# UIO-write done reports to the retire scoreboard
set_output_delay {*}$outside -max $budget [get_ports done_*]
set_output_delay {*}$outside -min 0 [get_ports done_*]

# expiry reports and their handshake
set_output_delay {*}$outside -max $budget [get_ports -filter "direction == output" exp_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" exp_*]
set_input_delay {*}$outside -max $budget [get_ports exp_ready]
set_input_delay {*}$outside -min 0 [get_ports exp_ready]

# configuration and events, to and from the top's control registers
set_input_delay {*}$outside -max $budget [get_ports cfg_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*]
set_output_delay {*}$outside -max $budget [get_ports evt_*]
set_output_delay {*}$outside -min 0 [get_ports evt_*]

# reset, already synchronized to clk at the top
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan, straight from the top's ports
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan_en is constant in both sign-off modes; the flow, which leaves it free,
# gives it no arrival, so repair builds its tree for slew alone
if {$mode ne "flow"} {
  set_input_delay {*}$outside -max $budget [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
