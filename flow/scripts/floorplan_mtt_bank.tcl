# DATA SRAMS
# Stacked against the outer (west) edge, flush with the north edge, and
# mirrored so that their pins face the logic.
set data [macros_of fakeram7_64x256]
set data_width [macro_width [lindex $data 0]]
set data_height [macro_height [lindex $data 0]]
set y [expr {$core_top - 2 * $data_height - $row_height}]
foreach inst $data {
  place_near $inst $core_left $y
  set y [expr {ceil(($y + $data_height) / $row_height) * $row_height}]
}

# TAG SRAMS
# One column between the data SRAMs and the lookup pins, flush with the
# south edge. The gap to the data SRAMs holds both keep-outs and rows
# 2 um wider than a tap interval, and the pins face the compare logic in
# that gap.
set tags [macros_of fakeram_32x46]
set tag_height [macro_height [lindex $tags 0]]
set gap [expr {2 * $::env(MACRO_HALO) + $::env(MIN_ROW_WIDTH) + 2}]
set x [expr {$core_left + ceil(($data_width + $gap) / $site_width) * $site_width}]
set y $core_bottom
foreach inst $tags {
  place_near $inst $x $y
  set y [expr {ceil(($y + $tag_height) / $row_height) * $row_height}]
}

# PINS
# Every pin is on the inner (east) edge. Fill and miss sit at its outer
# (north) end, lookups and responses at its inner end, and the clock in the
# middle.
place_pin_row right 0.02 0.46 {lk_valid lk_ready lk_kind lk_addr* lk_tag*
  rsp_valid rsp_ready rsp_kind rsp_tag* rsp_retry rsp_error rsp_data*}
place_pin_row right 0.497 0.503 clk
place_pin_row right 0.46 0.54 {rst_n bank_id* inv_valid inv_kind* stale_busy
  scan_en scan_in* scan_out*}
place_pin_row right 0.54 0.98 {fill_valid fill_id* fill_error fill_data*
  miss_valid miss_ready miss_addr* miss_slot*}
