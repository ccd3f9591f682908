source $::env(FLOW_SCRIPTS)/common.tcl
set ::clock_tree_built 1
set step [expr {[info exists ::env(FINISH_STEP)] ? $::env(FINISH_STEP) : "final"}]
set stem [file rootname $::env(OUTPUT)]

# Liberty view, one corner a session: with several loaded, every view would get the slow
# corner's clock-to-output. The port drivers stay out, since the parent times them itself.
if {$step eq "view"} {
  set ::timing_model 1
  read_checkpoint $::env(INPUT)
  read_spef [file rootname $::env(INPUT)].spef
  read_sdc $::env(SDC)
  set corner [lindex $corners 0]
  write_timing_model -library_name $::env(DESIGN_TOP)_$corner -cell_name $::env(DESIGN_TOP) $::env(OUTPUT)
  exit
}

read_checkpoint $::env(INPUT)

# The scan stitcher gives each scan enable buffer the name of the net that it drives.
# Verilog keeps instances and nets in one name space, so simulators refuse such a netlist.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_cell
    incr renamed
  }
}
puts "finish: $renamed instances renamed that shared a net's name"

# filler only: decap placed after routing can break spacing to the wires
set fillers {}
foreach vt_tag {R L SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$vt_tag FILLER_ASAP7_75t_$vt_tag
}
remove_fillers
filler_placement $fillers
check_placement -verbose
global_connect

# database and DEF before any extraction, which drops the router's patches
write_db $::env(OUTPUT)
write_def $stem.def

# netlist without the cells that have no function
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master] && $master ni $physical} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $stem.v

# abstract for the parent, and parasitics for the views and sign-off
write_abstract_lef -bloat_occupied_layers $stem.lef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stem.spef
