source $::env(ETE_ROOT)/flow/pin_row.tcl

# SOUTH EDGE
# Every port of the slice is on the south edge, in the order of the interface table, so that the
# top's port registers under the slice reach each bus by a straight vertical wire.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set west [expr { [$die xMin] / double($dbu) + 1.0 }]
set east [expr { [$die xMax] / double($dbu) - 1.0 }]

set buses {
  lk_valid lk_cfg lk_id lk_tag lk_credit
  ri_valid ri_kind ri_meta ri_data ri_credit
  ro_valid ro_kind ro_meta ro_data ro_rsp_credit ro_wb_credit
  rq_valid rq_id rq_ctx rq_credit
  clk rst_n scan_en test_mode scan_in scan_out
}
set placed [place_pin_row $buses $west $east {M3 M5}]
set total [llength [[ord::get_db_block] getBTerms]]
if { $placed != $total } {
  utl::error FLW 2 "$placed of $total ports placed: the order list misses some."
}
