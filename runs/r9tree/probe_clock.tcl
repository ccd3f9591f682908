# r7/grid_probe.tcl, then hold TNS and the global-route parasitics as SPEF for scripts/clock_report.tcl
source runs/r7/grid_probe.tcl
report_tns -min
estimate_parasitics -global_routing -spef_file $::env(PROBE_SPEF)
