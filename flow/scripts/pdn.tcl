source [file dirname [info script]]/common.tcl

read_physical_libraries
load_stage 3_scan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows. Straps on M5 at PDN_CORE_M5_PITCH and on M6 at
# 5.4 um, and the M6 straps are the partition's supply pins, which the top reaches from
# M7. A cell's current runs along the 0.018 um rails to the nearest M5 strap, about 28 ohm
# for each um of both rails: in the bank's third route a row end 2 um from a strap dropped
# 0.705% against 0.5%, so the bank's straps are 2.7 um apart (flow/partition.mk).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $::grid_m5 width] \
  -spacing [dict get $::grid_m5 spacing] -pitch $::env(PDN_CORE_M5_PITCH) -offset [dict get $::grid_m5 offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $::grid_m6 width] \
  -spacing [dict get $::grid_m6 spacing] -pitch [dict get $::grid_m6 pitch] -offset [dict get $::grid_m6 offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM supply pins are M4 bars. Straps on M5 at a quarter of the core pitch or less
# cross them, so that the narrow tag SRAMs get both nets too, and reach the core
# grid's M6 straps. Each SRAM draws about 2.9 mW, seven tenths of the bank's
# power, and a tag SRAM takes it through a 6 x 11 um outline: at half the core
# pitch, two straps of each net crossed it, and the routed bank's worst static
# drop, 0.745% against 0.5%, stood at a tag SRAM (runs: Partition routing). A
# quarter (1.35 um) doubles the M5-M6 and M4-M5 vias over each SRAM; with it a tag SRAM
# still dropped 0.51%, so the bank's SRAM straps are 0.9 um apart (PDN_SRAM_M5_PITCH).
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
# The core grid runs up to each SRAM's edge. With the placement keep-out (MACRO_HALO) as
# the macro grid's halo, the core grid's M5 straps ended one rail short of the keep-out,
# and the row below the walker's descriptor SRAM had its VSS rail fed only from the first
# strap east of the SRAM, 21.8 um along the row: once the repair stage put the west pins'
# hold buffers there, the walker's VSS drop was 1.185% against its 1.0% share (runs:
# Closure pass, fifth pass). No cell stands in the keep-out, so the straps there carry
# no rail and only reach the rows beside it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $srams] \
  -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_SRAM_M5_PITCH) -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# CHECKS
# Standard cells are not placed yet, so the grid is checked against the
# macros and taps here, and against every cell after placement.
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 4_pdn
