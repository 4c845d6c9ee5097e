# Final views

source [file join [file dirname [info script]] setup.tcl]
open_stage 9_eco propagated

# Fill the rows with each flavor's own fillers
set fillers {}
foreach flavor $vt_flavors {
  foreach cell $filler_cells {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect
check_placement

# Write the hand-off views
extract_wires $design_top
report_stage 10_final
write_def $layout_dir/$design_top.def
write_verilog $layout_dir/$design_top.v
save_stage 10_final
