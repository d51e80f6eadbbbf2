source /opt/signoff/sdc.tcl

# Sign-off names the mode. The flow runs with none, which times the functional clock with scan_en free.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCK
if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period 1066.6
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 32 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# MODES
# Scan enable is held at 0 in the functional mode, so shift paths are not timed there.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# Scan enable is held at 1 in the shift mode, so only the chains and their ports are timed.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files have a typical view only. Their delays get 10% each way, and their setup and
# hold requirements grow by 10% in both checks.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeregfile_*]

# PORT ENVIRONMENT
# Timing views are written without a driving cell, because the view writer adds its delay to every arc.
if {![info exists ::env(TRE_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the slice registers. Every port is registered with
# nothing between pin and register, so the top takes half of the period and the slice the other half.
# The minimum input delay is the clock-to-output of the fastest spine register at FF
# (SDFHx4 LVT, CLK to QN falling, 10 ps clock slew, 1 fF), which is 24 ps.
set outside [at_mean_arrival clk_core]
if {$mode eq "shift"} {
  set input_max [expr {0.4 * $period}]
  set output_max [expr {0.4 * $period}]
} else {
  set input_max [expr {0.5 * $period}]
  set output_max [expr {0.5 * $period}]
}
set input_min 24.0
set output_min 0.0

# dispatch
set_input_delay {*}$outside -max $input_max [get_ports {dsp_valid dsp_data[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {dsp_valid dsp_data[*]}]
set_output_delay {*}$outside -max $output_max [get_ports dsp_credit]
set_output_delay {*}$outside -min $output_min [get_ports dsp_credit]

# time
set_input_delay {*}$outside -max $input_max [get_ports {age_time[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {age_time[*]}]

# reset
set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min $input_min [get_ports rst_n]

# egress
set_output_delay {*}$outside -max $output_max [get_ports {egr_valid egr_data[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {egr_valid egr_data[*]}]
set_input_delay {*}$outside -max $input_max [get_ports egr_credit]
set_input_delay {*}$outside -min $input_min [get_ports egr_credit]

# release
set_output_delay {*}$outside -max $output_max [get_ports {rls_valid rls_handle[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {rls_valid rls_handle[*]}]
set_input_delay {*}$outside -max $input_max [get_ports rls_credit]
set_input_delay {*}$outside -min $input_min [get_ports rls_credit]

# scan
# The flow runs with scan_en free so that shift paths get hold repair. Its setup at the functional
# period is not a real path, because scan_en only moves in the shift mode, which sign-off times at
# 10 ns. The flow therefore sees it arrive at the clock edge and does not size the clock-gate
# enables for it.
if {$mode eq "flow"} {
  set scan_enable_max 0.0
} else {
  set scan_enable_max $input_max
}
set_input_delay {*}$outside -max $scan_enable_max [get_ports scan_en]
set_input_delay {*}$outside -min $input_min [get_ports scan_en]
set_input_delay {*}$outside -max $input_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]
