source $::env(FLOW_SCRIPTS)/common.tcl
set ::clock_tree_built 1
read_checkpoint $::env(INPUT)
set_wire_rc -clock -layers $::env(CTS_LAYERS)
set block [ord::get_db_block]
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports
set eco_script [file normalize [info script]]

# A net whose global route, as this session builds it from the stored wiring, reaches only some
# of its pins stops timing repair with RSZ-0074 once a move touches it, and every later repair in
# the session stops there too: net14193 on r11's third-round layout (1 of 9 loads) and net17226 on
# run r12's first-round layout (1 of 7), the latter a net that the first round had not changed.
# Neither the extraction read again, nor dont_touch on the net and its cells, nor estimates from
# placement (then GRT-0703), nor a reconnected pin cleared it; a session on the layout with the
# net's wires and guides removed repaired without a stop. So the round starts again in a new
# session with the nets named in ECO_UNWIRE_NETS unwired, and the router routes them anew.
set unwire_nets [expr {[info exists ::env(ECO_UNWIRE_NETS)] ? $::env(ECO_UNWIRE_NETS) : ""}]
foreach name $unwire_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: ECO_UNWIRE_NETS names $name, which the layout does not have"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  puts "eco: $name loses its wires and guides"
}
proc repair_or_restart {args} {
  global unwire_nets eco_script
  utl::teeStringBegin
  set failed [catch {repair_timing {*}$args} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![regexp {RSZ-0074\] .* and net '([^']+)'} $output -> net_name] || $net_name in $unwire_nets ||
      [llength $unwire_nets] >= 10} {
    error $message
  }
  lappend unwire_nets $net_name
  puts "eco: $net_name stops repair (RSZ-0074); the round starts again with $unwire_nets unwired"
  set ::env(ECO_UNWIRE_NETS) $unwire_nets
  exec openroad -no_init -threads $::env(THREADS) -exit $eco_script >@ stdout 2>@ stderr
  exit 0
}

# the layout's own extraction at every corner, as sign-off reads it
set divider [lindex [exec grep -m1 DIVIDER $::env(ECO_SPEF)] 1]
sta::set_path_divider $divider
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
sta::set_path_divider /
read_sdc $::env(SDC)
report_worst_slack -max
report_worst_slack -min

# every cell and every routed net as they stand, so that only new and resized cells move
# afterwards, and only nets whose pins changed are routed again
proc pins_of {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set routed_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set routed_pins [$net getName] [pins_of $net]
  }
}

# the route stage's layers and adjustments, so that the nets routed again here follow the same rules
set clock_layers $::env(CTS_LAYERS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [lindex $clock_layers 0]-[lindex $clock_layers end]
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

remove_fillers
global_route -start_incremental

# A leaf clock buffer that legalization left away from its registers, such as one on the far
# side of a macro, gives their clock pins a slew over the limit. Such a buffer moves to the
# middle of its registers, and both of its nets are routed again. Nets that feed buffers, clock
# gates or a macro's clock pin stay, since moving them shifts whole branches. Times are in ps.
set moved {}
set slow_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set worst 0.0
  set x 0.0
  set y 0.0
  set loads 0
  set inner 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ([regexp {^(BUF|ICG|INV)} [$master getName]] && ![string match clkload* [[$iterm getInst] getName]])} {
      set inner 1
    }
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr loads
  }
  if {$driver eq "" || $inner || $loads == 0 || $worst <= $::env(ECO_CLOCK_SLEW_PS) || [$driver getPlacementStatus] ne "PLACED"} {
    continue
  }
  lappend slow_leaves $net
  set box [$driver getBBox]
  set distance [expr {hypot($x / $loads - ([$box xMin] + [$box xMax]) / 2.0, $y / $loads - ([$box yMin] + [$box yMax]) / 2.0)}]
  if {$distance < $::env(ECO_CLOCK_MOVE_UM) * [$block getDbUnitsPerMicron]} {
    continue
  }
  set x [expr {round($x / $loads - ([$box xMax] - [$box xMin]) / 2.0)}]
  set y [expr {round($y / $loads - ([$box yMax] - [$box yMin]) / 2.0)}]
  puts [format "eco: %s moves to (%.2f, %.2f), clock slew %.1f ps on %s" [$driver getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] $worst [$net getName]]
  $driver setLocation $x $y
  lappend moved [$driver getName]
}
puts "eco: [llength $moved] clock buffers moved"

