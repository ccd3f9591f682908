# usage: LAYOUT=build/kielder_mra/6_final.odb openroad -no_init -exit scripts/clock_report.tcl

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 350}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 80}]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# one corner and one mode
proc measure {corner mode} {
  global lib_dir platform root
  suppress_message STA 1212
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
  }
  read_db $::env(LAYOUT)
  source $platform/setRC.tcl
  if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
  } else {
    set_wire_rc -clock -layers [setting CTS_LAYERS {M6 M7}]
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  cd $root
  read_sdc constraints/$mode.sdc

  set registers {}
  set macros {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    set latency [expr {($early + $late) / 2}]
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend macros $latency
    } else {
      lappend registers [list $latency [get_full_name $pin]]
    }
  }
  if {![llength $registers]} {
    error "no register is clocked by core_clk"
  }
  set registers [lsort -real -index 0 $registers]
  set first [lindex $registers 0]
  set last [lindex $registers end]
  set sum 0.0
  foreach entry $registers {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / [llength $registers]}]
  set macro_range "-"
  set latest [lindex $last 0]
  set earliest [lindex $first 0]
  if {[llength $macros]} {
    set macro_range [format "%.1f..%.1f" [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    set latest [tcl::mathfunc::max $latest {*}$macros]
    set earliest [tcl::mathfunc::min $earliest {*}$macros]
  }

  # the limits hold for the macros' clock pins too, since they hang on the register tree
  puts [format "RESULT %s %s %d %.1f %.1f %.1f %s %s %s" $corner $mode [expr {[llength $registers] + [llength $macros]}] \
    $latest $mean [expr {$latest - $earliest}] $macro_range [lindex $first 1] [lindex $last 1]]
}

if {[info exists ::env(CLOCK_REPORT_CORNER)]} {
  measure $::env(CLOCK_REPORT_CORNER) $::env(CLOCK_REPORT_MODE)
  exit 0
}

set layout [file normalize $::env(LAYOUT)]
set corners [setting CLOCK_CORNERS {SS TT FF}]
set modes [setting CLOCK_MODES {func scan_shift scan_capture mbist tap}]
set threads [setting THREADS 4]
set work [file join [file dirname $layout] clock_report]
file mkdir $work

# parasitics: the given SPEF, else extracted from routed wires, else estimated from placement
set spef [setting SPEF ""]
if {$spef eq ""} {
  read_db $layout
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    set spef $work/extracted.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
  }
}

# sessions, THREADS at a time
set jobs {}
foreach corner $corners {
  foreach mode $modes {
    lappend jobs [list $corner $mode]
  }
}
set results {}
set failed {}
while {[llength $jobs]} {
  set running {}
  foreach job [lrange $jobs 0 [expr {$threads - 1}]] {
    lassign $job corner mode
    set log $work/$corner.$mode.log
    set command [list env CLOCK_REPORT_CORNER=$corner CLOCK_REPORT_MODE=$mode LAYOUT=$layout SPEF=$spef \
      openroad -no_init -threads 1 -exit $script]
    lappend running [list $job $log [open [list | sh -c "exec $command > $log 2>&1"] r]]
  }
  set jobs [lrange $jobs $threads end]
  foreach entry $running {
    lassign $entry job log channel
    if {[catch {close $channel} message]} {
      lappend failed "$job: openroad failed, see $log"
      continue
    }
    set found [regexp -line {^RESULT (.*)$} [exec cat $log] -> fields]
    if {!$found} {
      lappend failed "$job: no result in $log"
      continue
    }
    lappend results $fields
  }
}

puts [format "%-3s %-13s %7s %10s %8s %8s %-15s" corner mode sinks insertion mean skew macros]
set over 0
foreach fields $results {
  lassign $fields corner mode sinks insertion mean skew macro_range earliest latest
  set verdict ""
  if {$insertion > $insertion_limit} {
    append verdict " insertion over $insertion_limit"
    incr over
  }
  if {$skew > $skew_limit} {
    append verdict " skew over $skew_limit"
    incr over
  }
  puts [format "%-3s %-13s %7d %10.1f %8.1f %8.1f %-15s%s" $corner $mode $sinks $insertion $mean $skew $macro_range $verdict]
  puts "    earliest $earliest, latest $latest"
}
puts "ps; a sink's latency is midway between its early and late arrival; insertion and skew count the macros, the mean only the registers"
foreach line $failed {
  puts "clock_report: $line"
}
if {[llength $failed] || [llength $results] != [llength $corners] * [llength $modes]} {
  puts "clock_report: FAIL, not every corner and mode was measured"
  exit 1
}
if {$over} {
  puts "clock_report: FAIL, $over limits exceeded (insertion $insertion_limit ps, skew $skew_limit ps)"
  exit 1
}
puts "clock_report: PASS"
exit 0
