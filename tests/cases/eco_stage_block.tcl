# A placed block of two chained scan flops on clk and a plain flop on clk_aux, on which the
# ECO stage's own edit, sweep, placement, clock and scan sections run with ECO_CASE as the
# patch's edits. Every net of several pins then gets a guide, as from the global route,
# except those the case names in unrouted, and the stage's guide check runs.
set handle [open $::env(ECO_STAGE_SCRIPT)]
set stage_text [read $handle]
close $handle

# STAGE PROCS
set command ""
foreach line [split $stage_text "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    if {[regexp {^\s*proc\s} $command]} {
      eval $command
    }
    set command ""
  }
}

# The text of the stage from one section heading up to another.
proc section {first last} {
  global stage_text
  set start [string first "\n# $first\n" $stage_text]
  set end [string first "\n# $last\n" $stage_text $start]
  if {$start < 0 || $end < $start} {
    error "eco case: no section $first to $last in the stage"
  }
  string range $stage_text $start $end
}

# BLOCK
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
set db [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] mtt_case]
$block setDieArea [odb::new_Rect 0 0 20000 20000]

foreach {name direction} {clk INPUT clk_aux INPUT scan_en INPUT scan_in[0] INPUT d_in INPUT
                          scan_out[0] OUTPUT q_out OUTPUT} {
  set net [odb::dbNet_create $block $name]
  [odb::dbBTerm_create $net $name] setIoType $direction
}
odb::dbNet_create $block q0

foreach {name master x y connections} {
  f0 SDFHx1_ASAP7_75t_R 1000 1080 {CLK clk D d_in SE scan_en SI scan_in[0] QN q0}
  f1 SDFHx1_ASAP7_75t_R 6000 1080 {CLK clk D q0 SE scan_en SI q0 QN scan_out[0]}
  f2 DFFHQNx1_ASAP7_75t_R 3000 5400 {CLK clk_aux D d_in QN q_out}
} {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect [$block findNet $net]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# STAGE SECTIONS
set results [file normalize $::env(ECO_CASE_DIR)]
file mkdir $results/eco
file copy -force $::env(ECO_CASE) $results/eco/edits.tcl
set unrouted {}
eval [section "SCAN CHAINS OF THE BASE" "ROUTED STATE"]
eval [section EDITS "REPAIR OF THE NEW LOGIC"]

# ROUTE
set layer [[$db getTech] findLayer M2]
foreach net [$block getNets] {
  if {[$net getTermCount] > 1 && [$net getName] ni $unrouted} {
    odb::dbGuide_create $net $layer $layer [$block getDieArea] 0
  }
}
check_route_guides
puts "eco case: accepted, [llength $new_cells] cells added, $swept swept, $clock_cells clock pins\
  joined, $stitched scan flops stitched, chain 0 of [llength [dict get [trace_chains] 0]] flops"
