# Read-back check of stand-alone constraints

source [file join [file dirname [info script]] setup.tcl]
set mode $::env(HANDOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)
set sdc_file $::env(HANDOFF_SDC)
set work_dir $handoff_dir/work

# Refuse files that reach outside themselves
set handle [open $sdc_file]
set number 0
foreach line [split [read $handle] \n] {
  incr number
  if {[regexp {^\s*(source|read_sdc|include)\M} $line]} {
    close $handle
    error "SDC check: $sdc_file line $number reads another file: $line"
  }
}
close $handle

# Read the constraints in a fresh session
read_db $layout_dir/10_final.odb
utl::teeStringBegin
read_sdc $sdc_file
set messages [utl::teeStringEnd]
set complaints [regexp -all -line -inline {^.*\[(?:WARNING|ERROR).*$} $messages]
if {[llength $complaints]} {
  error "SDC check: reading $sdc_file gave [llength $complaints] messages, the first: [lindex $complaints 0]"
}
apply_timing_setup
foreach corner [dict keys $corners] {
  read_spef -corner $corner $layout_dir/$design_top.spef
}

# Compare the slack with that of the session that wrote the file
set record [open $work_dir/slack_$mode.txt]
set lines {}
foreach line [split [string trim [read $record]] \n] {
  lassign $line corner - setup - hold
  set setup_now [worst_slack -max -corner $corner]
  set hold_now [worst_slack -min -corner $corner]
  lappend lines [format "SDC check: %s %s: setup %.3f ps (written %.3f), hold %.3f ps (written %.3f)" \
    $mode $corner $setup_now $setup $hold_now $hold]
  if {abs($setup_now - $setup) > 0.05 || abs($hold_now - $hold) > 0.05} {
    error "[lindex $lines end] differs"
  }
}
close $record
set result [open $work_dir/sdc_check_$mode.txt w]
puts $result [join $lines \n]
close $result
puts [join $lines \n]
puts "SDC check: $mode PASS"
