if {$trial} {
  return
}

# The placement's hand-off is kept beside the reordered one, so that a run with the reorder
# off puts it back: the hand-off must always describe this stage's database.
set handoff $build/scan_chains.txt
set placed_handoff $build/scan_chains_placed.txt
set channel [open $handoff]
set first_line [gets $channel]
close $channel
if {$first_line eq "# chain position instance cell branch"} {
  file copy -force $handoff $placed_handoff
} elseif {![file exists $placed_handoff]} {
  utl::error FLW 40 "$handoff was not written by the stitcher, and $placed_handoff is missing"
}
source $::env(FLOW_SCRIPTS)/lockup.tcl
if {!$::env(SCAN_REORDER)} {
  file copy -force $placed_handoff $handoff
  puts "scan: chains kept in placement order"
  return
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 41 "port $name is missing"
  }
  return [$bterm getNet]
}

# scan flops by leaf, and the tree above the leaves
set flops {}
set leaf_flops {}
set parent_of {}
set children {}
set below {}
set point {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops $inst
  dict set point $inst [scan_center $inst]
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  dict lappend leaf_flops $name $inst
  while {1} {
    dict lappend below $name $inst
    if {![dict exists $parent_of $name]} {
      set above [clock_parent $net]
      set above_name [expr {$above eq "" ? "" : [$above getName]}]
      dict set parent_of $name $above_name
      dict lappend children $above_name $name
    }
    set name [dict get $parent_of $name]
    if {$name eq ""} {
      break
    }
    set net [$block findNet $name]
  }
}
set total [llength $flops]

# trunk tap of each leaf: the clock_tap buffer that its clock passes through
set tap_of {}
dict for {leaf members} $leaf_flops {
  set name $leaf
  set tap ""
  while {$name ne ""} {
    set driver [[$block findNet $name] getFirstOutput]
    if {$driver ne "NULL" && [string match clock_tap_* [[$driver getInst] getName]]} {
      set tap [[$driver getInst] getName]
      break
    }
    set name [dict get $parent_of $name]
  }
  if {$tap eq ""} {
    utl::error FLW 45 "the clock of [[lindex $members 0] getName] on $leaf reaches no trunk tap"
  }
  dict set tap_of $leaf $tap
}

proc tap_of_flop {inst} {
  global tap_of
  dict get $tap_of [[[$inst findITerm CLK] getNet] getName]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest {from insts} {
  global point
  set best ""
  set best_distance 0
  foreach inst $insts {
    set d [distance $from [dict get $point $inst]]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  list $best $best_distance
}

# Path through one leaf from the cursor: nearest neighbour, then 2-opt with the start fixed
# and the end free.
proc leaf_path {start members} {
  global point
  set path [list [list "" $start]]
  set here $start
  while {[llength $members]} {
    set inst [lindex [nearest $here $members] 0]
    set members [lsearch -all -inline -not -exact $members $inst]
    set here [dict get $point $inst]
    lappend path [list $inst $here]
  }
  set count [llength $path]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $count - 1} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set before_i [lindex $path [expr {$i - 1}] 1]
        set old [distance $before_i [lindex $path $i 1]]
        set new [distance $before_i [lindex $path $j 1]]
        if {$j < $count - 1} {
          set after_j [lindex $path [expr {$j + 1}] 1]
          set old [expr {$old + [distance [lindex $path $j 1] $after_j]}]
          set new [expr {$new + [distance [lindex $path $i 1] $after_j]}]
        }
        if {$new < $old} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set improved 1
        }
      }
    }
  }
  lmap step [lrange $path 1 end] { lindex $step 0 }
}

# Depth-first walk of the tree, so that the flops of one leaf follow each other and the leaves
# of one buffer follow each other. At each net the subtree or leaf with the flop nearest to the
# end of the chain so far goes next.
set order {}
set cursor [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]]
proc walk {name} {
  global order cursor children leaf_flops below point
  set items {}
  if {[dict exists $leaf_flops $name]} {
    lappend items [list leaf $name]
  }
  if {[dict exists $children $name]} {
    foreach child [dict get $children $name] {
      lappend items [list tree $child]
    }
  }
  while {[llength $items]} {
    set best 0
    set best_distance -1
    for {set i 0} {$i < [llength $items]} {incr i} {
      lassign [lindex $items $i] kind item
      set d [lindex [nearest $cursor [dict get [expr {$kind eq "leaf" ? $leaf_flops : $below}] $item]] 1]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $i
        set best_distance $d
      }
    }
    lassign [lindex $items $best] kind item
    set items [lreplace $items $best $best]
    if {$kind eq "tree"} {
      walk $item
    } else {
      set path [leaf_path $cursor [dict get $leaf_flops $item]]
      lappend order {*}$path
      set cursor [dict get $point [lindex $path end]]
    }
  }
}
walk ""
if {[llength $order] != $total} {
  utl::error FLW 44 "the walk of the clock tree reached [llength $order] of $total scan flops"
}

# The walk takes each tap's tree whole, so the order changes tap once less than there are taps.
set tap_changes 0
for {set i 1} {$i < $total} {incr i} {
  if {[tap_of_flop [lindex $order $i]] ne [tap_of_flop [lindex $order [expr {$i - 1}]]]} {
    incr tap_changes
  }
}
set used_taps [lsort -unique [dict values $tap_of]]
if {$tap_changes != [llength $used_taps] - 1} {
  utl::error FLW 46 "the walk changes trunk tap $tap_changes times for [llength $used_taps] taps"
}

