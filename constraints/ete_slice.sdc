# CLOCK
create_clock -name clk -period 680 [get_ports clk]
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
# Functional mode: clock gates and reset paths in their working state.
set_case_analysis 0 [get_ports test_mode]

# The flow leaves scan_en free, so that the hops between scan flops are repaired for hold.
if {![info exists ::env(ETE_FLOW)]} {
  # Functional mode: every scan flop takes its data input.
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set data_inputs [get_ports {rst_n lk_valid lk_cfg lk_id* lk_tag* ri_valid ri_kind* ri_meta* ri_data* ro_rsp_credit ro_wb_credit rq_credit scan_in*}]
set data_outputs [get_ports {lk_credit ri_credit ro_valid ro_kind* ro_meta* ro_data* rq_valid rq_id* rq_ctx* scan_out*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk scan_en test_mode}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 4 $data_outputs

# SLICE PORTS
# Every slice port meets a register of the top in the strip south of the slice, so both sides are
# registered. Of the 660 ps left after uncertainty the top keeps 200 ps (its clock to output or
# setup, up to 60 um of buffered wire and 30 ps of skew between the levels), the slice 460 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 200 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 200 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
