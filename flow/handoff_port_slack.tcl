# Port slack of the routed block or of its timing view

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set mode $::env(HANDOFF_MODE)
set tag $::env(HANDOFF_CORNER)
set side $::env(HANDOFF_SIDE)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $handoff_dir/work

# Load one corner
set corner [lindex [dict filter $corners value $tag] 0]
if {$corner eq ""} {
  error "Port slack: no corner with the tag $tag"
}
define_corners $corner

# Read the routed block with its wires, or the view inside a bare wrapper
if {$side eq "block"} {
  read_cell_lefs
  read_cell_libraries $corner $tag
  read_db $layout_dir/10_final.odb
  read_sdc $::env(HANDOFF_CHECK_SDC)
  source $platform_dir/setRC.tcl
  read_spef -corner $corner $layout_dir/$design_top.spef
} elseif {$side eq "view"} {
  read_liberty -corner $corner $handoff_dir/${design_top}_${mode}_$tag.lib
  read_verilog $work_dir/${design_top}_wrapper.v
  link_design ${design_top}_wrapper
  read_sdc $::env(HANDOFF_CHECK_SDC)
} else {
  error "Port slack: side $side is neither block nor view"
}

# Write the worst setup and hold slack through each port
# Only paths that end at a clocked check count. A max delay from an input can
# end at a gate that case analysis blocks, which leaves a path with no clock
# at its end and no counterpart in the view.
proc checked_slack {port delay} {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 5 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 5 -sort_by_slack]
  }
  set worst INF
  foreach path $paths {
    if {[get_property $path endpoint_clock] eq ""} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set report [open $work_dir/port_slack_${side}_${mode}_$tag.txt w]
set timed 0
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name in {clk ring_clk} || [get_property $port direction] ni {input output}} {
    continue
  }
  puts $report "$name [checked_slack $port max] [checked_slack $port min]"
  incr timed
}
close $report
puts "Port slack: $side $mode $tag, $timed ports written to $work_dir/port_slack_${side}_${mode}_$tag.txt"
