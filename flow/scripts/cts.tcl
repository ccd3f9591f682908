source $::env(FLOW_SCRIPTS)/common.tcl
read_checkpoint $::env(INPUT)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set trial [expr {[info exists ::env(CTS_TRIAL)] && $::env(CTS_TRIAL)}]
file mkdir $build/reports
set report [open $build/reports/[file rootname [file tail $::env(OUTPUT)]].txt w]

proc note {line} {
  global report
  puts "cts: $line"
  puts $report $line
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the tree is modelled, and later routed, on the trunk's layers
set clock_layers $::env(CTS_LAYERS)
set_wire_rc -clock -layers $clock_layers

# clock roots, past any port buffer
proc root_net {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}
set core_root [root_net core_clk]
set tck_root [root_net tap_tck]

proc is_register {master} {
  regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]
}

proc is_gate {master} {
  string match ICG* [$master getName]
}

proc input_loads {net} {
  lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Nets below a root that need a tree of their own: the outputs of clock gates, inverters and
# buffers. The search stops at registers and macros.
proc nets_below {roots} {
  set found {}
  set waiting $roots
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [input_loads $net] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [is_register $master]} {
        continue
      }
      foreach below [output_nets [$iterm getInst]] {
        if {$below ni $found} {
          lappend found $below
          lappend waiting $below
        }
      }
    }
  }
  return $found
}

# The SRAM clock pins leave the root before the tree is built, so that the tree builder
# does not give the macros a tree of their own, clocked far from their registers.
set macro_pins {}
foreach iterm [input_loads $core_root] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
note "[llength $macro_pins] macro clock pins held off the tree"

# sinks of the core clock: clock gates apart from registers and everything else
set gate_sinks {}
set register_sinks {}
foreach iterm [input_loads $core_root] {
  if {[is_gate [[$iterm getInst] getMaster]]} {
    lappend gate_sinks $iterm
  } else {
    lappend register_sinks $iterm
  }
}
note "[llength $register_sinks] register and [llength $gate_sinks] clock gate pins on core_clk"

# Clock gates with more than CTS_GATE_CLONE registers take a copy for each cluster of them, placed
# among its registers, so that the tree behind each gate stays shallow and the gated branches do
# not set the padding target of every other branch.
proc cluster_sinks {sinks limit vertical} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set axis [expr {$vertical ? 1 : 0}]
  set ranked [lsort -integer -index 0 [lmap iterm $sinks { list [lindex [center [$iterm getInst]] $axis] $iterm }]]
  set half [expr {[llength $ranked] / 2}]
  concat [cluster_sinks [lmap entry [lrange $ranked 0 [expr {$half - 1}]] { lindex $entry 1 }] $limit [expr {!$vertical}]] \
    [cluster_sinks [lmap entry [lrange $ranked $half end] { lindex $entry 1 }] $limit [expr {!$vertical}]]
}

proc move_sinks {sinks net} {
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
}

# the mean point of a list of pins' instances, in database units
proc centroid {sinks} {
  set x 0.0
  set y 0.0
  foreach iterm $sinks {
    lassign [center [$iterm getInst]] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set count [llength $sinks]
  list [expr {round($x / $count)}] [expr {round($y / $count)}]
}

proc place_at {inst sinks} {
  $inst setLocation {*}[centroid $sinks]
  $inst setPlacementStatus PLACED
}

set clone_limit $::env(CTS_GATE_CLONE)
if {$clone_limit > 0} {
  set clones 0
  set cloned 0
  foreach gate_pin $gate_sinks {
    set gate [$gate_pin getInst]
    set gated [[$gate findITerm GCLK] getNet]
    set loads [input_loads $gated]
    if {[llength $loads] <= $clone_limit} {
      continue
    }
    set groups [cluster_sinks $loads $clone_limit 0]
    place_at $gate [lindex $groups 0]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$index]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$copy findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block [$gated getName]_copy$index]
      $net setSigType [$gated getSigType]
      [$copy findITerm GCLK] connect $net
      move_sinks $group $net
      place_at $copy $group
      lappend gate_sinks [$copy findITerm CLK]
      incr clones
    }
    incr cloned
  }
  note "$cloned clock gates over $clone_limit registers, $clones copies placed among their registers"
}