# chains of equal length, to within one flop, none ending on a synchronizer stage
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0 || $total < $chain_count} {
  utl::error FLW 42 "$total scan flops for $chain_count chains"
}
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
  set last [expr {$length - 1}]
  while {$last > 0 && [string match $::env(SCAN_NO_CHAIN_END) [[lindex $members $last] getName]]} {
    incr last -1
  }
  if {$last < $length - 1} {
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  }
  lappend chains $members
}

# old chains apart: scan inputs, output gates and lockup latches
set old_buffers {}
proc release {iterm} {
  global old_buffers
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    lappend old_buffers [[$driver getInst] getName]
  }
  $iterm disconnect
}
foreach inst $flops {
  release [$inst findITerm SI]
}
set gates {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set gate [$block findInst scan_out_gate_$chain]
  if {$gate eq "NULL"} {
    utl::error FLW 43 "scan_out_gate_$chain is missing"
  }
  release [$gate findITerm A]
  lappend gates $gate
}
set old_lockups [lmap inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} continue
  set inst
}]
foreach inst $old_lockups {
  set net [[$inst findITerm Q] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Repair buffers that served only the old chains drive nothing now, and go.
set removed_buffers 0
while {[llength $old_buffers]} {
  set old_buffers [lassign $old_buffers name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  incr removed_buffers
  if {$input ne "NULL" && [$input getFirstOutput] ne "NULL"} {
    set driver [[$input getFirstOutput] getInst]
    if {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      lappend old_buffers [$driver getName]
    }
  }
}

# stitch: SI takes the previous QN
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [scan_port_net "scan_in\[$chain\]"]
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
      [$inst findITerm QN] connect $previous
    }
  }
  [[lindex $gates $chain] findITerm A] connect $previous
}

# A link between two clock-tree branches gets a lockup latch, and so does a link between two
# leaves whose hold slack at the fast corner comes short of the repair margin, instead of a
# string of hold buffers. Each ECO round decides the branch rule again on its own tree.
estimate_parasitics -placement
set lockup_slack $::env(HOLD_MARGIN_PS)
set links {}
set lockup_links {}
set crossings 0
set hold_lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  for {set position 1} {$position < [llength $members]} {incr position} {
    set launch [lindex $members [expr {$position - 1}]]
    set capture [lindex $members $position]
    if {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet]} {
      continue
    }
    set slack [get_property [get_pins [$capture getName]/SI] slack_min]
    lappend links $slack
    set crossing [expr {[flop_branch $launch] ne [flop_branch $capture]}]
    incr crossings $crossing
    if {$slack < $lockup_slack} {
      incr hold_lockups
    }
    if {$crossing || $slack < $lockup_slack} {
      dict set lockup_links "$chain $position" $slack
    }
  }
}

# lockup latches, each beside and clocked with the flop before it, and the new hand-off
set leaf_number {}
foreach inst $order {
  set name [[[$inst findITerm CLK] getNet] getName]
  if {![dict exists $leaf_number $name]} {
    dict set leaf_number $name [dict size $leaf_number]
  }
}
set definition [open $handoff w]
puts $definition "# chain position instance cell leaf"
puts $definition "# SI of each element takes QN of the one before, so the shifted data invert at every flop."
puts $definition "# Chain n runs from scan_in\[n\] to scan_out\[n\], which an AND2x2 drives from the last QN and scan_mode."
puts $definition "# Written by scan_reorder.tcl after the clock tree: leaf numbers the clock net of each flop."
puts $definition "# A lockup row is a DLLx1 latch, transparent while CLK is low, clocked with the flop before it."
set summary {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set row 0
  set chain_lockups 0
  for {set position 0} {$position < [llength $members]} {incr position} {
    set inst [lindex $members $position]
    if {[dict exists $lockup_links "$chain $position"]} {
      set launch [lindex $members [expr {$position - 1}]]
      set name scan_lockup_${chain}_$chain_lockups
      set master_name [add_lockup $launch $inst $name]
      puts $definition "$chain $row $name $master_name lockup"
      incr chain_lockups
      incr row
    }
    set leaf [dict get $leaf_number [[[$inst findITerm CLK] getNet] getName]]
    puts $definition "$chain $row [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $leaf"
    incr row
  }
  lappend summary [list $chain [llength $members] $chain_lockups]
}
close $definition

# The chain ends run to the ports, and some links between leaves are long: both are buffered
# here, so that timing repair does not see their slew on the flops' functional loads.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

set report_file [open $build/reports/scan_reorder.txt w]
puts $report_file "scan flops $total on [dict size $leaf_flops] leaves in $chain_count chains"
puts $report_file "trunk taps of the scan flops: [join $used_taps {, }]"
puts $report_file "links between leaves [llength $links], $crossings between branches, $hold_lockups with hold slack under $lockup_slack ps"
puts $report_file "lockup latches [dict size $lockup_links], on links that cross between branches or come short of the hold margin"
puts $report_file "lockup latches of placement removed [llength $old_lockups], repair buffers removed $removed_buffers"
puts $report_file "hold slack of links between leaves at the fast corner, before latches, in 5 ps bins:"
set bins {}
foreach slack $links {
  dict incr bins [expr {5 * int(floor($slack / 5.0))}]
}
foreach bin [lsort -integer [dict keys $bins]] {
  puts $report_file [format "  %4d to %4d ps  %5d" $bin [expr {$bin + 5}] [dict get $bins $bin]]
}
puts $report_file "chain  flops  lockups"
foreach line $summary {
  puts $report_file [format "%5d  %5d  %7d" {*}$line]
}
close $report_file
puts "scan: $total flops on [dict size $leaf_flops] leaves under [llength $used_taps] taps reordered into $chain_count chains,\
  [llength $links] links between leaves, $crossings between branches, $hold_lockups under the hold margin,\
  [dict size $lockup_links] lockup latches"
