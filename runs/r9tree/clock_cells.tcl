# Clock buffers (names from the tree script and clock_tree_synthesis), the delay buffers among them, and the worst
# slew at SS on any clock pin or clock-buffer input of core_clk. INPUT is a tree database.
source $::env(FLOW_SCRIPTS)/common.tcl
read_db $::env(INPUT)
set_wire_parasitics
set_wire_rc -clock -layers $::env(CTS_LAYERS)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)

set buffers 0
set delays 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {[regexp {^(clkbuf|clknet|clock_)} $name] && [string match BUF* [get_property $inst ref_name]]} {
    incr buffers
    if {[string match clock_delay* $name]} {
      incr delays
    }
  }
}

# the TCK network is left out
set worst 0
set worst_pin ""
set pins [concat [all_registers -clock core_clk -clock_pins] [get_pins -quiet clkbuf*/A] [get_pins -quiet clock_*/A] \
  [get_pins -quiet */CLK -filter "direction == input"]]
foreach pin $pins {
  set name [get_full_name $pin]
  if {[string match -nocase *tck* $name] || [string match jtag* $name]} {
    continue
  }
  set slew [get_property $pin slew_max_rise]
  if {$slew ne "" && $slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
}
puts [format "clock buffers %d, delay buffers %d, worst clock slew %.1f ps at %s" $buffers $delays $worst $worst_pin]