# Balanced split: each level cuts its sinks at the median x, since the band runs west to east,
# and each split buffer stands midway between its two halves, so both wires are equally long.
proc split_sinks {sinks levels path} {
  global taps
  if {$levels == 0} {
    set point [centroid $sinks]
    lappend taps [list $path $point $sinks]
    return [list tap $path $point $sinks]
  }
  set ranked [lsort -integer -index 0 [lmap iterm $sinks { list [lindex [center [$iterm getInst]] 0] $iterm }]]
  set half [expr {[llength $ranked] / 2}]
  set west [split_sinks [lmap entry [lrange $ranked 0 [expr {$half - 1}]] { lindex $entry 1 }] [expr {$levels - 1}] ${path}0]
  set east [split_sinks [lmap entry [lrange $ranked $half end] { lindex $entry 1 }] [expr {$levels - 1}] ${path}1]
  lassign [lindex $west 2] west_x west_y
  lassign [lindex $east 2] east_x east_y
  set point [list [expr {($west_x + $east_x) / 2}] [expr {($west_y + $east_y) / 2}]]
  return [list split $path $point $sinks $west $east]
}
set taps {}
set layout [split_sinks [concat $register_sinks $gate_sinks] $::env(CTS_TAP_LEVELS) t]

# buffers of the trunk, the splits and the taps, all placed by script
set trunk_master [$db findMaster $::env(CTS_TRUNK_BUFFER)]
set tap_master [$db findMaster $::env(CTS_TAP_BUFFER)]
set trunk_nets {}
set placed_buffers {}

# the band south of the macro row, which carries the datapath and the clock
set core [$block getCoreArea]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}

proc add_buffer {master name point input {top ""}} {
  global block placed_buffers core band_top
  if {$top eq ""} {
    set top $band_top
  }
  set inst [odb::dbInst_create $block $master $name]
  lassign $point x y
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), $top - 2 * [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend placed_buffers $inst
  return $output
}

# The clock gates of a subtree leave the split at CTS_GATE_LEVEL for a tap of their own, level
# with the split buffer there, because a gated register sits a gate and a tree further down.
proc build_split {node input depth} {
  global trunk_master tap_master trunk_nets tap_nets gate_nets gate_level
  lassign $node kind path point sinks
  if {$depth == $gate_level} {
    set gates [lmap iterm $sinks { if {![is_gate [[$iterm getInst] getMaster]]} continue; set iterm }]
    if {[llength $gates]} {
      lassign $point x y
      set net [add_buffer $tap_master clock_tap_${path}_gates [list $x [expr {$y + 2 * [$tap_master getHeight]}]] $input]
      move_sinks $gates $net
      lappend gate_nets $net
    }
  }
  if {$kind eq "tap"} {
    set registers [lmap iterm $sinks { if {[is_gate [[$iterm getInst] getMaster]]} continue; set iterm }]
    if {[llength $registers]} {
      set net [add_buffer $tap_master clock_tap_${path}_registers $point $input]
      move_sinks $registers $net
      lappend tap_nets $net
    }
    return
  }
  set net [add_buffer $trunk_master clock_split_$path $point $input]
  lappend trunk_nets $net
  build_split [lindex $node 4] $net [expr {$depth + 1}]
  build_split [lindex $node 5] $net [expr {$depth + 1}]
}