# A register far from the other registers of its leaf net keeps a long leaf wire wherever the
# buffer stands: on r9f2 the TAP's done synchronizer sat 70 um from the other eleven registers of
# its tck leaf, with 65.9 ps of clock-pin slew at TT against 60 ps, after the first round had
# moved the buffer. On a leaf net over the slew above, the registers farther than
# ECO_CLOCK_REACH_UM from the buffer's place get a clock buffer of their own, halfway between
# the leaf buffer and them, so that neither half of the wire carries the whole length.
set reach_buffer [lindex [get_lib_cells */$::env(ECO_CLOCK_REACH_BUFFER)] 0]
set reach_buffers 0
set reached {}
foreach net $slow_leaves {
  set far {}
  set far_iterms {}
  set x 0.0
  set y 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sink_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set sink_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {hypot($sink_x - $driver_x, $sink_y - $driver_y) > $::env(ECO_CLOCK_REACH_UM) * [$block getDbUnitsPerMicron]} {
      lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend far_iterms $iterm
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set x [expr {($x / [llength $far] + $driver_x) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {($y / [llength $far] + $driver_y) / 2.0 / [$block getDbUnitsPerMicron]}]
  insert_buffer -load_pins $far -buffer_cell $reach_buffer -location [list $x $y] \
    -buffer_name clock_reach_$reach_buffers -net_name clock_reach_net_$reach_buffers
  # The reach buffer takes the leaf buffer's own input, so that it stands beside the leaf buffer
  # in the tree rather than behind it: behind it, on run r11's first round, its register came
  # 17.6 ps after any other (356.1 ps at SS with the late derate) and set the skew. Behind a
  # trunk, split or tap buffer it stays, since beside one its registers would leave their tap.
  set reach_inst [[[lindex $far_iterms 0] getNet] getFirstOutput]
  set leaf_driver [[$net getFirstOutput] getInst]
  if {$reach_inst ne "NULL" && [string match BUF* [[$leaf_driver getMaster] getName]] &&
      ![regexp {^clock_(trunk|split|tap)} [$leaf_driver getName]]} {
    set reach_inst [$reach_inst getInst]
    [$reach_inst findITerm A] disconnect
    [$reach_inst findITerm A] connect [[$leaf_driver findITerm A] getNet]
  }
  puts [format "eco: clock_reach_%d at (%.2f, %.2f) takes %d registers of %s" $reach_buffers $x $y \
    [llength $far] [$net getName]]
  incr reach_buffers
  lappend reached $net
}

# A leaf over ECO_CLOCK_SPLIT_PS whose registers lie in two groups on either side of a buffer
# that stands in their middle is left alone by both steps above: on run r13, a BUFx8 at
# (23.2, 71.3) drove 30 registers, 15 at x 3 to 22 um and 15 at x 35 to 41 um, over 17.6 fF of
# routed wire, and gave them 84.9 ps at TT against 60 ps (92.2 ps at SS), while its own output
# read 52.8 ps at SS: the slew came from the wire. Such a leaf, when its registers span more
# than ECO_CLOCK_SPLIT_UM, is cut at the median along the longer side of their box; a copy of
# the leaf buffer, fed from the leaf buffer's own input so that it stands beside it in the tree,
# drives the half farther from it at that half's middle, and the leaf buffer moves to the
# middle of the half that it keeps. Each buffer then drives half the registers over half the
# wire. A leaf driven by a trunk, split or tap buffer stays whole, since the copy would stand
# above the tap.
set split_count [llength [get_cells -quiet clock_half_*]]
set split_first $split_count
foreach net $slow_leaves {
  set driver [[$net getFirstOutput] getInst]
  if {$net in $reached || [$driver getName] in $moved || ![string match BUF* [[$driver getMaster] getName]] ||
      [regexp {^clock_(trunk|split|tap)} [$driver getName]]} {
    continue
  }
  set worst 0.0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    set worst [expr {max($worst, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
    set box [[$iterm getInst] getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $iterm]
  }
  if {$worst <= $::env(ECO_CLOCK_SPLIT_PS) || [llength $sinks] < 4} {
    continue
  }
  set width [expr {[lindex [lsort -real -index 0 $sinks] end 0] - [lindex [lsort -real -index 0 $sinks] 0 0]}]
  set height [expr {[lindex [lsort -real -index 1 $sinks] end 1] - [lindex [lsort -real -index 1 $sinks] 0 1]}]
  if {max($width, $height) <= $::env(ECO_CLOCK_SPLIT_UM) * [$block getDbUnitsPerMicron]} {
    continue
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set cut [expr {[llength $sorted] / 2}]
  set halves [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
  set middles {}
  foreach half $halves {
    set x 0.0
    set y 0.0
    foreach sink $half {
      set x [expr {$x + [lindex $sink 0]}]
      set y [expr {$y + [lindex $sink 1]}]
    }
    lappend middles [list [expr {$x / [llength $half]}] [expr {$y / [llength $half]}]]
  }
  set box [$driver getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [lmap middle $middles { expr {hypot([lindex $middle 0] - $driver_x, [lindex $middle 1] - $driver_y)} }]
  set kept [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
  set given [expr {1 - $kept}]
  lassign [lindex $middles $kept] x y
  $driver setLocation [expr {round($x - ([$box xMax] - [$box xMin]) / 2.0)}] [expr {round($y - ([$box yMax] - [$box yMin]) / 2.0)}]
  lappend moved [$driver getName]
  set loads [lmap sink [lindex $halves $given] {
    set iterm [lindex $sink 2]
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
  lassign [lindex $middles $given] x y
  set um [$block getDbUnitsPerMicron]
  insert_buffer -load_pins $loads -buffer_cell [lindex [get_lib_cells */[[$driver getMaster] getName]] 0] \
    -location [list [expr {$x / $um}] [expr {$y / $um}]] -buffer_name clock_half_$split_count \
    -net_name clock_half_net_$split_count
  set half [[[[lindex [lindex $halves $given] 0 2] getNet] getFirstOutput] getInst]
  if {![string match BUF* [[$half getMaster] getName]]} {
    error "eco: the split of [$net getName] left [[$half getMaster] getName] [$half getName] on its loads"
  }
  [$half findITerm A] disconnect
  [$half findITerm A] connect [[$driver findITerm A] getNet]
  puts [format "eco: %s (%.1f ps) splits: %s moves to (%.2f, %.2f) with %d registers, clock_half_%d at (%.2f, %.2f) takes %d" \
    [$net getName] $worst [$driver getName] [expr {[lindex $middles $kept 0] / $um}] [expr {[lindex $middles $kept 1] / $um}] \
    [llength [lindex $halves $kept]] $split_count [expr {$x / $um}] [expr {$y / $um}] [llength $loads]]
  incr split_count
}
puts "eco: [expr {$split_count - $split_first}] leaves split in two"

# Late clock sinks, judged on the extraction against the 99th percentile of the registers' clock
# arrivals plus ECO_CLOCK_LATE_PS. On run r11 before its ECO rounds the latest registers were
# the 30 of one leaf, whose BUFx8 drove 32 fF of routed wire 20 ps after that percentile, and
# window macros 0 and 1, whose BUFx6f drove 50 fF; together they set skew at 83.5 ps at SS. A
# leaf buffer with a register past the bound takes the next larger SLVT buffer; then an SRAM still
# past it takes its clock buffer's feed from one level further up the tree, as the tree stage does
# on its estimate. A buffer fed from the trunk or the tap stays, and each round changes a sink's
# branch at most once.
proc register_clock_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals [list $arrival $pin]
    }
  }
  lsort -real -index 0 $arrivals
}
set arrivals [register_clock_arrivals]
set late_bound [expr {[lindex $arrivals [expr {int(0.99 * [llength $arrivals])}] 0] + $::env(ECO_CLOCK_LATE_PS)}]

# The steps below change clock wires that this session can only estimate until they are routed,
# so a round that takes them misses its own view of the data paths by a few ps. On r11's third
# round, which delayed 12 early leaves, repair left setup at +3.4 ps and hold at +5.0 ps, and
# sign-off then read -1.6 ps and -1.9 ps; a session like this one on the routed result reads
# the same misses. Once the clock is within ECO_CLOCK_INSERTION_GOAL_PS and ECO_CLOCK_SKEW_GOAL_PS
# (late arrivals at the slow corner, macro clock pins counted), the steps on arrivals stay out,
# and the round repairs data paths on the clock as routed.
proc macro_clock_arrivals {} {
  set found {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} {
        lappend found $arrival
      }
    }
  }
  return $found
}
set sink_times [concat [lmap entry $arrivals { lindex $entry 0 }] [macro_clock_arrivals]]
set clock_insertion [tcl::mathfunc::max {*}$sink_times]
set clock_skew [expr {$clock_insertion - [tcl::mathfunc::min {*}$sink_times]}]
set arrival_steps [expr {$clock_insertion > $::env(ECO_CLOCK_INSERTION_GOAL_PS) || $clock_skew > $::env(ECO_CLOCK_SKEW_GOAL_PS)}]
puts [format "eco: clock insertion %.1f ps and skew %.1f ps against goals of %s and %s ps, steps on arrivals %s" \
  $clock_insertion $clock_skew $::env(ECO_CLOCK_INSERTION_GOAL_PS) $::env(ECO_CLOCK_SKEW_GOAL_PS) \
  [expr {$arrival_steps ? "taken" : "left out"}]]
if {!$arrival_steps} {
  set arrivals {}
}
set larger_buffer {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set late_leaves {}
foreach entry $arrivals {
  lassign $entry arrival pin
  if {$arrival <= $late_bound} {
    continue
  }
  set driver [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
  set driver [[$driver getFirstOutput] getInst]
  if {[dict exists $late_leaves [$driver getName]] || [regexp {^clock_(trunk|split|tap)} [$driver getName]]} {
    continue
  }
  set master [[$driver getMaster] getName]
  set feed [[$driver findITerm A] getNet]
  set feed_driver [expr {$feed eq "NULL" ? "NULL" : [$feed getFirstOutput]}]
  if {[string match clock_reach_* [$driver getName]] && $feed_driver ne "NULL" &&
      [string match BUF* [[[$feed_driver getInst] getMaster] getName]] &&
      ![regexp {^clock_(trunk|split|tap)} [[$feed_driver getInst] getName]]} {
    # a reach buffer of an earlier round behind its leaf buffer moves up beside it
    set above [[[$feed_driver getInst] findITerm A] getNet]
    dict set late_leaves [$driver getName] $master
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $above
    puts [format "eco: %s drives a register at %.1f ps against %.1f ps and moves up to %s" [$driver getName] \
      $arrival $late_bound [$above getName]]
    continue
  }
  if {![dict exists $larger_buffer $master]} {
    puts [format "eco: %s (%s) drives a register at %.1f ps against %.1f ps, and has no larger buffer" \
      [$driver getName] $master $arrival $late_bound]
    dict set late_leaves [$driver getName] $master
    continue
  }
  dict set late_leaves [$driver getName] $master
  replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */[dict get $larger_buffer $master]] 0]
  puts [format "eco: %s drives a register at %.1f ps against %.1f ps and grows from %s to %s" [$driver getName] \
    $arrival $late_bound $master [dict get $larger_buffer $master]]
}
puts "eco: [dict size $late_leaves] late leaf clock buffers judged"

# A leaf with a register more than ECO_CLOCK_SPAN_PS ahead of the late bound takes a delay buffer
# ahead of its leaf buffer, which keeps driving the leaf, so that the few earliest leaves do not
# set the skew: on run r11 the earliest 1% lay 6 to 12 ps ahead of the rest. A delay buffer that
# drove the leaf itself, as on r11's second round, gave a 30-register leaf 82 ps of clock slew.
set early_bound [expr {$late_bound - $::env(ECO_CLOCK_SPAN_PS)}]
set early_buffer [lindex [get_lib_cells */$::env(ECO_CLOCK_EARLY_BUFFER)] 0]
set early_leaves {}
foreach entry $arrivals {
  lassign $entry arrival pin
  if {$arrival >= $early_bound} {
    break
  }
  set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
  set driver [[$net getFirstOutput] getInst]
  if {[dict exists $early_leaves [$driver getName]] || [dict exists $late_leaves [$driver getName]] ||
      ![string match BUF* [[$driver getMaster] getName]] || [regexp {^clock_(trunk|split|tap)} [$driver getName]]} {
    continue
  }
  dict set early_leaves [$driver getName] $arrival
}
set early_count [llength [get_cells -quiet clock_early_*]]
dict for {name arrival} $early_leaves {
  insert_buffer -load_pins [get_pins $name/A] -buffer_cell $early_buffer -buffer_name clock_early_$early_count
  puts [format "eco: clock_early_%d delays %s, whose earliest register arrives at %.1f ps against %.1f ps" \
    $early_count $name $arrival $early_bound]
  incr early_count
}
puts "eco: [dict size $early_leaves] early leaves delayed"

set arrivals [register_clock_arrivals]
set late_bound [expr {[lindex $arrivals [expr {int(0.99 * [llength $arrivals])}] 0] + $::env(ECO_CLOCK_LATE_PS)}]
set macro_moves 0
foreach inst [$block getInsts] {
  if {!$arrival_steps || ![string match clock_macro_* [$inst getName]]} {
    continue
  }
  set arrival 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set value [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {$value ne ""} {
        set arrival [expr {max($arrival, $value)}]
      }
    }
  }
  if {$arrival <= $late_bound} {
    continue
  }
  set feed [[$inst findITerm A] getNet]
  set driver [[$feed getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]] || [regexp {^clock_(trunk|split|tap)} [$driver getName]]} {
    puts [format "eco: %s at %.1f ps against %.1f ps stays on %s" [$inst getName] $arrival $late_bound [$feed getName]]
    continue
  }
  set above [[$driver findITerm A] getNet]
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $above
  puts [format "eco: %s at %.1f ps against %.1f ps moves up to %s" [$inst getName] $arrival $late_bound [$above getName]]
  incr macro_moves
}
puts "eco: $macro_moves macro clock buffers moved up a level"

# Lockup latches on the tree as this round leaves it, which in the last round is the final tree.
source $::env(FLOW_SCRIPTS)/lockup.tcl
relatch_chains $::env(SCAN_HANDOFF_IN) $::env(SCAN_HANDOFF_OUT)

# A port must meet a buffer, not logic. The flow inserts none at the ports, and the repairs
# leave some ports on logic, so each such port gets a buffer that the repairs may not remove.
# A register or a latch counts as logic there too.
set port_buffer [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0]
set clock_ports {core_clk tap_tck}
set port_buffers {}
set port_buffer_base [llength [get_cells -quiet port_buffer_*]]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -buffer_name port_buffer_[expr {$port_buffer_base + [llength $port_buffers]}]
  lappend port_buffers [$bterm getName]
}
puts "eco: [llength $port_buffers] ports buffered: $port_buffers"
if {[llength [get_cells -quiet port_buffer_*]]} {
  set_dont_touch [get_cells port_buffer_*]
}

repair_design -slew_margin $::env(ECO_SLEW_MARGIN)

# Setup repair holds scan_en low, as sign-off's func and capture modes do. The flow's SDC leaves
# it free, so the scan enable tree's paths to the clock gates were setup endpoints, and two of
# its nets on r8e2's layout have global routes short of their pins, which stopped the repair
# there (RSZ-0074). Rebuffering is off, since rounds r8e and r8e2 inserted no setup buffer.
# Gate cloning is off too, since r11's third round cloned four buffers onto net14193, on which
# the next round stopped (see ECO_UNWIRE_NETS above).
# With ECO_SETUP_VT = SLVT, setup repair may also take the SLVT flavour of a data cell. Its layout
# differs from the RVT and LVT ones only in the implant layers, so a swap moves no pin and keeps
# the cell's wires. On r11's third round 621 endpoints stood within the 10 ps margin and repair
# ended at +3.4 ps with LVT and RVT alone, while SLVT was 5.1% of rel1's cells against the 25%
# cap. Hold repair runs without it again.
set_case_analysis 0 [get_ports scan_en]
if {$::env(ECO_SETUP_VT) eq "SLVT"} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $::env(SYNTH_DONT_USE)
} elseif {$::env(ECO_SETUP_VT) ne ""} {
  error "eco: ECO_SETUP_VT is SLVT or empty, not $::env(ECO_SETUP_VT)"
}
repair_or_restart -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_buffering -skip_gate_cloning -verbose
set_dont_use [concat $::env(SYNTH_DONT_USE) $::env(PLACE_DONT_USE)]
unset_case_analysis [get_ports scan_en]

# hold repair may add delay behind a port buffer, but cannot drive a dont_touch cell
if {[llength [get_cells -quiet port_buffer_*]]} {
  unset_dont_touch [get_cells port_buffer_*]
}

# repair_design weighs its fixes without the layout's extraction (EST-0027, wire-load models), so a
# routed net much longer than its Steiner estimate keeps its slew: on r9f2 an INVx1 drives an AOI21
# 34 um away over 18.9 fF of routed wire, with 0.3224 ns at the load on the extraction against
# 0.32 ns, and repair_design changed nothing there. Slew is judged here on the extraction, and each
# driver whose pins read over the limit less the margin takes the next larger equivalent cell of
# its threshold voltage, or a buffer beside it, in up to three passes.
proc dont_use_cell {name} {
  foreach pattern [concat $::env(SYNTH_DONT_USE) $::env(PLACE_DONT_USE)] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc next_size {master} {
  if {![regexp {^(.+)x(p?[0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> base size fast suffix]} {
    return ""
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set best ""
  set best_area 0
  foreach cell [get_lib_cells */${base}x*$suffix] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $base]x(p?\[0-9\]+)$fast$suffix\$" $name] || [dont_use_cell $name]} {
      continue
    }
    set cell_area [get_property $cell area]
    if {$cell_area > $area && ($best eq "" || $cell_area < $best_area)} {
      set best $name
      set best_area $cell_area
    }
  }
  return $best
}

proc pin_slew {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max
}

proc slew_drivers {block limit} {
  set drivers {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[$driver getInst] isFixed]} {
      continue
    }
    set worst [pin_slew $driver]
    if {$worst < $limit - 30.0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set worst [expr {max($worst, [pin_slew $iterm])}]
      }
    }
    foreach bterm [$net getBTerms] {
      set worst [expr {max($worst, [get_property [get_ports [$bterm getName]] slew_max])}]
    }
    if {$worst > $limit} {
      lappend drivers [list [$driver getInst] $worst $net]
    }
  }
  return $drivers
}

