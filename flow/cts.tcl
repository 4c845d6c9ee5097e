# Clock tree

source [file join [file dirname [info script]] setup.tcl]
open_stage 5_place

set block [ord::get_db_block]

# Take the memories off the clock while the tree is built
# Left on, they get a macro tree of their own that clocks them well ahead of
# the registers around them, and hold repair then pays for the difference.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set registers {}
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    set master [[$sink getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master] && ![[$sink getMaster] isBlock]} {
      lappend registers $sink
    }
  }
  lappend memory_clocks [list $inst $net $registers]
  $pin disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer

# Hang each memory on the register tree
# Each gets a copy of the leaf buffer that clocks the nearest register of its
# own clock, fed from the same net and placed at its clock pin, so that it
# keeps the registers' latency without loading their leaf with 25 fF.
set count 0
foreach entry $memory_clocks {
  lassign $entry inst net registers
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set nearest ""
  set best ""
  foreach register $registers {
    lassign [$register getLocation] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $register
    }
  }
  if {$nearest eq ""} {
    [$inst findITerm clk] connect $net
    puts "Clock: [$inst getName] has no register of its own clock, so it stays on [$net getName]"
    continue
  }
  set leaf [[$nearest findITerm CLK] getNet]
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set parent [$iterm getNet]
    }
  }
  set buffer [odb::dbInst_create $block [$driver getMaster] "memory_clock_buffer_$count"]
  set memory_net [odb::dbNet_create $block "memory_clock_$count"]
  $memory_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $memory_net
    }
  }
  [$inst findITerm clk] connect $memory_net
  set box [$inst getBBox]
  set offset [expr {round(($macro_halo + 0.5) * [$block getDbUnitsPerMicron])}]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set x [expr {[$box xMin] - $offset}]
  } else {
    set x [expr {[$box xMax] + $offset}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Clock: [$inst getName] hangs on [$parent getName] beside [$driver getName]"
  incr count
}
detailed_placement

# Read the port budgets again against the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
update_port_budgets

# Repair hold, then setup, on the built tree
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold
repair_timing -setup
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
update_port_budgets

report_clock_skew > $layout_dir/reports/6_cts_skew.rpt
report_stage 6_cts
save_stage 6_cts
