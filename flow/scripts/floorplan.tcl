source $::env(FLOW_SCRIPTS)/common.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt_tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
# timing views are not needed before scan insertion
suppress_message ORD 2011
read_verilog $build/1_synth.v
link_design $::env(DESIGN_TOP)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDefUnits]
file mkdir $build/reports
set report [open $build/reports/floorplan.txt w]

proc note {line} {
  global report
  puts "floorplan: $line"
  puts $report $line
}

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# cell area, with every flop counted as its scan twin
set cell_area 0.0
set flops 0
set macro_area 0.0
set macro_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![string match *clk [$mterm getName]]} {
        incr macro_inputs
      }
    }
    continue
  }
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt_tag]} {
    set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt_tag]
    incr flops
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set hold_buffer [$db findMaster $::env(HOLD_BUFFER)]
set hold_count [expr {$macro_inputs * $::env(HOLD_BUFFERS_PER_INPUT)}]
set hold_area [expr {$hold_count * [master_area $hold_buffer]}]
set utilization $::env(CORE_UTILIZATION)
set needed [expr {($cell_area + $hold_area + $macro_area) / $utilization}]

note [format "standard cells     %9.1f um2, %d flops counted as scan flops" $cell_area $flops]
note [format "macro hold buffers %9.1f um2, %d macro inputs x %d x %s" \
  $hold_area $macro_inputs $::env(HOLD_BUFFERS_PER_INPUT) $::env(HOLD_BUFFER)]
note [format "macros             %9.1f um2" $macro_area]
note [format "core at %.0f%%        %9.1f um2" [expr {100 * $utilization}] $needed]