set slew_limit [expr {$::env(ECO_SLEW_LIMIT_PS) * (100.0 - $::env(ECO_SLEW_MARGIN)) / 100.0}]
set slew_buffer [lindex [get_lib_cells */$::env(ECO_SLEW_BUFFER)] 0]
set slew_buffers 0
set slew_buffered {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set resized 0
  set over [slew_drivers $block $slew_limit]
  foreach entry $over {
    lassign $entry inst slew net
    set master [[$inst getMaster] getName]
    set larger [next_size $master]
    if {$larger ne "" && ![$inst isDoNotTouch]} {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$larger] 0]
      incr resized
      continue
    }
    # A driver without a larger cell that the flow may use, such as a scan flop (on r9's first
    # round a scan flop drove 342.9 ps), gets a buffer beside it that drives the net instead.
    # That flop still read 342.9 ps in the next pass, after its buffer went in, and r9g's first
    # try put three buffers behind it; why the slew stayed is not found. Each driver is
    # buffered once.
    if {[dict exists $slew_buffered [$inst getName]]} {
      continue
    }
    dict set slew_buffered [$inst getName] 1
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $slew_buffer -location [list $x $y] \
      -buffer_name slew_buffer_$slew_buffers
    puts [format "eco: slew %.1f ps behind %s (%s), which has no larger cell: slew_buffer_%d drives its net" \
      $slew [$inst getName] $master $slew_buffers]
    incr slew_buffers
    incr resized
  }
  puts [format "eco: slew pass %d, %d drivers over %.1f ps, %d changed" $pass [llength $over] $slew_limit $resized]
  if {$resized == 0} {
    break
  }
}

