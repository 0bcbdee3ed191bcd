source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# FABRIC CLOCK
create_clock -name fclk -period 10000 [get_ports fclk]
set_clock_uncertainty -setup 27 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The FIFO and fetch-context memories have a typical view only, so their arcs carry 10%.
foreach macro {fakeregfile_64x64 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# MODE
# Shift mode: clock gates open and resets held off inside the engine.
set_case_analysis 1 [get_ports test_mode]

# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set pooling_inputs [get_ports {pu_lk_valid pu_lk_cfg pu_lk_id[*] pu_lk_tag[*] pu_gd_valid pu_gd_id[*] pu_gd_data[*] pu_rsp_ready}]
set pooling_outputs [get_ports {pu_lk_ready pu_gd_ready pu_rsp_valid pu_rsp_kind[*] pu_rsp_tag[*] pu_rsp_data[*]}]
set fabric_inputs [get_ports {fab_fill_valid fab_fill_data[*] fab_wb_credit fab_req_credit}]
set fabric_outputs [get_ports {fab_fill_credit fab_wb_valid fab_wb_data[*] fab_req_valid fab_req_data[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk fclk rst_n frst_n scan_en test_mode scan_in[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $pooling_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $fabric_inputs
set_load 4 $pooling_outputs
set_load 10 $fabric_outputs
set_load 4 [get_ports scan_out[*]]

# TESTER
# The tester drives and samples every port at 100 MHz, with 3 ns outside the engine.
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival fclk]
set_input_delay {*}$core_outside -max 3000 $pooling_inputs
set_input_delay {*}$core_outside -min 0 $pooling_inputs
set_output_delay {*}$core_outside -max 3000 $pooling_outputs
set_output_delay {*}$core_outside -min 0 $pooling_outputs
set_input_delay {*}$fabric_outside -max 3000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 3000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# SCAN PORTS
# Top chains 120 to 127 hold the fabric-clock flops, every other chain core-clock flops.
set fabric_chains {120 121 122 123 124 125 126 127}
set core_scan_inputs {}
set core_scan_outputs {}
set fabric_scan_inputs {}
set fabric_scan_outputs {}
for { set chain 0 } { $chain < [llength [get_ports scan_in[*]]] } { incr chain } {
  if { [lsearch $fabric_chains $chain] >= 0 } {
    lappend fabric_scan_inputs "scan_in\[$chain\]"
    lappend fabric_scan_outputs "scan_out\[$chain\]"
  } else {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core_outside -max 3000 [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max 3000 [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$fabric_outside -max 3000 [get_ports $fabric_scan_inputs]
set_input_delay {*}$fabric_outside -min 0 [get_ports $fabric_scan_inputs]
set_output_delay {*}$fabric_outside -max 3000 [get_ports $fabric_scan_outputs]
set_output_delay {*}$fabric_outside -min 0 [get_ports $fabric_scan_outputs]

# RESETS
# rst_n and frst_n are asserted asynchronously and reach only the reset synchronizers, which hold
# the only flops with a reset pin. Each domain takes both resets through synchronizers of its own,
# and every other register, the fabric credit counters included, takes a synchronized reset. Every
# path from the two ports is bounded to one core period and has no hold check.
set_max_delay 680 -ignore_clock_latency -from [get_ports {rst_n frst_n}]
set_false_path -hold -from [get_ports {rst_n frst_n}]

# CLOCK CROSSINGS
# The functional crossings keep their bound in shift mode, where the scan enable does not stop
# the timer from following them.
set_max_delay 680 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fclk]
set_max_delay 680 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks clk]
