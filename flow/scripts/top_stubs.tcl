set name $::env(STUB_NAME)
set stubs $::env(STUB_DIR)
set width $::env(STUB_WIDTH)
set height $::env(STUB_HEIGHT)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_verilog $stubs/${name}_ports.v
link_design $name

# OUTLINE
# The stub has the partition's planned outline, its pins where the top expects them, M6
# supply pins and obstructions on M1 to M6, and no cells.
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Adds a pin group on one edge between two fractions of its length.
proc pin_group {edge from to patterns} {
  global width height
  set length [expr {$edge in {left right} ? $height : $width}]
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {![llength $names]} {
    error "no ports match $patterns"
  }
  set start [format %.3f [expr {$from * $length}]]
  set end [format %.3f [expr {$to * $length}]]
  set_io_pin_constraint -region $edge:$start-$end -pin_names $names
}

# PINS
# Bank, drawn as bank0 (R0, north-west): every pin is on the east edge facing the spine.
# Fill and miss pins take the north end, next to the AXI region, and lookup and response
# pins the south end, next to the walker's side ports at mid-height.
if {$name eq "mtt_bank"} {
  pin_group right 0.53 1.00 {fill_* miss_*}
  pin_group right 0.47 0.53 {clk rst_n bank_id* inv_* stale_busy scan_*}
  pin_group right 0.00 0.47 {lk_* rsp_*}
}

# Walker: bank ports on the side of their banks, work requests and runs at mid-height of
# the west edge where the west channel enters, fills and descriptor misses to the north
# and the register bus to the south, next to the ring region.
if {$name eq "mtt_walker"} {
  pin_group left 0.62 1.00 {grsp_w_* glk_w_*}
  pin_group left 0.38 0.62 {wr_* run_*}
  pin_group left 0.00 0.38 {hrsp_w_* hlk_w_*}
  pin_group right 0.55 1.00 {grsp_e_* glk_e_*}
  pin_group right 0.00 0.45 {hrsp_e_* hlk_e_*}
  pin_group top 0.00 1.00 {dmiss_* fill_*}
  pin_group bottom 0.00 1.00 {clk rst_n reg_* inv_* scan_*}
}

place_pins -hor_layers {M4 M6} -ver_layers {M5} \
  -min_distance 1 -min_distance_in_tracks -corner_avoidance 1

# SUPPLY PINS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name partition -pins {M6}
add_pdn_stripe -grid partition -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid partition -layers {M5 M6}
pdngen

# OBSTRUCTIONS
# The partition routes M1 to M6 over its whole area.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

write_abstract_lef $stubs/$name.lef
write_db $stubs/$name.odb
