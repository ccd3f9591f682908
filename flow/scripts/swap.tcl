# The closing swap: setup repair by threshold voltage alone on the last ECO round's routed layout,
# timed with that layout's extraction. ASAP7's R, L and SL flavours of a cell differ only in their
# implant layers, so a swap moves no pin and keeps every wire, and no routing follows. A full ECO
# round routes every signal net again, which moved the worst setup paths of run r20 by about
# 10 ps against the extraction that the round had repaired on.
set swap_script [file normalize [info script]]
source $::env(FLOW_SCRIPTS)/common.tcl
set ::clock_tree_built 1
read_checkpoint $::env(INPUT)
set block [ord::get_db_block]

set divider [lindex [exec grep -m1 DIVIDER $::env(SWAP_SPEF)] 1]
sta::set_path_divider $divider
foreach corner $corners {
  read_spef -corner $corner $::env(SWAP_SPEF)
}
sta::set_path_divider /
read_sdc $::env(SDC)

proc vt_base {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}
proc wired_nets {} {
  set wired 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr wired
    }
  }
  return $wired
}
set swap_list [file rootname $::env(OUTPUT)].swaps
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min

# Second session: the swaps that the first chose, made on the layout as read, by odb alone. The
# router's callbacks are not open here, so every wire stays, and the timing follows each new master.
# The check of the ECO rounds fails the stage on a net left without a wire.
if {[info exists ::env(SWAP_APPLY)]} {
  set wired [wired_nets]
  set db [ord::get_db]
  set swaps [split [string trim [read [set file [open $swap_list]]]] "\n"]
  close $file
  foreach line $swaps {
    lassign $line name master
    set inst [$block findInst $name]
    set new_master [$db findMaster $master]
    if {$inst eq "NULL" || $new_master eq "NULL" ||
        [vt_base [[$inst getMaster] getName]] ne [vt_base $master]} {
      utl::error FLW 53 "swap: '$line' is no swap of flavour on this layout"
    }
    $inst swapMaster $new_master
  }
  puts "swap: [llength $swaps] cells swapped to another threshold voltage, [wired_nets] of $wired wired nets keep their wires"
  source $::env(FLOW_SCRIPTS)/unrouted_nets.tcl
  report_worst_slack -max
  report_worst_slack -min
  write_db $::env(OUTPUT)
  exit 0
}

# First session: repair chooses the swaps, with scan_en held low, as sign-off's func and capture
# modes hold it, as in the ECO rounds, and a data cell may take its SLVT flavour. A swap of master
# calls the global router's callbacks, which crash (signal 11 in GlobalRouter::addDirtyNet) unless
# an incremental global route is open, and the route's end takes the wires of every net on a
# swapped cell (76 nets for 30 swaps on r20). So this session only writes the list.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(SYNTH_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [lindex $::env(CTS_LAYERS) 0]-[lindex $::env(CTS_LAYERS) end]
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SWAP_MARGIN_PS) -sequence $::env(ECO_SWAP_MOVES) -verbose
global_route -end_incremental
report_worst_slack -max
report_worst_slack -min

# The stage fails on any change other than a swap of flavour: a cell added, removed or given
# another function or size.
set swapped {}
set other {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    lappend other "$name added"
  } elseif {[dict get $before $name] ne $master} {
    if {[vt_base [dict get $before $name]] eq [vt_base $master]} {
      lappend swapped [list $name $master]
      puts "swap: $name [dict get $before $name] to $master"
    } else {
      lappend other "$name [dict get $before $name] to $master"
    }
  }
  dict unset before $name
}
foreach name [dict keys $before] {
  lappend other "$name removed"
}
if {[llength $other]} {
  utl::error FLW 52 "swap: [llength $other] changes other than a swap of flavour: [lrange $other 0 4]"
}
set file [open $swap_list w]
puts $file [join $swapped "\n"]
close $file
puts "swap: [llength $swapped] swaps chosen, made again in a new session"
set ::env(SWAP_APPLY) 1
exec openroad -no_init -threads $::env(THREADS) -exit $swap_script >@ stdout 2>@ stderr
