# Wire parasitics of a level whose routed wires run longer than its placement estimate
# (flow/orfs/<level>/config.mk sets SET_RC_TCL to this file). The platform's layer and wire
# values are read first; the signal wire estimate, which the placer, the repairs before
# routing and the repair stage's changed nets use, is then scaled by WIRE_RC_SCALE.
source $::env(PLATFORM_DIR)/setRC.tcl

set scale $::env(WIRE_RC_SCALE)
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set text [read $handle]
close $handle
if {![regexp -line {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} \
        $text -> resistance capacitance]} {
  utl::error FLW 130 "no signal wire estimate found in $::env(PLATFORM_DIR)/setRC.tcl"
}
if {![string is double -strict $scale] || $scale < 1.0 || $scale > 2.0} {
  utl::error FLW 131 "WIRE_RC_SCALE $scale is not a factor from 1 to 2"
}
set_wire_rc -signal -resistance [expr {$resistance * $scale}] \
  -capacitance [expr {$capacitance * $scale}]
