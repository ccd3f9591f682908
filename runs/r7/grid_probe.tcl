# Global-route probe of a power grid on a clock-tree database: rebuilds the grid as the
# variant PROBE_GRID of ir_study/grids.tcl (or keeps it for "none"), routes globally as the route stage does but without
# pin access, and reports slack at SS and FF against the global-route parasitics.
source $::env(FLOW_SCRIPTS)/common.tcl
set ::clock_tree_built 1
read_checkpoint $::env(INPUT)
set block [ord::get_db_block]
if {$::env(PROBE_GRID) ne "none"} {
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] { odb::dbSWire_destroy $swire }
  }
  set ::env(MACRO_HALO) 1.08
  set_voltage_domain -name CORE -power VDD -ground VSS
  set ::env(GRID) $::env(PROBE_GRID)
  source [file join [file dirname [info script]] .. ir_study grids.tcl]
  pdngen
  global_connect
}
set_wire_rc -clock -layers $::env(CTS_LAYERS)
set_routing_layers -signal M2-M7 -clock M6-M7
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set start [clock seconds]
global_route -verbose
puts "probe: global route [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
read_sdc $::env(SDC)
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -digits 1
