# Latest register of each clock branch (its clock gate, or else its register tap) at SS, with the
# delay buffers above it and their share of its latency. INPUT is a tree database, SPEF optional.
source $::env(FLOW_SCRIPTS)/common.tcl
read_db $::env(INPUT)
set_wire_parasitics
set_wire_rc -clock -layers $::env(CTS_LAYERS)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

set found {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set latency [arrival $pin]
  if {$latency eq ""} {
    continue
  }
  set current $pin
  set delays 0
  set padding 0.0
  set branch ""
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $current] -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set inst [$driver instance]
    set name [get_full_name $inst]
    set input [lindex [get_pins -quiet -of_objects $inst -filter "direction == input && lib_pin_name != ENA && lib_pin_name != SE"] 0]
    if {$input eq ""} {
      break
    }
    if {[string match clock_delay* $name]} {
      incr delays
      set padding [expr {$padding + [arrival $driver] - [arrival $input]}]
    }
    if {$branch eq "" && ([string match ICG* [get_property $inst ref_name]] || [string match clock_tap* $name])} {
      set branch $name
    }
    set current $input
  }
  if {![dict exists $found $branch] || [lindex [dict get $found $branch] 0] < $latency} {
    dict set found $branch [list $latency $delays $padding [get_full_name $pin]]
  }
}

# latest first without the padding, which is what a branch would set the insertion delay to
set rows [lmap {branch entry} $found {
  lassign $entry latency delays padding pin
  list $branch $latency $delays $padding [expr {$latency - $padding}] $pin
}]
foreach row [lsort -real -decreasing -index 4 $rows] {
  puts [format "%-48s latest %6.1f delays %d padding %5.1f unpadded %6.1f %s" {*}$row]
}
