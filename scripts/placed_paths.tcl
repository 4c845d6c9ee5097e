# Worst placed paths by endpoint

source [file join [file dirname [info script]] .. flow setup.tcl]
open_stage $::env(PATHS_STAGE)
estimate_parasitics -placement

# Write each endpoint's worst path, setup at ss and hold at ff
set output [open $::env(PATHS_OUT) w]
foreach {delay corner} {max ss min ff} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    puts $output [join [list $delay $corner [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]] \t]
  }
  puts "placed paths: [llength $paths] $delay paths at $corner"
}
close $output
