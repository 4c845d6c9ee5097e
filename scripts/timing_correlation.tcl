# Flow timing of the final layout on given pins

source [file join [file dirname [info script]] .. flow setup.tcl]
open_stage 10_final propagated
foreach corner [dict keys $corners] {
  read_spef -corner $corner $layout_dir/$design_top.spef
}

set output [open $::env(CORRELATION_OUT) w]

# Run a report and return what it printed
proc captured {args} {
  utl::teeStringBegin
  {*}$args
  return [utl::teeStringEnd]
}

# Read one endpoint's slack from an end-format report
proc endpoint_slack {pin corner delay} {
  set text [captured report_checks -corner $corner -path_delay $delay -to [get_pins $pin] -format end]
  foreach line [split $text \n] {
    if {[regexp {^\S+\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)} $line -> required actual slack]} {
      return $slack
    }
  }
  return "none"
}

# Time the pins that sign-off reported worst
set pins [open $::env(CORRELATION_PINS)]
foreach line [split [read $pins] \n] {
  lassign [split $line \t] kind pin
  switch $kind {
    setup { puts $output "setup\t$pin\t[endpoint_slack $pin ss max]" }
    hold { puts $output "hold\t$pin\t[endpoint_slack $pin ff min]" }
    slew { lappend slew_pins $pin }
  }
}
close $pins

# List the flow's own worst endpoints
proc worst_endpoints {kind corner delay count output} {
  set text [captured report_checks -corner $corner -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack -format end]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)} $line -> pin required actual slack]} {
      puts $output "own_$kind\t$pin\t$slack"
    }
  }
}
worst_endpoints setup ss max 20 $output
worst_endpoints hold ff min 20 $output

# Read slews with the test ports free, as on the tree of a switching scan enable
unset_case_analysis [get_ports {scan_in[*] scan_en test_mode}]
foreach pin $slew_pins {
  puts $output "slew\t$pin\t[format %.1f [get_property [get_pins $pin] slew_max]]"
}
set text [captured report_check_types -max_slew]
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit slew slack]} {
    puts $output "own_slew\t$pin\t$slew"
  }
}
close $output
puts "correlation: flow figures written to $::env(CORRELATION_OUT)"
