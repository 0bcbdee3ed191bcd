# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their arcs carry a 10% derate.
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# TEST MODE
# Shift mode: clock gates open, resets held off inside the slice.
set_case_analysis 1 [get_ports test_mode]

# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set data_inputs [get_ports {rst_n lk_valid lk_cfg lk_id* lk_tag* ri_valid ri_kind* ri_meta* ri_data* ro_rsp_credit ro_wb_credit rq_credit scan_in*}]
set data_outputs [get_ports {lk_credit ri_credit ro_valid ro_kind* ro_meta* ro_data* rq_valid rq_id* rq_ctx* scan_out*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk scan_en test_mode}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 4 $data_outputs

# SLICE PORTS
# The tester's budget at 100 MHz: 3 ns outside the slice on each side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 3000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
