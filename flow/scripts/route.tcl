source $::env(FLOW_SCRIPTS)/common.tcl
set ::clock_tree_built 1
read_checkpoint $::env(INPUT)
set_wire_rc -clock -layers $::env(CTS_LAYERS)
file mkdir $build/reports

# Signals on the kit's signal layers, clocks on the trunk's layers, as the tree was modelled.
# The lower layers are derated for the pin access of dense rows.
set clock_layers $::env(CTS_LAYERS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [lindex $clock_layers 0]-[lindex $clock_layers end]
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

# repair against global-route parasitics, with port budgets counted from them
estimate_parasitics -global_routing
read_sdc $::env(SDC)
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -verbose
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
set_dont_use $::env(HOLD_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt
check_placement -verbose

# ASAP7 has no antenna rules, so this finds nothing there; it stays for a kit that has them
if {[check_antennas]} {
  repair_antennas -iterations 5 -ratio_margin 20
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# detailed route on the layers set above, with pin access on M1 and no signal above M7
set route_args [list -output_drc $build/reports/route_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $build/reports/antennas.rpt

write_db $::env(OUTPUT)
