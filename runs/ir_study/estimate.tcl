# Static drop estimate for power-grid studies, not a sign-off check. It rebuilds the grid of
# a placed or routed database as one of the study's variants, loads each instance's power from a sign-off
# power table (power/instances.tsv) plus the macro figures of the requirements, feeds the
# net at the bump pads, and writes the solver's voltage file.
#
# ESTIMATE_DB       database to read
# ESTIMATE_GRID     variant of grids.tcl to rebuild the grid as, or "none" to keep the database's grid
# ESTIMATE_POWER    power/instances.tsv of a sign-off run
# ESTIMATE_NET      VDD or VSS
# ESTIMATE_FEED     "pad" for the strap parts under each pad, "point" for one square a strap
# ESTIMATE_OUT      stem of the voltage file
# ESTIMATE_SHIFT    optional: move every macro east by this many um, removing the cells under it
# ESTIMATE_SCALE    optional: dictionary of layer resistance factors, for finding where the drop lies

read_db $::env(ESTIMATE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set macro_masters {fakeram_256x128 fakeregfile_64x64}

# macro shift
if {[info exists ::env(ESTIMATE_SHIFT)]} {
  set dx [expr {round($::env(ESTIMATE_SHIFT) * $units)}]
  set halo [expr {round(1.08 * $units)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + $dx}] $y
      $inst setPlacementStatus FIRM
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $boxes {
      lassign $macro x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        break
      }
    }
  }
}

# grid
if {$::env(ESTIMATE_GRID) ne "none"} {
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  set ::env(MACRO_HALO) 1.08
  set_voltage_domain -name CORE -power VDD -ground VSS
  set ::env(GRID) $::env(ESTIMATE_GRID)
  source [file join [file dirname [info script]] grids.tcl]
  pdngen
  global_connect
}

# Sheet and cut resistances of the kit, which the platform leaves at zero above M7.
set factors {}
if {[info exists ::env(ESTIMATE_SCALE)]} {
  set factors $::env(ESTIMATE_SCALE)
}
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
                      V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3} {
  if {[dict exists $factors $layer]} {
    set ohms [expr {$ohms * [dict get $factors $layer]}]
  }
  [$tech findLayer $layer] setResistance $ohms
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0.7
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# Instance power. No Liberty is read, since the solver would then compute power of its own.
set table [open $::env(ESTIMATE_POWER)]
gets $table
set watts {}
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  if {$cell eq "fakeram_256x128"} {
    set total [expr {$total + 0.005}]
  } elseif {$cell eq "fakeregfile_64x64"} {
    set total [expr {$total + 0.002}]
  }
  dict set watts $name $total
}
close $table
set sum 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    set sum [expr {$sum + [dict get $watts $name]}]
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
  }
}
puts [format "power %.1f mW" [expr {$sum * 1000}]]

# The solver feeds a net over its pins, so the block pins become wires and the pads become pins.
set net_name $::env(ESTIMATE_NET)
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set straps {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# bump pads, 16 um on a 50 um grid
set die [$block getDieArea]
set pad [expr {16 * $units}]
set pitch [expr {50 * $units}]
set first [expr {($net_name eq "VDD" ? 25 : 50) * $units}]
set feeds {}
for {set x $first} {$x + $pad / 2 <= [$die xMax]} {incr x $pitch} {
  for {set y $first} {$y + $pad / 2 <= [$die yMax]} {incr y $pitch} {
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      set x0 [expr {max($sx0, $x - $pad / 2)}]
      set x1 [expr {min($sx1, $x + $pad / 2)}]
      set y0 [expr {max($sy0, $y - $pad / 2)}]
      set y1 [expr {min($sy1, $y + $pad / 2)}]
      if {$x1 <= $x0 || $y1 <= $y0} {
        continue
      }
      if {$::env(ESTIMATE_FEED) eq "point"} {
        set cx [expr {($x0 + $x1) / 2}]
        set cy [expr {($y0 + $y1) / 2}]
        set half [expr {($sx1 - $sx0) / 2}]
        lappend feeds [list [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]]
      } else {
        lappend feeds [list $x0 $y0 $x1 $y1]
      }
    }
  }
}
puts "$net_name: [llength $feeds] feed boxes"
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net estimate_feed]
}
set pin [odb::dbBPin_create $port]
foreach feed $feeds {
  odb::dbBox_create $pin [$tech findLayer M9] {*}$feed
}
$pin setPlacementStatus FIRM
analyze_power_grid -net $net_name -voltage_file $::env(ESTIMATE_OUT).voltage.csv
