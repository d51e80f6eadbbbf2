source /opt/signoff/sdc.tcl

# Sign-off names the mode. The flow runs with none, which times the functional clocks with scan_en free.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
if {$mode eq "shift"} {
  set core_period 10000.0
  set ref_period 10000.0
} else {
  set core_period 1066.6
  set ref_period 6400.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ref -period $ref_period [get_ports clk_ref]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# SLICE VIEWS
# The slice's timing views carry no OCV. The view writer leaves the timing derates out: a slow view
# written with both derates at 1.0 is identical to the delivered one. A path captured in a slice
# therefore misses the late derate on its data path inside the slice and the early derate on the
# slice's clock insertion (about 357 ps at SS), and a path launched in another slice misses the
# late derate on that slice's insertion and clock-to-output path. Flat timing of run top_10 found
# the view's setup arc 51.5 ps kinder than the flat path at one slice input pin, and -18.1 ps at SS
# where the top's own timing kept +34 ps; on run top_9 it found hold 9.7 ps short of the top's own
# figure at FF (runs/top_route_10.rst). Each slice's clock pin therefore carries 60 ps more setup
# uncertainty and 10 ps more hold uncertainty than the other clock pins, about 5% of the slice's
# insertion and path on each side. Where the slice is not read as its view but as its netlist,
# as in flat timing (scripts/flat_timing.py), the derates above reach the slice's own cells and
# the slice clock pins are hierarchical, so this applies only where the slice's Liberty is read.
if {[llength [get_lib_cells -quiet */tre_slice]] > 0} {
  set slice_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == tre_slice" *] \
                          -filter "name == clk_core"]
  if {[llength $slice_clock_pins] != 8} {
    error "[llength $slice_clock_pins] slice clock pins found, 8 expected"
  }
  set_clock_uncertainty -setup 92 $slice_clock_pins
  set_clock_uncertainty -hold 18 $slice_clock_pins
}

# PORT ENVIRONMENT
# Timing views are written without a driving cell, because the view writer adds its delay to every arc.
if {![info exists ::env(TRE_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# CLOCK CROSSING
# The divided clk_ref toggle enters clk_core only through a two-flop synchronizer. The crossing is
# bounded to one clk_core period without clock latency, and hold is not checked between the two
# asynchronous clocks. In the shift mode the toggle ends on the synchronizer's D pin, which scan_en
# deselects, so the same bound serves there.
set_max_delay -from [get_clocks clk_ref] -to [get_clocks clk_core] -ignore_clock_latency $core_period
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_core]

# RESETS
# Both resets assert asynchronously at their synchronizers and are released through them, so they
# are bounded to one clk_core period and carry no removal or hold check.
set_max_delay -from [get_ports {rst_core_n rst_ref_n}] -ignore_clock_latency $core_period
set_false_path -hold -from [get_ports {rst_core_n rst_ref_n}]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the top registers.
set outside [at_mean_arrival clk_core]
if {$mode eq "shift"} {
  set descriptor_in [expr {0.4 * $core_period}]
  set descriptor_out [expr {0.4 * $core_period}]
  set release_out [expr {0.4 * $core_period}]
  set scan_budget [expr {0.4 * $core_period}]
} else {
  set descriptor_in 430.0
  set descriptor_out 480.0
  set release_out 580.0
  set scan_budget [expr {0.5 * $core_period}]
}

# descriptor in (classifier)
set_input_delay {*}$outside -max $descriptor_in [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max $descriptor_out [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

# descriptor out (inspection cluster)
set_output_delay {*}$outside -max $descriptor_out [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_valid out_data[*]}]
set_input_delay {*}$outside -max $descriptor_in [get_ports out_credit]
set_input_delay {*}$outside -min 0.0 [get_ports out_credit]

# release (buffer manager)
set_output_delay {*}$outside -max $release_out [get_ports {rel_valid rel_handle[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {rel_valid rel_handle[*]}]

# scan
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# The flow times scan at the functional period only so that shift hold gets repaired. There the
# enable's tree over the whole die, with the slices' own trees behind it, and the wire from slice 7
# back to scan_out take more than their half period, so they get two cycles for setup and keep hold
# at the launch edge. The scan protocol allows this because scan_en changes at least two periods
# away from any shift edge and scan_out is strobed two periods after its launching edge, and the
# testbench in scripts/scan_shift.py asserts both. Sign-off's functional mode keeps the two cycles
# on scan_out, whose chain ends still toggle there, and its shift mode times these paths at 10 ns.
if {$mode eq "flow"} {
  set_multicycle_path -setup 2 -from [get_ports scan_en]
  set_multicycle_path -hold 1 -from [get_ports scan_en]
}
if {$mode ne "shift"} {
  set_multicycle_path -setup 2 -to [get_ports {scan_out[*]}]
  set_multicycle_path -hold 1 -to [get_ports {scan_out[*]}]
}
