set build $::env(BUILD)
set floorplan_odb [expr {[info exists ::env(CHECK_FLOORPLAN_ODB)] ? $::env(CHECK_FLOORPLAN_ODB) : "$build/2_scan.odb"}]
set placed_odb [expr {[info exists ::env(CHECK_PLACED_ODB)] ? $::env(CHECK_PLACED_ODB) : "$build/3_place.odb"}]

# targets
set target_utilization 53.0
set utilization_tolerance 1.0
set target_aspect 2.0
set min_channel 10.0
set min_halo 1.0
set hold_buffers_per_input 5
set clock_corner_span 5.0
set test_port_span 40.0
set chain_target 16
set top_signal_layer M7
set stack_depth 2

# Open items: a failing item with a row "floorplan.ITEM reason" in signoff/pending stands open, with its figure
# printed; a listed item that passes, or a row that names no item, fails.
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "signoff/pending"}]
set pending {}
if {[file exists $pending_file]} {
  set fh [open $pending_file]
  foreach line [split [read $fh] "\n"] {
    if {[regexp {^floorplan\.(\S+)\s+(\S.*)$} $line -> pending_item reason]} {
      dict set pending $pending_item $reason
    }
  }
  close $fh
}

set failures 0
set open_items 0
set judged {}
proc verdict {ok item detail} {
  global failures open_items pending judged
  lappend judged $item
  if {$ok && [dict exists $pending $item]} {
    puts "FAIL  $item: $detail; it passes, but signoff/pending still lists it"
    incr failures
  } elseif {$ok} {
    puts "PASS  $item: $detail"
  } elseif {[dict exists $pending $item]} {
    puts "OPEN  $item: $detail; pending: [dict get $pending $item]"
    incr open_items
  } else {
    puts "FAIL  $item: $detail"
    incr failures
  }
}

proc um {value} {
  expr {double($value) / 1000.0}
}

proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# utilization of the scan-inserted floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set block [[$floorplan_db getChip] getBlock]
set cell_area 0.0
set macro_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[$master isBlock]} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![string match *clk [$mterm getName]]} {
        incr macro_inputs
      }
    }
  }
}
set hold_area [expr {$macro_inputs * $hold_buffers_per_input * [master_area [$floorplan_db findMaster $::env(HOLD_BUFFER)]]}]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $hold_area) / $core_area}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
  [format "%.2f%% at the floorplan (cells, taps, macros and %d hold buffers a macro input)" $utilization $hold_buffers_per_input]
verdict [expr {abs(100.0 * $::env(CORE_UTILIZATION) - $target_utilization) < 0.01}] utilization_setting \
  "CORE_UTILIZATION = $::env(CORE_UTILIZATION)"

# the placed design
read_db $placed_odb
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set die_w [um [$die dx]]
set die_h [um [$die dy]]

set aspect [expr {$die_w / $die_h}]
verdict [expr {abs($aspect - $target_aspect) < 0.002}] die [format "%.3f x %.3f um, %.4f:1" $die_w $die_h $aspect]

# macro row along the north edge, in data-flow order from west to east
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $inst]
  }
}
set macros [lsort -real -index 1 $macros]
set macros [lsort -real -index 0 $macros]
set patterns $::env(MACRO_ORDER)
set ranks {}
set order_ok 1
set previous_rank -1
foreach macro $macros {
  set name [[lindex $macro 4] getName]
  set rank -1
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      set rank [lsearch -exact $patterns $pattern]
      break
    }
  }
  if {$rank < $previous_rank || $rank < 0} {
    set order_ok 0
  }
  set previous_rank $rank
  lappend ranks $rank
}
verdict $order_ok macro_order "ranks west to east by MACRO_ORDER: $ranks"

