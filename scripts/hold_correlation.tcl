# Flow hold slack of every endpoint

source [file join [file dirname [info script]] .. flow setup.tcl]
open_stage 10_final propagated
foreach corner [dict keys $corners] {
  read_spef -corner $corner $layout_dir/$design_top.spef
}
set output [open $::env(CORRELATION_OUT) w]

# Write one line for each endpoint of one mode and corner
proc write_endpoints {mode corner output} {
  utl::teeStringBegin
  report_checks -corner $corner -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -format end
  set text [utl::teeStringEnd]
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)} $line -> pin required arrival slack]} {
      puts $output "$mode\t$corner\t$pin\t$slack"
      incr count
    }
  }
  puts "correlation: $count endpoints in mode $mode at $corner"
}

# Time mode func as the flow's repair does
foreach corner [dict keys $corners] {
  write_endpoints func $corner $output
}

# Time mode shift as the flow's shift hold repair does
unset_case_analysis [get_ports {scan_in[*] scan_en test_mode}]
read_shift_constraints
set_propagated_clock [all_clocks]
foreach corner [dict keys $corners] {
  write_endpoints shift $corner $output
}
close $output