# Hold repair here keeps the BUFx2 and not the tree stage's delay cell. A port buffer that a round adds can drive a
# long wire to the first flop of a chain, and with HB4xp67, whose limit is 23 fF, repair left scan_in[5]'s 38 fF net
# at -31.4 ps (run r13's first round).
repair_or_restart -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose

# A cell that only changed its threshold voltage keeps its place and its wires, but takes the
# access points of its new master below.
proc vt_base {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}
set changed {}
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    dict set changed $name 1
  } elseif {[dict get $before $name] ne $master} {
    if {[vt_base [dict get $before $name]] eq [vt_base $master]} {
      dict set swapped $name 1
    } else {
      dict set changed $name 1
    }
  }
}
foreach name $moved {
  dict set changed $name 1
  dict unset swapped $name
}
puts "eco: [dict size $changed] cells added, resized or moved, [dict size $swapped] swapped to another threshold voltage"

# A net loses its wires when its pins changed, or when one of them sits on a changed cell.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set pins [pins_of $net]
  set touched [expr {![dict exists $routed_pins [$net getName]] || [dict get $routed_pins [$net getName]] ne $pins}]
  foreach pin $pins {
    if {[dict exists $changed [string range $pin 0 [expr {[string last / $pin] - 1}]]]} {
      set touched 1
    }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}