set columns {}
foreach macro $macros {
  dict lappend columns [lindex $macro 0] $macro
}
set row_bottom $core_uy
set row_top 0
set stack_ok 1
set stack_counts {}
dict for {x column} $columns {
  set row_bottom [expr {min($row_bottom, [lindex $column 0 1])}]
  set row_top [expr {max($row_top, [lindex $column end 3])}]
  set master [[[lindex $column 0 4] getMaster] getName]
  if {$master eq "fakeregfile_64x64"} {
    lappend stack_counts [llength $column]
  } elseif {[llength $column] != 1} {
    set stack_ok 0
  }
}
foreach count [lrange $stack_counts 0 end-1] {
  if {$count != $stack_depth} {
    set stack_ok 0
  }
}
verdict $stack_ok macro_stacks "64x64 stacks of $stack_counts, 256x128 one a column"
verdict [expr {$core_uy - $row_top < 2.5 && $row_top - $row_bottom < 85.0}] macro_row \
  [format "from %.3f to %.3f um, core top at %.3f um" $row_bottom $row_top $core_uy]

# orientation: the pin edge, west in R0 and east in MY, faces a channel
set orient_ok 1
set channel_ok 1
set narrowest 1e9
foreach macro $macros {
  lassign $macro lx ly ux uy inst
  set orient [$inst getOrient]
  set mirrored 0
  foreach pattern $::env(MACRO_MIRRORED) {
    if {[string match $pattern [$inst getName]]} {
      set mirrored 1
    }
  }
  if {$orient ne [expr {$mirrored ? "MY" : "R0"}]} {
    set orient_ok 0
    puts "  [$inst getName] is $orient"
  }
  if {$orient eq "MY"} {
    set free [expr {$core_ux - $ux}]
    foreach other $macros {
      lassign $other olx oly oux ouy
      if {$olx >= $ux && $oly < $uy && $ly < $ouy} {
        set free [expr {min($free, $olx - $ux)}]
      }
    }
  } else {
    set free [expr {$lx - $core_lx}]
    foreach other $macros {
      lassign $other olx oly oux ouy
      if {$oux <= $lx && $oly < $uy && $ly < $ouy} {
        set free [expr {min($free, $lx - $oux)}]
      }
    }
  }
  set narrowest [expr {min($narrowest, $free)}]
  if {$free < $min_channel} {
    set channel_ok 0
    puts [format "  [$inst getName] faces %.3f um" $free]
  }
}
verdict $orient_ok macro_orientation "R0, or MY where MACRO_MIRRORED names the macro"
verdict $channel_ok macro_channels [format "narrowest channel at a pin edge %.3f um" $narrowest]

# keep-outs: halos free of cells, and a soft blockage in every channel mouth
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    lassign $macro lx ly ux uy
    if {[um [$box xMin]] < $ux + $min_halo && [um [$box xMax]] > $lx - $min_halo
        && [um [$box yMin]] < $uy + $min_halo && [um [$box yMax]] > $ly - $min_halo} {
      if {[incr intruders] <= 10} {
        puts "  [$inst getName] within $min_halo um of a macro"
      }
      break
    }
  }
}
verdict [expr {$intruders == 0}] macro_halos "$intruders cells within $min_halo um of a macro"

set mouths 0
set open_mouths 0
set channel_edges {}
dict for {x column} $columns {
  lassign [lindex $column 0] lx ly ux uy inst
  if {[$inst getOrient] eq "MY"} {
    lappend channel_edges [list $ux [expr {$ux + $min_channel}] $ly]
  } else {
    lappend channel_edges [list [expr {$lx - $min_channel}] $lx $ly]
  }
}
foreach edge [lsort -unique $channel_edges] {
  lassign $edge x1 x2 y
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [um [$box xMin]] < $x2 && [um [$box xMax]] > $x1
        && [um [$box yMin]] <= $y + 0.01 && [um [$box yMax]] > $y} {
      set covered 1
    }
  }
  incr mouths
  if {!$covered} {
    incr open_mouths
  }
}
verdict [expr {$open_mouths == 0}] channel_mouths "$open_mouths of $mouths channel mouths without a soft blockage"