# Trunk from the clock entry north into the band, then east to the first split. A repeater
# stands every CTS_TRUNK_STEP um of its length.
set entry [[$block findBTerm core_clk] getBBox]
set start_x [expr {max([$entry xMin], [$core xMin] + [$trunk_master getWidth])}]
set start_y [expr {[$core yMin] + [$trunk_master getHeight]}]
lassign [lindex $layout 2] end_x end_y
set step [expr {round($::env(CTS_TRUNK_STEP) * $dbu)}]
set rise [expr {abs($end_y - $start_y)}]
set run [expr {abs($end_x - $start_x)}]
set length [expr {$rise + $run}]
set repeaters [expr {max(0, int(ceil(double($length) / $step)) - 1)}]
set net $core_root
for {set i 0} {$i <= $repeaters} {incr i} {
  set along [expr {$repeaters == 0 ? 0 : $length * $i / ($repeaters + 1)}]
  if {$along <= $rise} {
    set point [list $start_x [expr {$start_y + ($end_y > $start_y ? $along : -$along)}]]
  } else {
    set point [list [expr {$start_x + ($end_x > $start_x ? 1 : -1) * ($along - $rise)}] $end_y]
  }
  set net [add_buffer $trunk_master clock_trunk_$i $point $net]
  lappend trunk_nets $net
}
set tap_nets {}
set gate_nets {}
set gate_level [expr {min($::env(CTS_GATE_LEVEL), $::env(CTS_TAP_LEVELS))}]
# At CTS_GATE_LEVEL -1 the clock gates take a tap of their own on the clock root, beside the
# trunk's first buffer, because a gated register lies a gate and a second tree further down
# than an ungated one and otherwise sets the insertion delay.
if {$gate_level < 0 && [llength $gate_sinks]} {
  set gate_point [list [expr {$start_x + 4 * [$tap_master getWidth]}] $start_y]
  set gate_net [add_buffer $tap_master clock_tap_root_gates $gate_point $core_root]
  move_sinks $gate_sinks $gate_net
  lappend gate_nets $gate_net
}
build_split $layout $net 0
note [format "trunk of %d buffers over %.1f um from %.1f %.1f to %.1f %.1f, %d taps" \
  [expr {$repeaters + 1}] [um $length] [um $start_x] [um $start_y] [um $end_x] [um $end_y] [llength $taps]]
foreach tap $taps {
  lassign $tap path point sinks
  note [format "tap %s at %.1f %.1f with %d sinks" $path [um [lindex $point 0]] [um [lindex $point 1]] [llength $sinks]]
}

# the placed buffers are legalized and then stay where the script put them
detailed_placement
foreach inst $placed_buffers {
  $inst setPlacementStatus FIRM
}

# Trunk at three times the width and twice the spacing, on its own layers. The deck forbids an M7
# wire whose width is an even multiple of the minimum (M7.W.3).
create_ndr -name clock_trunk -width [list [join $clock_layers :] *3] -spacing [list [join $clock_layers :] *2]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# tree below the taps, the gates and everything behind them, and the small TCK network
set tree_nets [concat $tap_nets $gate_nets [nets_below [concat $tap_nets $gate_nets]] $tck_root [nets_below $tck_root]]
note "tree on [llength $tree_nets] nets"
set tree_buffers $::env(CTS_TREE_BUFFERS)
unset_dont_use $tree_buffers
# CTS_CLUSTER_SIZE and CTS_CLUSTER_DIAMETER (um) bound a leaf buffer's registers; empty keeps the
# tree builder's own bounds
set cluster_args {}
if {$::env(CTS_CLUSTER_SIZE) ne ""} {
  lappend cluster_args -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets { $net getName }]] \
  -buf_list $tree_buffers \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable {*}$cluster_args \
  -apply_ndr none \
  -repair_clock_nets
set_dont_use $tree_buffers

