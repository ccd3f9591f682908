# the net above a clock net, through a buffer, an inverter or a clock gate
proc clock_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [[$inst findITerm CLK] getNet]
  }
  if {[regexp {^(BUF|INV|CKINV)} $master]} {
    return [[$inst findITerm A] getNet]
  }
  return ""
}

# Clock-tree branch of a clock net: the highest net above it at the last level of a trunk tap's
# balanced tree, which the tree builder names clknet_<level>_<index>__leaf_ after the tap's net.
proc clock_branch {net} {
  set branch ""
  set start [$net getName]
  while {$net ne ""} {
    if {[regexp {^clknet_\d+_\d+__leaf_clock_tap_\S+_out$} [$net getName]]} {
      set branch [$net getName]
    }
    set net [clock_parent $net]
  }
  if {$branch eq ""} {
    utl::error FLW 47 "clock net $start lies below no last-level net of a trunk tap's tree"
  }
  return $branch
}

proc flop_branch {inst} {
  clock_branch [[$inst findITerm CLK] getNet]
}

# A DLLx1 of the launching flop's threshold voltage, clocked with it and placed on it for the
# legalizer, between the net that feeds SI and the capturing flop.
proc add_lockup {launch capture name} {
  set block [ord::get_db_block]
  set vt_tag [lindex [split [[$launch getMaster] getName] _] end]
  set master_name DLLx1_ASAP7_75t_$vt_tag
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set latch_net [odb::dbNet_create $block ${name}_q]
  set feed [[$capture findITerm SI] getNet]
  [$capture findITerm SI] disconnect
  [$latch findITerm D] connect $feed
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm Q] connect $latch_net
  [$capture findITerm SI] connect $latch_net
  $latch setLocation {*}[$launch getLocation]
  $latch setPlacementStatus PLACED
  return $master_name
}

# Every chain link between two clock-tree branches takes a latch where it has none, and a latch
# whose flop before it moved to another leaf follows it. The hand-off is written again.
proc relatch_chains {input output} {
  set block [ord::get_db_block]
  set handoff_rows {}
  set handoff_header {}
  set channel [open $input]
  while {[gets $channel line] >= 0} {
    if {[string match "# Written by*" $line]} {
      lappend handoff_header "# Written by eco.tcl on the tree of its round: leaf numbers the clock net of each flop."
    } elseif {[string match #* $line]} {
      lappend handoff_header $line
    } elseif {[llength $line] == 5} {
      dict lappend handoff_rows [lindex $line 0] [lrange $line 2 end]
    } else {
      utl::error FLW 48 "$input: unparsed line: $line"
    }
  }
  close $channel

  set handoff_insts {}
  foreach inst [$block getInsts] {
    dict set handoff_insts [string map {\\ {}} [$inst getName]] $inst
  }
  set leaf_number {}
  set added_lockups 0
  set moved_lockups 0
  set channel [open $output w]
  puts $channel [join $handoff_header \n]
  dict for {chain rows} $handoff_rows {
    set used {}
    foreach row $rows {
      regexp {^scan_lockup_\d+_(\d+)$} [lindex $row 0] -> number
      if {[info exists number]} {
        lappend used $number
        unset number
      }
    }
    set next [expr {[llength $used] ? [tcl::mathfunc::max {*}$used] + 1 : 0}]

    set launch ""
    set latched 0
    set position 0
    foreach row $rows {
      lassign $row name master kind
      if {![dict exists $handoff_insts $name]} {
        utl::error FLW 49 "chain $chain: $name of the hand-off is not in the layout"
      }
      set inst [dict get $handoff_insts $name]
      if {$kind eq "lockup"} {
        set clock [[$launch findITerm CLK] getNet]
        if {[[$inst findITerm CLK] getNet] ne $clock} {
          [$inst findITerm CLK] disconnect
          [$inst findITerm CLK] connect $clock
          incr moved_lockups
        }
        set latched 1
      } else {
        if {$launch ne "" && !$latched && [flop_branch $launch] ne [flop_branch $inst]} {
          set latch_name scan_lockup_${chain}_$next
          incr next
          set latch_master [add_lockup $launch $inst $latch_name]
          puts $channel "$chain $position $latch_name $latch_master lockup"
          incr position
          incr added_lockups
        }
        set launch $inst
        set latched 0
        set clock_name [[[$inst findITerm CLK] getNet] getName]
        if {![dict exists $leaf_number $clock_name]} {
          dict set leaf_number $clock_name [dict size $leaf_number]
        }
        set kind [dict get $leaf_number $clock_name]
      }
      puts $channel "$chain $position $name [[$inst getMaster] getName] $kind"
      incr position
    }
  }
  close $channel
  puts "eco: $added_lockups lockup latches added on links between clock-tree branches, $moved_lockups moved to the clock of their flop"
}
