source $::env(ETE_ROOT)/flow/pin_row.tcl

# SOUTH EDGE
# Pooling-unit ports fill the west half and fabric ports the east half, in the order the pooling
# unit and the fabric adapter use, so that the response and fill buses meet at the middle where
# the merge and fill logic sit. Clocks and resets stand at the middle, so that both domains'
# reset synchronizers and both clock trees start near the centre of the strip. Test ports stand at
# the two ends, each slice's chains at the end nearer to it. Pins are on M5 and M7, above the
# obstructions of the FIFO memories along the edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set west [expr { [$die xMin] / double($dbu) + 1.0 }]
set east [expr { [$die xMax] / double($dbu) - 1.0 }]
set middle [expr { ($west + $east) / 2 }]

set west_half {
  scan_en test_mode
  scan_in[0:59] scan_out[0:59] scan_in[128:223] scan_out[128:223]
  pu_lk_valid pu_lk_cfg pu_lk_id pu_lk_tag pu_lk_ready
  pu_gd_valid pu_gd_id pu_gd_data pu_gd_ready
  pu_rsp_valid pu_rsp_kind pu_rsp_tag pu_rsp_data pu_rsp_ready
  clk rst_n
}
set east_half {
  frst_n fclk
  fab_fill_valid fab_fill_data fab_fill_credit
  fab_wb_valid fab_wb_data fab_wb_credit
  fab_req_valid fab_req_data fab_req_credit
  scan_in[60:127] scan_out[60:127] scan_in[224:319] scan_out[224:319]
}
set placed [place_pin_row $west_half $west $middle {M5 M7}]
incr placed [place_pin_row $east_half $middle $east {M5 M7}]
set total [llength [$block getBTerms]]
if { $placed != $total } {
  utl::error FLW 2 "$placed of $total ports placed: the order lists miss some."
}
