# DESCRIPTOR SRAM
# Upright against the west edge beside the front end, mid-height where the
# work requests enter, and mirrored so that its pins face the logic.
set descriptor [macros_of fakeram_256x128]
set descriptor_height [macro_height [lindex $descriptor 0]]
set y [expr {$core_bottom + round(($core_top - $core_bottom - $descriptor_height) / 2 / $row_height) * $row_height}]
place_near [lindex $descriptor 0] $core_left $y

# PINS
# West: work requests and run descriptors at mid-height, the west lookup
# and response ports above and below them. East: the east ports. North
# faces the AXI region and south the clock and ring region.
place_pin_row left 0.42 0.60 {wr_valid wr_ready wr_data* run_valid run_ready run_data*}
place_pin_row left 0.60 0.98 {glk_w_* grsp_w_*}
place_pin_row left 0.02 0.42 {hlk_w_* hrsp_w_*}
place_pin_row right 0.52 0.98 {glk_e_* grsp_e_*}
place_pin_row right 0.02 0.48 {hlk_e_* hrsp_e_*}
place_pin_row top 0.45 0.98 {fill_*}
place_pin_row top 0.30 0.45 {dmiss_*}
place_pin_row top 0.02 0.30 {reg_* inv_*}
place_pin_row bottom 0.497 0.503 clk
place_pin_row bottom 0.35 0.65 {rst_n scan_*}
