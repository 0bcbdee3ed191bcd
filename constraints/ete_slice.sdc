source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name clk -period 680 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their arcs carry 10%.
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# MODE
# Functional mode: clock gates and reset paths in their working state.
set_case_analysis 0 [get_ports test_mode]

# The flow leaves scan_en free, so that the hops between scan flops are repaired for hold.
if { ![info exists ::env(ETE_FLOW)] } {
  # Functional mode: every scan flop takes its data input.
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set slice_inputs [get_ports {rst_n lk_valid lk_cfg lk_id[*] lk_tag[*] ri_valid ri_kind[*] ri_meta[*] ri_data[*] ro_rsp_credit ro_wb_credit rq_credit}]
set slice_outputs [get_ports {lk_credit ri_credit ro_valid ro_kind[*] ro_meta[*] ro_data[*] rq_valid rq_id[*] rq_ctx[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk scan_en test_mode scan_in[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $slice_inputs
set_load 4 $slice_outputs
set_load 4 [get_ports scan_out[*]]

# SLICE PORTS
# Every slice port meets a register of the top in the strip under the slice, and the slice's
# reset is such a register too. Of the 660 ps left after uncertainty the top keeps 200 ps (its
# clock to output or setup, up to 60 um of buffered wire and 30 ps of skew between the levels).
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 200 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs
set_output_delay {*}$outside -max 200 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs

# SCAN PORTS
# The scan ports of a slice run through the top to the edge of the engine, so in functional mode
# they keep the same share of the period as the other slice ports, and the top has the rest.
set_input_delay {*}$outside -max 200 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 200 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# The flow repairs port hold 15 ps beyond these budgets. The register that stands for the mean
# arrival is picked on the estimated tree, and on the routed tree it lay 16 ps from the one that
# sign-off picks, which left three port inputs short of hold.
# It also repairs port setup ETE_PORT_MARGIN ps beyond them, because the top's side of a port
# path takes more than its 200 ps wherever its register stands away from the slice's pin, and
# the top closes only with the slice's side that much shorter.
if { [info exists ::env(ETE_FLOW)] } {
  set_input_delay {*}$outside -min -15 [concat $slice_inputs [get_ports scan_in[*]]]
  set_output_delay {*}$outside -min -15 [concat $slice_outputs [get_ports scan_out[*]]]
  set port_max [expr { 200 + $::env(ETE_PORT_MARGIN) }]
  set_input_delay {*}$outside -max $port_max [concat $slice_inputs [get_ports scan_in[*]]]
  set_output_delay {*}$outside -max $port_max [concat $slice_outputs [get_ports scan_out[*]]]
}
