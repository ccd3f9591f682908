# usage: LAYOUT=X.odb SPEF=X.spef (empty for the placement estimate) openroad -no_init -exit runs/r9tree/arrival_compare.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeregfile_64x64} { read_liberty $lib_dir/$macro.lib }
read_db $::env(LAYOUT)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layers {M6 M7}
  estimate_parasitics -placement
}
set ::clock_tree_built 1
cd [file dirname [file dirname [file dirname [file normalize [info script]]]]]
read_sdc constraints/func.sdc
# nominal delays, so that the estimate and the extraction compare stage by stage
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach reg {lookup_pipeline.p6_stored_address[30]_reg descriptor_buffer.entry[9].data[100]_reg descriptor_buffer.entry[9].data[329]_reg} {
  puts "REG $reg"
  report_checks -path_delay max -from [get_pins $reg/CLK] -format full_clock_expanded -fields {cap slew fanout} -digits 1 -group_path_count 1
}
# registers by late arrival, no derate
set rows {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  if {$late eq ""} continue
  lappend rows [list $late [get_full_name $pin]]
}
set rows [lsort -real -index 0 $rows]
set n [llength $rows]
puts [format "ARRIVALS %d min %.1f median %.1f p90 %.1f max %.1f" $n [lindex $rows 0 0] [lindex $rows [expr {$n/2}] 0] [lindex $rows [expr {$n*9/10}] 0] [lindex $rows end 0]]
foreach row [lrange $rows end-9 end] { puts "LATE $row" }