# Each SRAM takes a buffer of its own beside its clock pins, fed from the net above the leaf
# buffer nearest to it, so that the macro's buffer stands level with that leaf buffer. Fed
# from the leaf net itself, the macros ran one buffer late and set the tree's insertion delay.
set leaf_nets {}
set waiting $tap_nets
while {[llength $waiting]} {
  set waiting [lassign $waiting net]
  set registers 0
  foreach iterm [input_loads $net] {
    set master [[$iterm getInst] getMaster]
    if {[is_register $master]} {
      incr registers
    } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      lappend waiting {*}[output_nets [$iterm getInst]]
    }
  }
  if {$registers > 0} {
    lappend leaf_nets $net
  }
}
set macro_clock_pins {}
foreach pin $macro_pins {
  lassign $pin inst_name mterm_name
  dict lappend macro_clock_pins $inst_name $mterm_name
}
set macro_master [$db findMaster $::env(CTS_LEAF_BUFFER)]
set count 0
dict for {inst_name mterm_names} $macro_clock_pins {
  set inst [$block findInst $inst_name]
  set x 0
  set y 0
  foreach mterm_name $mterm_names {
    set box [[$inst findITerm $mterm_name] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $mterm_names]}]
  set y [expr {$y / [llength $mterm_names]}]
  set best ""
  set best_distance 0
  foreach net $leaf_nets {
    lassign [center [[$net getFirstOutput] getInst]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set feed $best
  set driver [[$best getFirstOutput] getInst]
  if {![string match clock_tap* [$driver getName]]} {
    set feed [[$driver findITerm A] getNet]
  }
  set net [add_buffer $macro_master clock_macro_$count [list $x $y] $feed [$core yMax]]
  foreach mterm_name $mterm_names {
    [$inst findITerm $mterm_name] connect $net
  }
  note [format "%s on %s through clock_macro_%d, leaf driver %.1f um away" $inst_name [$feed getName] $count [um $best_distance]]
  incr count
}
detailed_placement

# latency of every register of core_clk, grouped by the branch above it: its clock gate, or
# else the register tap
proc branch_of {net} {
  global branch_above gate_clock_pins
  set name [get_full_name $net]
  if {[dict exists $branch_above $name]} {
    return [dict get $branch_above $name]
  }
  set branch ""
  if {[regexp {^clock_tap_\S+_registers_out$} $name]} {
    set branch $name
  } else {
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set inst [$driver instance]
      foreach input [get_pins -of_objects $inst -filter "direction == input"] {
        set pin_name [get_property $input lib_pin_name]
        if {[string match ICG* [get_property $inst ref_name]]} {
          if {$pin_name eq "CLK"} {
            set branch [get_full_name $inst]
            dict set gate_clock_pins $branch $input
          }
        } elseif {$pin_name eq "A"} {
          set branch [branch_of [get_nets -of_objects $input]]
        }
      }
    }
  }
  dict set branch_above $name $branch
  return $branch
}