# 2:1 die: (2h - 2m)(h - 2m) = core area, rounded up to whole rows
set margin $::env(CORE_MARGIN)
foreach lib [$db getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set height [expr {(6 * $margin + sqrt(4 * $margin * $margin + 8 * $needed)) / 4}]
set rows [expr {int(ceil(($height - 2 * $margin) / $row_height))}]

# The outline is fixed since RTL freeze, so a netlist a few um2 larger keeps the die.
if {$::env(CORE_ROWS) ne ""} {
  note [format "rows               %d fixed, %d from the utilization" $::env(CORE_ROWS) $rows]
  set rows $::env(CORE_ROWS)
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {2 * $die_height}]
set core_width [expr {floor(($die_width - 2 * $margin) / $site_width) * $site_width}]
note [format "die                %.3f x %.3f um, core %.3f x %.3f um (%d rows), margin %.2f um" \
  $die_width $die_height $core_width $core_height $rows $margin]
note [format "planned utilization %.2f%%" \
  [expr {100 * ($cell_area + $hold_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# macros in data-flow order from west to east
set ranked {}
set patterns $::env(MACRO_ORDER)
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set rank -1
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      set rank [lsearch -exact $patterns $pattern]
      break
    }
  }
  if {$rank < 0} {
    utl::error FLW 1 "macro $name matches no pattern in MACRO_ORDER ($patterns)"
  }
  lappend ranked [list $rank $name $inst]
}
set ranked [lsort -integer -index 0 [lsort -dictionary -index 1 $ranked]]

# columns: the short macros stack, the tallest stand alone
set tallest 0
foreach entry $ranked {
  set tallest [expr {max($tallest, [[[lindex $entry 2] getMaster] getHeight])}]
}
set columns {}
set column {}
set column_master ""
foreach entry $ranked {
  set inst [lindex $entry 2]
  set master [$inst getMaster]
  set depth [expr {[$master getHeight] < $tallest ? $::env(MACRO_STACK_DEPTH) : 1}]
  if {[llength $column] > 0 && ([$master getName] ne $column_master || [llength $column] == $depth)} {
    lappend columns $column
    set column {}
  }
  lappend column $inst
  set column_master [$master getName]
}
lappend columns $column

# Macro origins sit on a 2.16 um grid in y, which holds both the row height and the M4
# pitch, so every macro pin lies on an M4 track and the row below the macro is whole.
set y_grid 2.16
set x_grid 0.432
set track 0.048
set stack_height 0
foreach column $columns {
  set height [um [[[lindex $column 0] getMaster] getHeight]]
  set pitch [expr {ceil($height / $track - 1e-6) * $track}]
  set stack_height [expr {max($stack_height, ([llength $column] - 1) * $pitch + $height)}]
}
set row_y [expr {floor(($core_uy - $stack_height) / $y_grid + 1e-6) * $y_grid}]

# The pin edge of each macro (west in R0, east in MY) faces a channel, and two pin
# edges that face each other share a wider one. The row starts MACRO_ROW_OFFSET into the
# core, which puts the register files astride the first VSS bump column.
set row_start [expr {ceil(($core_lx + $::env(MACRO_ROW_OFFSET)) / $x_grid - 1e-6) * $x_grid}]
set x $row_start
set previous_pins_east 0
set channels {}
foreach column $columns {
  set first [lindex $column 0]
  set orient R0
  foreach pattern $::env(MACRO_MIRRORED) {
    if {[string match $pattern [$first getName]]} {
      set orient MY
    }
  }
  set pins_west [expr {$orient eq "R0"}]
  if {$previous_pins_east && $pins_west} {
    set gap $::env(MACRO_SHARED_CHANNEL)
  } elseif {$previous_pins_east || $pins_west} {
    set gap $::env(MACRO_CHANNEL)
  } elseif {$x == $row_start} {
    set gap 0
  } else {
    set gap $::env(MACRO_GAP)
  }
  set channel_start $x
  set x [expr {ceil(($x + $gap) / $x_grid - 1e-6) * $x_grid}]
  if {$previous_pins_east || $pins_west} {
    lappend channels [list $channel_start $x]
  }

  set master [$first getMaster]
  set height [um [$master getHeight]]
  set pitch [expr {ceil($height / $track - 1e-6) * $track}]
  set y $row_y
  foreach inst $column {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    note [format "macro %-48s %-18s %s at %.3f %.3f" [$inst getName] [$master getName] $orient $x $y]
    set y [expr {$y + $pitch}]
  }
  set x [expr {$x + [um [$master getWidth]]}]
  set previous_pins_east [expr {!$pins_west}]
}
if {$x > $core_ux} {
  utl::error FLW 2 [format "macro row ends at %.3f um, east of the core edge at %.3f um" $x $core_ux]
}
if {$previous_pins_east} {
  lappend channels [list $x [expr {min($core_ux, $x + $::env(MACRO_CHANNEL))}]]
}

# keep cells out of the channel mouths, where every channel net turns into the band
set mouth $::env(MACRO_MOUTH)
foreach channel $channels {
  lassign $channel start end
  create_blockage -soft -region [list $start $row_y $end [expr {$row_y + $mouth}]]
  note [format "channel %.3f to %.3f um wide %.3f um, soft blockage at its mouth" $start $end [expr {$end - $start}]]
}

# rows, taps and end caps; every row segment beside a macro ends in a tap
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# pins by interface edge
proc ports {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}
set band_top [expr {$row_y - $halo}]
set south_end 40.0
set_io_pin_constraint -region [format "left:%.3f-%.3f" $core_ly $band_top] -pin_names [ports s_axis_*]
set_io_pin_constraint -region [format "right:%.3f-%.3f" $core_ly $core_uy] -pin_names [ports m_axis_*]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$core_lx - 1.0}] [expr {$core_lx + 1.0}]] \
  -pin_names [ports core_clk]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$core_lx + 2.0}] $south_end] \
  -pin_names [concat [ports rst_n] [ports scan_*] [ports tap_*]]
# At one track apart, place_pins packed the 514 descriptor pins into 16 um of the 51 um west band, and the
# hold buffers of those inputs crowded in beside them until detailed routing no longer converged there.
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance $::env(PIN_SPACING_TRACKS) -min_distance_in_tracks
note [format "pins: s_axis west below %.3f um, m_axis east, clock, reset, scan and tap south from %.3f to %.3f um" \
  $band_top $core_lx $south_end]

# signal layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
$block setMinRoutingLayer [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

close $report
write_db $build/2_floorplan.odb
