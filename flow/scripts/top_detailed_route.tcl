source [file dirname [info script]]/top_corners.tcl

read_physical_libraries
set ::clock_tree_built 1
load_stage 7_1_global_route
set_propagated_clock [all_clocks]
read_guides $results/7_1_global_route.guide

# ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M3-$::env(MAX_ROUTING_LAYER)
# The router's last passes on a few stubborn tiles at the partitions' edges ran 25 minutes
# each without progress, so the passes are capped. What is left is sorted below.
detailed_route \
  -or_seed 42 \
  -droute_end_iter 45 \
  -output_drc $reports/7_2_route_drc.rpt \
  -output_maze $results/7_2_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1
check_antennas -report_file $reports/7_2_antennas.txt

# LEFT-OVER VIOLATIONS
# Markers against a partition's abstract are listed, and any other stops the flow
# (flow/scripts/route_markers.tcl).
source [file dirname [info script]]/route_markers.tcl
lassign [route_markers $reports/7_2_route_drc.rpt] abstract others
set file [open $reports/7_2_route_abstract.txt w]
puts $file "[llength $abstract] violations against partition abstracts, $others others"
puts $file [join $abstract \n]
close $file

# RETRY
# In the sixth closure pass the views' slew tables had the top buffer its nets at the walker's
# west pins, and one short stayed in that channel through the last passes (guest_rsp_data[30]
# against a repeater net on M6). A few such markers lose their nets' wires, and the route runs
# again in a new OpenROAD session, since a second detailed_route in this session starts from
# the router's own copy of the design (flow/scripts/repair.tcl). That session fills and saves
# the stage, and stops on any marker left outside the abstracts.
if {$others} {
  set file [open $reports/7_2_route_drc.rpt]
  set text [read $file]
  close $file
  set retry_nets [dict create]
  foreach {all sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    if {[regexp {inst:u_(walker|bank[0-3])\M} $sources]} continue
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> net_name]} continue
      set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $net_name]]
      if {$net ne "NULL"} {
        dict set retry_nets [$net getName] $net
      }
    }
  }
  if {$others > 10 || ![dict size $retry_nets]} {
    utl::error FLW 311 "$others router violations outside the partitions' abstracts"
  }
  puts "detailed route: $others violations outside the abstracts, [dict size $retry_nets] nets\
    routed again in a new session ([join [dict keys $retry_nets] {, }])"

  # The new session's route passes over the whole design, and a net that ends on a pin at a
  # gcell line stops it as in the repair stage (DRT-1231 at u_axi_port.ar_line_q[0][5]/SE in
  # the first try), so those nets are routed again as well.
  source [file dirname [info script]]/gcell_edge_nets.tcl
  set edge_nets [gcell_edge_nets [ord::get_db_block]]
  foreach net $edge_nets {
    dict set retry_nets [$net getName] $net
  }
  puts "detailed route: [llength $edge_nets] nets ending on a pin at a gcell line routed again"
  dict for {name net} $retry_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_db $results/7_2_retry.odb

  # The nets keep their global route guides, and in the sixth closure pass the retry put the
  # same short back on the same track (the walker's west-edge pocket). So each marker on a
  # routing layer becomes a routing obstruction of the top for the retry's route, grown by one
  # pitch of its layer, and the nets take another track or way. The obstructions are removed
  # before the database is written.
  set tech [ord::get_db_tech]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keepouts {}
  foreach {all sources x0 y0 x1 y1 layer_name} [regexp -all -inline \
      {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    if {[regexp {inst:u_(walker|bank[0-3])\M} $sources]} continue
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    set grow [$layer getPitch]
    lappend keepouts [list $layer_name [expr {round($x0 * $dbu) - $grow}] \
      [expr {round($y0 * $dbu) - $grow}] [expr {round($x1 * $dbu) + $grow}] \
      [expr {round($y1 * $dbu) + $grow}]]
  }
  puts "detailed route: [llength $keepouts] markers kept out of the retry's route ($keepouts)"

  set script $::env(OBJECTS_DIR)/7_2_retry.tcl
  set handle [open $script w]
  puts $handle [list read_db $results/7_2_retry.odb]
  puts $handle [list read_guides $results/7_1_global_route.guide]
  puts $handle [list set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                  -clock M3-$::env(MAX_ROUTING_LAYER)]
  puts $handle [list set keepouts $keepouts]
  puts $handle {set obstructions {}
foreach keepout $keepouts {
  lassign $keepout layer_name x0 y0 x1 y1
  lappend obstructions [odb::dbObstruction_create [ord::get_db_block] \
    [[ord::get_db_tech] findLayer $layer_name] $x0 $y0 $x1 $y1]
}}
  puts $handle [list detailed_route -or_seed 42 -droute_end_iter 45 \
                  -output_drc $reports/7_2_route_drc.rpt -verbose 1]
  puts $handle {foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}}
  puts $handle [list source [file dirname [info script]]/route_markers.tcl]
  puts $handle "lassign \[route_markers [list $reports/7_2_route_drc.rpt]\] abstract others"
  puts $handle {if {$others} { puts "retry: $others violations outside the abstracts"; exit 1 }}
  puts $handle [list filler_placement $::env(FILL_CELLS)]
  puts $handle "global_connect"
  puts $handle "check_placement -verbose"
  puts $handle [list write_db $results/7_2_detailed_route.odb]
  close $handle
  set log $::env(OBJECTS_DIR)/7_2_retry.log
  file delete $results/7_2_detailed_route.odb
  catch {exec [info nameofexecutable] -exit -no_init -no_splash -threads [thread_count] \
           $script > $log 2>@1}
  puts [exec tail -n 40 $log]
  file delete $results/7_2_retry.odb
  if {![file exists $results/7_2_detailed_route.odb]} {
    utl::error FLW 312 "the route again in a new session left violations or failed (see [file tail $log])"
  }
  exit
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 7_2_detailed_route
