# Worst path to each given endpoint of a routed layout

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the layout, sign-off's slow-corner parasitics and the constraints
define_corners ss
read_cell_libraries ss SS
read_cell_lefs
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# Report each endpoint's worst setup path with fanout and load
set output [open $::env(PATHS_OUT) w]
set endpoints [open $::env(PATHS_ENDPOINTS)]
foreach pin [split [string trim [read $endpoints]] \n] {
  utl::teeStringBegin
  report_checks -path_delay max -to [get_pins $pin] -fields {input_pin fanout cap slew} -digits 1
  puts $output "endpoint\t$pin"
  puts $output [utl::teeStringEnd]
}
close $endpoints
close $output
puts "failing paths: reports written to $::env(PATHS_OUT)"