# The router reads stored wires at the layer's default width and drops their rule, so beside
# the trunk's 96 nm wires it kept new wires only 64 nm away, short of the LEF's 72 nm for wide
# wires (r8e3, 14 M6 markers at sign-off). The trunk is laid again with every round, so that the
# router sees its real width, as in the route stage and in r8e's full reroute, which were clean.
set trunk_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr trunk_nets
  }
}
puts "eco: $trunk_nets nets with a non-default rule lose their wires"

# New cells keep a site free on each side, so that none lands on a neighbour's pin access.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -instances [get_cells [dict keys $changed]] -left 1 -right 1
detailed_placement
set_placement_padding -instances [get_cells [dict keys $changed]] -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
# the repaired layout's timing on its global routes, which detailed routing below keeps
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The incremental global route routes only nets that the session changed, so a net unwired for
# a restart that no repair touched has no guide, and detailed routing passes it over (run r19's
# second round, net13867). Such nets get a global route of their own; the other nets' guides
# stay as they are. The check after detailed routing fails on any net still without a wire.
set guideless {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" &&
      [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend guideless $net
  }
}
if {[llength $guideless]} {
  foreach net $guideless {
    grt::add_net_to_route $net
  }
  global_route
  puts "eco: [llength $guideless] nets without a guide routed globally: [lmap net $guideless {$net getName}]"
}

