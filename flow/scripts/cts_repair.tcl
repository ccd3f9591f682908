# Second session of the tree stage: the tree built by cts.tcl, timed with port budgets counted
# from the new clock arrival, the scan chains ordered again on it, then timing repair.
source $::env(FLOW_SCRIPTS)/common.tcl
read_checkpoint $::env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set trial 0

set_wire_rc -clock -layers $::env(CTS_LAYERS)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_clock_latency -include_internal_latency
report_clock_skew
source $::env(FLOW_SCRIPTS)/scan_reorder.tcl
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -verbose
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(OUTPUT)
