set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set chain_count $::env(SCAN_CHAINS)

# Clock branches. The trunk runs east along the datapath band from the southwest
# corner, and each tap below feeds one branch (fractions of the core width). A flop
# belongs to the tap nearest to it; the taps share one line, so the branches are
# vertical slices of the core that meet halfway between neighbouring taps. A chain
# that passes from one branch to another gets a lockup latch there.
set trunk_taps {0.1 0.3 0.5 0.7 0.9}
set tap_x {}
foreach fraction $trunk_taps {
  lappend tap_x [expr {[$core xMin] + $fraction * [$core dx]}]
}
proc branch_of {x} {
  global tap_x
  set best 0
  for {set i 1} {$i < [llength $tap_x]} {incr i} {
    if {abs($x - [lindex $tap_x $i]) < abs($x - [lindex $tap_x $best])} {
      set best $i
    }
  }
  return $best
}

# placement order: branch by branch from west to east, each slice walked in strips
# of a few rows, the strips serpentine and the slices alternately up and down
set strip [expr {round(4.32 * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set branch [branch_of $x]
  set row [expr {($y - [$core yMin]) / $strip}]
  if {$branch % 2} {
    set row [expr {1000000 - $row}]
  }
  set along [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $branch $row $along $inst]
}
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
if {$total < $chain_count} {
  utl::error FLW 30 "$total scan flops for $chain_count chains"
}

# chains of equal length, to within one flop
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # a synchronizer stage never ends a chain
  set last [expr {$length - 1}]
  while {$last > 0 && [string match $::env(SCAN_NO_CHAIN_END) [[lindex $members $last 3] getName]]} {
    incr last -1
  }
  if {$last < $length - 1} {
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  }
  lappend chains $members
}

# stitch: SI takes the previous QN (SDFH has no Q, so the data invert at every stage)
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 31 "port $name is missing"
  }
  return [$bterm getNet]
}
set scan_mode_net [port_net scan_mode]
set definition [open $build/scan_chains.txt w]
puts $definition "# chain position instance cell branch"
puts $definition "# SI of each element takes QN of the one before, so the shifted data invert at every flop."
puts $definition "# Chain n runs from scan_in\[n\] to scan_out\[n\], which an AND2x2 drives from the last QN and scan_mode."
puts $definition "# A lockup row is a DLLx1 latch, transparent while CLK is low, between two branches."
set summary {}
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [port_net "scan_in\[$chain\]"]
  set scan_out [port_net "scan_out\[$chain\]"]
  set previous_net $scan_in
  set previous_branch -1
  set previous {}
  set chain_lockups 0
  set position 0
  foreach member [lindex $chains $chain] {
    lassign $member branch row along inst
    if {$previous ne {} && $branch != $previous_branch} {
      set vt_tag [lindex [split [[$previous getMaster] getName] _] end]
      set name scan_lockup_${chain}_$chain_lockups
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$vt_tag] $name]
      set latch_net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      puts $definition "$chain $position $name DLLx1_ASAP7_75t_$vt_tag lockup"
      set previous_net $latch_net
      incr chain_lockups
      incr position
    }
    [$inst findITerm SI] connect $previous_net
    puts $definition "$chain $position [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $branch"
    set previous_net [[$inst findITerm QN] getNet]
    set previous_branch $branch
    set previous $inst
    incr position
  }

  # The scan output, freed of its tie at scan insertion, is gated by scan_mode, so that it stays
  # low in operation as the RTL ties it, rather than showing a register that has no reset. The
  # gate stands at its port, next to scan_mode's, so that the port-to-port path stays short.
  if {[llength [$scan_out getITerms]] > 0} {
    utl::error FLW 32 "scan_out\[$chain\] is already driven"
  }
  set vt_tag [lindex [split [[$previous getMaster] getName] _] end]
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_$vt_tag] scan_out_gate_$chain]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_mode_net
  [$gate findITerm Y] connect $scan_out
  set port_box [lindex [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBoxes] 0]
  $gate setLocation [$port_box xMin] [$core yMin]
  $gate setPlacementStatus PLACED

  set length [llength [lindex $chains $chain]]
  lappend summary [list $chain $length $chain_lockups]
  incr lockups $chain_lockups
}
close $definition

# The scan enable reaches every scan flop. It is built here as a placed tree (a leaf
# buffer for each small cluster of flops, then coarser levels) because repair_design
# strings such a net into a long chain of slew repeaters.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set enable_net [port_net scan_en]
set enable_vt [lindex [split [[[lindex $flops 0 3] getMaster] getName] _] end]
set sinks {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set level 0
foreach {grid fanout master} {10 24 BUFx4f 40 12 BUFx8 120 8 BUFx12f} {
  set bins {}
  foreach iterm $sinks {
    lassign [center [$iterm getInst]] x y
    dict lappend bins "[expr {$x / round($grid * $dbu)}] [expr {$y / round($grid * $dbu)}]" [list $x $y $iterm]
  }
  set sinks {}
  set count 0
  dict for {bin members} $bins {
    set members [lsort -integer -index 0 $members]
    for {set first 0} {$first < [llength $members]} {incr first $fanout} {
      set group [lrange $members $first [expr {$first + $fanout - 1}]]
      set name scan_enable_${level}_$count
      set buffer [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_$enable_vt] ${name}_buffer]
      set net [odb::dbNet_create $block $name]
      set x 0
      set y 0
      foreach member $group {
        lassign $member member_x member_y iterm
        $iterm disconnect
        $iterm connect $net
        incr x $member_x
        incr y $member_y
      }
      [$buffer findITerm A] connect $enable_net
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend sinks [$buffer findITerm A]
      incr count
    }
  }
  puts "scan: scan enable level $level, $count $master buffers"
  incr level
}
global_connect

set report [open $build/reports/scan_chain_lengths.txt w]
puts $report "chain  flops  lockups"
foreach line $summary {
  puts $report [format "%5d  %5d  %7d" {*}$line]
}
puts $report "total  [format %5d $total]  [format %7d $lockups]"
close $report
puts "scan: $total flops in $chain_count chains, $lockups lockup latches"