# Incremental detailed routing stopped with DRT-1231 (a pin without access point) beside new
# cells on run r7. ECO_ROUTE = full routes every signal wire again along the kept global routes;
# clock wires stay unless their pins changed.
proc clear_signal_wires {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && ([$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL") && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}
# The router's pin access covers every cell (13 of the 38 routing minutes of r8e3's third round),
# while the database keeps the access points of the last routing. A changed cell takes those of
# a placed cell of the same access class (master, orientation and track phase), and pin access
# is skipped. A changed cell without such a twin leaves pin access on.
set pitch [[[ord::get_db_tech] findLayer M1] getPitch]
proc access_class {inst pitch} {
  lassign [$inst getLocation] x y
  list [[$inst getMaster] getName] [$inst getOrient] [expr {$x % $pitch}] [expr {$y % [[$inst getMaster] getHeight]}]
}
set twins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && ![dict exists $changed [$inst getName]] && ![dict exists $swapped [$inst getName]]} {
    set class [access_class $inst $pitch]
    if {![dict exists $twins $class]} {
      dict set twins $class $inst
    }
  }
}
set orphans {}
foreach name [concat [dict keys $changed] [dict keys $swapped]] {
  set inst [$block findInst $name]
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set class [access_class $inst $pitch]
  if {![dict exists $twins $class]} {
    lappend orphans $name
    continue
  }
  set twin [dict get $twins $class]
  $inst setPinAccessIdx [$twin getPinAccessIdx]
  foreach iterm [$inst getITerms] {
    foreach point [[$twin findITerm [[$iterm getMTerm] getName]] getPrefAccessPoints] {
      $iterm setAccessPoint [$point getMPin] $point
    }
  }
}
set route_args [list -output_drc $reports/eco_drc.rpt -save_guide_updates -verbose 1]
if {[llength $orphans] == 0} {
  lappend route_args -no_pin_access
} else {
  puts "eco: no access class for [llength $orphans] changed cells, pin access runs on every cell"
}

# the repairs drop the wires of the nets they change, so count what is left to route
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $rerouted nets lose their wires, $unrouted nets to route"
if {$::env(ECO_ROUTE) eq "full"} {
  puts "eco: [clear_signal_wires] signal nets cleared for detailed routing"
}
# Incremental routing can stop with DRT-1231 (a pin without access point) on a cell beside the
# changes, also on nets that were not touched (r7, r9e). The nets on that cell and its
# neighbours lose their wires and routing starts again with pin access; after three such
# stops every signal net is routed again.
proc clear_around {pin_name} {
  set block [ord::get_db_block]
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name for DRT-1231"
  }
  set box [$inst getBBox]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set cleared 0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin ||
        [$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  return $cleared
}

set route_args_full [lsearch -all -inline -not -exact $route_args -no_pin_access]
set attempt 0
while {1} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$::env(ECO_ROUTE) ne "incremental" || ![regexp {DRT-1231\] Pin (\S+) does not have} $output -> pin_name]} {
    error $message
  }
  incr attempt
  if {$attempt > 3} {
    puts "eco: incremental detailed routing stopped again ($message), every signal net is routed again"
    puts "eco: [clear_signal_wires] signal nets cleared for detailed routing"
    detailed_route {*}$route_args_full
    break
  }
  puts "eco: incremental detailed routing stopped on $pin_name, [clear_around $pin_name] nets around it lose their wires"
  set route_args $route_args_full
}
source $::env(FLOW_SCRIPTS)/unrouted_nets.tcl
check_antennas -report_file $reports/eco_antennas.rpt
write_db $::env(OUTPUT)