proc register_latencies {} {
  global net_objects
  set found {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    dict set net_objects [get_full_name $net] $net
    dict lappend found [branch_of $net] [get_full_name $net] [get_property $pin arrival_max_rise]
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Branches that run early take buffers in series at their root, a round at a time, until each
# lies within CTS_TRIM_PS of the latest: ahead of a gate's clock pin, or behind a register tap.
estimate_parasitics -placement
set branch_above {}
set gate_clock_pins {}
set trim_buffer [lindex [get_lib_cells */$::env(CTS_TRIM_BUFFER)] 0]
unset_dont_use $trim_buffer
set trim_step $::env(CTS_TRIM_PS)
for {set round 1} {$round <= $::env(CTS_TRIM_ROUNDS)} {incr round} {
  set branches {}
  dict for {branch entries} [register_latencies] {
    if {$branch ne ""} {
      set values [lmap {net value} $entries { set value }]
      # at CTS_TRIM_BY latest a branch is judged by its latest register, so that a branch with a
      # wide spread is not padded past the insertion delay of the others
      if {$::env(CTS_TRIM_BY) eq "latest"} {
        dict set branches $branch [tcl::mathfunc::max {*}$values]
      } else {
        dict set branches $branch [mean $values]
      }
    }
  }
  # At CTS_TRIM_TARGET first the target stays at the first round's latest branch, since a delay
  # buffer often adds more than a step and a target taken afresh creeps up by that overshoot.
  if {$round == 1 || $::env(CTS_TRIM_TARGET) ne "first"} {
    set target [tcl::mathfunc::max {*}[dict values $branches]]
  }
  set delayed 0
  dict for {branch latency} $branches {
    if {$latency >= $target - $trim_step} {
      continue
    }
    if {[dict exists $gate_clock_pins $branch]} {
      insert_buffer -load_pins [dict get $gate_clock_pins $branch] -buffer_cell $trim_buffer -buffer_name clock_delay
    } else {
      set driver [[[ord::get_db_block] findNet $branch] getFirstOutput]
      insert_buffer -net [get_nets -of_objects [get_pins [[$driver getInst] getName]/Y]] \
        -buffer_cell $trim_buffer -buffer_name clock_delay
    }
    incr delayed
  }
  note [format "delay round %d: %d of %d branches more than %.0f ps ahead of %.1f ps" \
    $round $delayed [dict size $branches] $trim_step $target]
  if {$delayed == 0} {
    break
  }
  estimate_parasitics -placement
}

# The earliest leaves, at most CTS_LEAF_TRIM_PERCENT of them, get a buffer of their own when
# they run more than two steps ahead of the median. That buffer drives the whole leaf, so it is
# a leaf-sized one.
set leaf_buffer [lindex [get_lib_cells */$::env(CTS_LEAF_BUFFER)] 0]
unset_dont_use $leaf_buffer
set leaves {}
dict for {branch entries} [register_latencies] {
  foreach {net value} $entries {
    dict lappend leaves $net $value
  }
}
set means [lsort -real -index 1 [lmap {net values} $leaves { list $net [mean $values] }]]
set median [lindex $means [expr {[llength $means] / 2}] 1]
set allowed [expr {[llength $means] * $::env(CTS_LEAF_TRIM_PERCENT) / 100}]
set trimmed 0
foreach entry [lrange $means 0 [expr {$allowed - 1}]] {
  lassign $entry net latency
  if {$latency < $median - 2 * $trim_step} {
    insert_buffer -net [dict get $net_objects $net] -buffer_cell $leaf_buffer -buffer_name clock_trim
    incr trimmed
  }
}
note [format "%d of %d leaves trimmed, %.1f to %.1f ps against a median of %.1f" $trimmed [llength $means] \
  [lindex $means 0 1] [lindex $means end 1] $median]
set_dont_use [list $trim_buffer $leaf_buffer]
detailed_placement

# An SRAM that still runs later than the latest register takes its buffer's feed from one
# level further up the tree, a level a round, so that the SRAMs never set the insertion delay.
estimate_parasitics -placement
set latest 0
dict for {branch entries} [register_latencies] {
  foreach {net value} $entries {
    set latest [expr {max($latest, $value)}]
  }
}
for {set round 1} {$round <= 3} {incr round} {
  set moved 0
  for {set index 0} {$index < $count} {incr index} {
    set buffer [$block findInst clock_macro_$index]
    set arrival 0
    foreach pin [get_pins -of_objects [get_nets [[[$buffer findITerm Y] getNet] getName]] -filter "direction == input"] {
      set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
    }
    if {$arrival <= $latest} {
      continue
    }
    set driver [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]] || [regexp {^clock_(trunk|split)} [$driver getName]]} {
      continue
    }
    set above [[$driver findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $above
    note [format "clock_macro_%d at %.1f ps against %.1f, moved up to %s" $index $arrival $latest [$above getName]]
    incr moved
  }
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}

# The stage's first session ends with the tree built. Timing against the tree, the chain reorder
# and repair run in a second session on the written database (cts_repair.tcl): in this session,
# once clock gates had been copied, repair_design stopped with ORD-2018 (a pin that is neither an
# instance pin nor a port), while a session that read the same database afresh ran it cleanly.
close $report
write_db $::env(OUTPUT)
