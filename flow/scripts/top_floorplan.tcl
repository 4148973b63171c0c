source [file dirname [info script]]/common.tcl

read_physical_libraries
read_verilog $results/1_2_yosys.v
link_design $design
read_constraints

# GRID
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 201 "no abstract for $name"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# OUTLINE
# Two bank columns with the walker's spine between them, and one horizontal channel
# between the bank rows. Channels and margins are snapped down to the site and row grid.
lassign [master_size mtt_bank] bank_width bank_height
lassign [master_size mtt_walker] walker_width walker_height
set channel_x [snap $::env(CHANNEL_WIDTH) $site_width]
set channel_y [snap $::env(CHANNEL_WIDTH) $row_height]
set margin_x [snap $::env(CORE_MARGIN) $site_width]
set margin_y [snap $::env(CORE_MARGIN) $row_height]

set core_width [expr {2 * $bank_width + 2 * $channel_x + $walker_width}]
set core_height [expr {2 * $bank_height + $channel_y}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $margin_x}]
set die_height [expr {$core_y1 + $margin_y}]

initialize_floorplan \
  -die_area [format "0 0 %.3f %.3f" $die_width $die_height] \
  -core_area [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts [format "die %.3f x %.3f um, channels %.3f and %.3f um" $die_width $die_height $channel_x $channel_y]

# BANKS
# Bank b caches lines whose address bits [1:0] are b, so bit 0 picks the side it serves
# (west for 0 and 2) and bit 1 the row. Every bank faces the spine with its pin edge,
# and its fill end faces the AXI or ring region: R0, MY, MX and R180 for banks 0 to 3.
set spine_x0 [expr {$core_x0 + $bank_width + $channel_x}]
set spine_x1 [expr {$spine_x0 + $walker_width}]
set orientations {0 R0 1 MY 2 MX 3 R180}
set banks 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "mtt_bank"} continue
  if {![regexp {u_bank(\d)$} [$inst getName] -> number]} {
    utl::error FLW 202 "bank instance [$inst getName] has no bank number"
  }
  set x [expr {$number % 2 == 0 ? $core_x0 : $core_x1 - $bank_width}]
  set y [expr {$number / 2 == 0 ? $core_y1 - $bank_height : $core_y0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [dict get $orientations $number] -exact
  $inst setPlacementStatus FIRM
  incr banks
}
if {$banks != 4} {
  utl::error FLW 203 "found $banks banks, the floorplan has four"
}

# WALKER
# The walker is centred in the spine, leaving the AXI region above and the ring region below.
set walker_y [expr {$core_y0 + [snap [expr {($core_height - $walker_height) / 2}] $row_height]}]
set walkers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "mtt_walker"} continue
  place_macro -macro_name [$inst getName] -location [list $spine_x0 $walker_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr walkers
}
if {$walkers != 1} {
  utl::error FLW 204 "found $walkers walkers, the floorplan has one"
}

# PINS
# Work requests and runs enter the west channel's mouth, the AXI port sits on the north edge
# over the spine, and the ring, clocks, resets and scan on the south edge under it.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {![llength $names]} {
    utl::error FLW 205 "no ports match $patterns"
  }
  return $names
}

set mouth_y0 [expr {$core_y0 + $bank_height}]
set mouth_y1 [expr {$mouth_y0 + $channel_y}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $mouth_y0 $mouth_y1] \
  -pin_names [port_names {wr_* run_*}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $spine_x0 $spine_x1] \
  -pin_names [port_names {m_axi_*}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $spine_x0 $spine_x1] \
  -pin_names [port_names {ring_* rst_n scan_*}]

# The clock enters at the spine's centre, where its tree starts north.
set clock_x [expr {[snap [expr {($spine_x0 + $spine_x1) / 2}] 0.048] + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.192} \
  -force_to_die_boundary

place_pins -hor_layers $::env(PIN_LAYERS_VERTICAL_EDGE) \
  -ver_layers $::env(PIN_LAYERS_HORIZONTAL_EDGE) \
  -min_distance 1 -min_distance_in_tracks -corner_avoidance 1

# TAPS
# Rows are cut around each partition by its keep-out. Channel rows are short, so each is
# kept and gets a tap at both ends.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO) \
  -row_min_width $::env(MIN_ROW_WIDTH)

# TIE CELLS
set tielo [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tiehi [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout [get_lib_pins */$tielo/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout [get_lib_pins */$tiehi/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

report_design_area
save_stage 2_floorplan
