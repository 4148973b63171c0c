source [file dirname [info script]]/common.tcl

read_physical_libraries
load_stage 2_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# SCAN FLOPS
# Each flop becomes the scan flop of the same drive and flavour. The
# kit's scan flop has QN only, as the mapped flops do, so the chains
# invert. SI stays open until the chains are stitched after placement.
set swapped 0
set flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> edge drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDF$edge${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    utl::error FLW 201 "no scan twin for $master"
  }
  dict set flops [$inst getName] $scan_master
}
dict for {name scan_master} $flops {
  set inst [$block findInst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}

# Any other register cannot be scanned.
foreach register [all_registers -cells] {
  set cell [get_property $register ref_name]
  if {![regexp {^(SDF|ICG|fakeram)} $cell]} {
    utl::error FLW 202 "[get_full_name $register] ($cell) has no scan twin"
  }
}

# CLOCK GATES
# Gates inferred by synthesis have their test enable tied low. Each gate
# now takes scan_en, so that shift clocks every register.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_en} {
    $enable disconnect
    $enable connect $scan_en
  }
  incr gates
}

# TIE CELLS
# Ties left without a load are removed, and every remaining constant gets a
# tie cell of its own next to its load.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {!$loads} {
    odb::dbInst_destroy $inst
  }
}
set tielo [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tiehi [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout [get_lib_pins */$tielo/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout [get_lib_pins */$tiehi/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

puts "scan: $swapped flops replaced by scan flops, $gates clock gates on scan_en"
save_stage 3_scan
