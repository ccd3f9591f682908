set top $::env(DESIGN_TOP)
set step $::env(VIEW_STEP)
set generator "made by make views (flow/views.mk, flow/scripts/views.tcl) from the signed-off layout"

proc prepend {file line} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set channel [open $file w]
  puts -nonewline $channel "$line\n$text"
  close $channel
}

# worst slack at every port, one line a port: setup rise and fall, then hold rise and fall
proc write_port_slacks {file side} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach object [get_ports *] {
    if {[get_property $object direction] in {input output}} {
      lappend ports [list [get_full_name $object] $object]
    }
  }

  set channel [open $file w]
  puts $channel "# $side $::env(VIEW_CORNER)"
  foreach entry [lsort -dictionary -index 0 $ports] {
    lassign $entry port object

    # A clock port's slack is that of the worst path that its tree launches inside the block,
    # which the model does not hold, so a clock port is only named.
    if {$port in $clock_ports} {
      puts $channel "$port [get_property $object direction] clock"
      continue
    }

    # a port of the netlist that meets no cell is untimed, where the timer gives it a slack against zero
    set connected 1
    if {$side eq "netlist"} {
      set net [[[ord::get_db_block] findBTerm $port] getNet]
      set connected [expr {$net ne "NULL" && [llength [$net getITerms]] > 0}]
    }
    set slacks {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      set slack [get_property $object $property]
      if {!$connected || $slack > 1e30} {
        set slack INF
      } elseif {$slack < -1e30} {
        set slack -INF
      } else {
        set slack [format %.2f $slack]
      }
      lappend slacks $slack
    }
    puts $channel "$port [get_property $object direction] [join $slacks]"
  }
  close $channel
}

# the model alone in sta, timed at the ports of a wrapper
if {$step eq "ports"} {
  read_liberty $::env(LIBERTY)
  read_verilog $::env(WRAPPER)
  link_design ${top}_wrapper
  read_sdc $::env(SDC)
  write_port_slacks $::env(PORTS) model
  exit
}

source $::env(FLOW_SCRIPTS)/common.tcl
set ::clock_tree_built 1

# abstract and netlists
if {$step eq "abstract"} {
  read_db $::env(INPUT)
  set lef $::env(PACKAGE)/$top.lef
  write_abstract_lef -bloat_occupied_layers $lef
  prepend $lef "# $generator"

  # the plain netlist leaves out the cells without a function, the supply netlist keeps every cell for LVS
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master] && $master ni $physical} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $::env(PACKAGE)/$top.v
  write_verilog -include_pwr_gnd $::env(PACKAGE)/${top}_pg.v
  exit
}

# The views are written and checked under one SDC of clocks, modes and port budgets only, so that
# the model's own session can read it too. Drivers, loads, derates and exceptions are the parent's:
# write_timing_model would count a driver or a load into the arcs, and an exception that ignores
# clock latency can't hold on a model whose arcs include that latency.
if {$step eq "sdc"} {
  set ::timing_model 1
  read_db $::env(INPUT)
  read_sdc $::env(MODE_SDC)
  set written $::env(OUTPUT).full
  write_sdc -no_timestamp $written
  set channel [open $written]
  set text [string map {"\\\n" " "} [read $channel]]
  close $channel

  set kept {}
  foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string match "#*" $line] || [string match "current_design *" $line]} {
      continue
    }
    set command [lindex [split $line] 0]
    set line [regsub {\s-reference_pin \[get_pins \{[^\}]*\}\]} $line ""]
    switch -- $command {
      create_clock - set_clock_uncertainty - set_propagated_clock - set_case_analysis - set_input_delay -
      set_output_delay {
        if {[regexp {get_(cells|pins|nets|lib_cells)} $line]} {
          puts "views: the view SDC can't hold a line on inner objects: $line"
          exit 1
        }
        lappend kept $line
      }
      set_load - set_timing_derate - set_false_path - set_max_delay - set_min_delay - set_multicycle_path {
      }
      default {
        puts "views: no rule for this line of the mode SDC: $line"
        exit 1
      }
    }
  }
  set channel [open $::env(OUTPUT) w]
  puts $channel "# $generator, from $::env(MODE_SDC)"
  puts $channel [join $kept \n]
  close $channel
  file delete $written

  # a wrapper with the block's ports, so that the model can be timed at them
  set buses {}
  set directions {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set bit ""
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    dict set directions $name [string tolower [$bterm getIoType]]
    if {$bit ne ""} {
      dict lappend buses $name $bit
    }
  }
  set names [lsort -dictionary [dict keys $directions]]
  set channel [open $::env(WRAPPER) w]
  puts $channel "module ${top}_wrapper ([join $names {, }]);"
  foreach name $names {
    set range ""
    if {[dict exists $buses $name]} {
      set bits [lsort -integer [dict get $buses $name]]
      set range " \[[lindex $bits end]:[lindex $bits 0]\]"
    }
    puts $channel "  [dict get $directions $name]$range $name;"
  }
  puts $channel "  $top block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $channel "endmodule"
  close $channel
  exit
}

# the ports timed on the netlist, then the Liberty model of the same corner under the same SDC
if {$step eq "model"} {
  read_db $::env(INPUT)
  read_spef $::env(SPEF)
  read_sdc $::env(SDC)
  write_port_slacks $::env(PORTS) netlist

  set corner [lindex $corners 0]
  set written $::env(OUTPUT).raw
  write_timing_model -library_name ${top}_$corner -cell_name $top $written

  # The model's area is the sum of the cells' areas, written without its semicolon.
  # The parent wants the block's footprint.
  set die [[ord::get_db_block] getDieArea]
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  set area [format %.3f [expr {double([$die dx]) * [$die dy] / $microns / $microns}]]
  set channel [open $written]
  set text [read $channel]
  close $channel
  if {[regsub -line {^(\s*area\s*:\s*)[0-9.eE+-]+\s*;?\s*$} $text "\\1$area;" text] != 1} {
    puts "views: no area line in $written"
    exit 1
  }
  set channel [open $::env(OUTPUT) w]
  puts $channel "/* $generator */"
  puts -nonewline $channel $text
  close $channel
  file delete $written
  exit
}

puts "views: unknown step $step"
exit 1