# pins by edge
set pin_faults {}
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set layer [[lindex [$pin getBoxes] 0] getTechLayer]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } else {
    set edge north
  }
  if {[$layer getRoutingLevel] > $top_level} {
    lappend pin_faults "$name on [$layer getName]"
  }
  if {[string match s_axis_* $name]} {
    set expected [expr {$edge eq "west"}]
  } elseif {[string match m_axis_* $name]} {
    set expected [expr {$edge eq "east"}]
  } elseif {$name eq "core_clk"} {
    set expected [expr {$edge eq "south" && $x - $core_lx < $clock_corner_span}]
  } elseif {[string match scan_* $name] || [string match tap_* $name]} {
    set expected [expr {$edge eq "south" && $x - [um [$die xMin]] < $test_port_span}]
  } elseif {$name eq "rst_n"} {
    set expected [expr {$edge eq "south"}]
  } else {
    set expected 1
  }
  if {!$expected} {
    lappend pin_faults [format "%s on the %s edge at %.3f %.3f" $name $edge $x $y]
  }
}
foreach fault [lrange $pin_faults 0 9] {
  puts "  $fault"
}
verdict [expr {[llength $pin_faults] == 0}] pins "[llength $pin_faults] pins off their edge or above $top_signal_layer"

# routing layers
set max_layer [$block getMaxRoutingLayer]
verdict [expr {$max_layer == $top_level && $::env(MAX_ROUTING_LAYER) eq $top_signal_layer}] routing_layers \
  "signals up to routing level $max_layer, MAX_ROUTING_LAYER = $::env(MAX_ROUTING_LAYER)"

# scan chains, traced from each scan input through buffers and lockup latches
proc next_elements {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D" && [string match scan_lockup* [$inst getName]]} {
        lappend found [list lockup $inst]
      } elseif {[string match AND2* $master] && $pin eq "A" && [string match scan_out_gate_* [$inst getName]]} {
        # the scan output gate passes the chain on only with scan_mode on its other input
        set enable [[$inst findITerm B] getNet]
        if {$enable ne "NULL" && [llength [$enable getBTerms]] == 1 \
              && [[lindex [$enable getBTerms] 0] getName] eq "scan_mode"} {
          lappend nets [[$inst findITerm Y] getNet]
        } else {
          lappend found [list ungated $inst]
        }
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chain_count $::env(SCAN_CHAINS)
set lengths {}
set lockups 0
set chain_ok 1
set visited {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  if {$bterm eq "NULL"} {
    set chain_ok 0
    lappend lengths 0
    continue
  }
  set net [$bterm getNet]
  while {1} {
    set next [next_elements $net]
    if {[llength $next] != 1} {
      puts "  chain $chain forks or breaks after $length flops: $next"
      set chain_ok 0
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "ungated"} {
      puts "  chain $chain ends at [$object getName], which scan_mode does not gate"
      set chain_ok 0
      break
    }
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        puts "  chain $chain ends at $object"
        set chain_ok 0
      }
      break
    }
    if {[dict exists $visited [$object getName]]} {
      puts "  chain $chain revisits [$object getName]"
      set chain_ok 0
      break
    }
    dict set visited [$object getName] 1
    if {$kind eq "flop"} {
      incr length
      set net [[$object findITerm QN] getNet]
    } else {
      incr lockups
      set net [[$object findITerm Q] getNet]
    }
  }
  lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained [expr [join $lengths +]]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict [expr {$chain_ok && $chain_count == $chain_target && $chained == $scan_flops}] scan_chains \
  "$chain_count chains hold $chained of $scan_flops scan flops, $lockups lockup latches"
verdict [expr {$spread <= 1}] scan_balance "lengths [lsort -integer -unique $lengths], spread $spread"

foreach pending_item [dict keys $pending] {
  if {$pending_item ni $judged} {
    puts "FAIL  pending: signoff/pending lists floorplan.$pending_item, which is no item of this check"
    incr failures
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed, $open_items open"
  exit 1
}
if {$open_items > 0} {
  puts "check_floorplan: OPEN, $open_items checks failed that signoff/pending lists, the rest passed"
  exit 0
}
puts "check_floorplan: all checks passed"
