# Stand-alone constraints of one mode

source [file join [file dirname [info script]] setup.tcl]
set mode $::env(HANDOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $handoff_dir/work
file mkdir $work_dir

# Time the routed design as the final stage does
open_stage 10_final propagated
foreach corner [dict keys $corners] {
  read_spef -corner $corner $layout_dir/$design_top.spef
}
update_port_budgets

# Write the constraints with every value resolved
set sdc_file $handoff_dir/${design_top}_$mode.sdc
write_sdc $sdc_file

# Drop the library names from the driving cells
# The writer names the slow corner's library, which a session with only the
# fast corner loaded lacks. The cell name alone is found in either.
set handle [open $sdc_file]
set text [read $handle]
close $handle
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set handle [open $sdc_file w]
puts -nonewline $handle $text
close $handle

# Keep the slack for the read-back check
set record [open $work_dir/slack_$mode.txt w]
foreach corner [dict keys $corners] {
  puts $record [format "%s setup %.3f hold %.3f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $record
puts "Hand-off: $mode constraints written to $sdc_file"
