# Functional ECO on the shipped layout

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] function_eco_settings.tcl]
source [file join [file dirname [info script]] recovery_settings.tcl]

set start_db $::env(ECO_START)
set patch_file $::env(ECO_PATCH)
file mkdir $layout_dir/reports

# Refuse any start but the shipped database
set digest [lindex [exec sha256sum $start_db] 0]
if {$digest ne $eco_start_sha256} {
  error "eco: $start_db has digest $digest, not the shipped layout's $eco_start_sha256"
}
puts "eco: start $start_db, digest $digest"

read_db $start_db
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
apply_timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
source $patch_file

# Note every start cell, its place and status, and every net's terminals
array set start_status {}
foreach inst [$block getInsts] {
  set start_status([$inst getName]) [$inst getPlacementStatus]
}
proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}
array set routed_terms {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed_terms([$net getName]) [net_terms $net]
  }
}

# Note what each port connects to, which the ECO must keep
array set start_port_terms {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    set start_port_terms([$bterm getName]) [net_terms [$bterm getNet]]
  }
}

# Take out the fill, noting each cell so that it can go back where no new cell stands
set start_fill {}
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    lappend start_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "eco: removed [llength $start_fill] fill cells"

global_route -start_incremental

# Find or make a net
proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_net_* $name]} {
      error "eco: net $name is not in the start database"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name is not in the start database"
  }
  return $inst
}

# Add the cone cells
set added {}
foreach cell $eco_cells {
  lassign $cell name master pins source
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [eco_net $net]
  }
  lappend added $inst
}

# Add the new registers as scan flops
set scan_enable_net ""
set new_flops {}
foreach flop $eco_new_flops {
  lassign $flop name master d_net qn_net anchor siblings
  set twin [dict get $scan_flop_map $master]
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  [$inst findITerm D] connect [eco_net $d_net]
  [$inst findITerm QN] connect [eco_net $qn_net]
  set anchor_inst [eco_inst $anchor]
  $inst setLocation {*}[$anchor_inst getLocation]
  $inst setPlacementStatus PLACED
  lappend added $inst
  lappend new_flops [list $inst $siblings]
}

# Reconnect the changed registers
set cut_nets {}
foreach flop $eco_changed_flops {
  lassign $flop name d_net
  set iterm [[eco_inst $name] findITerm D]
  lappend cut_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $d_net]
}
puts "eco: added [llength $eco_cells] cone cells and [llength $eco_new_flops] registers,\
  reconnected [llength $eco_changed_flops] registers"

# Remove the gates that drive nothing any more
set removed {}
set queue $cut_nets
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach driver $drivers {
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|fakeram)} $master]} {
      error "eco: register [$driver getName] would be left driving nothing"
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
    lappend removed [list [$driver getName] $master]
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
puts "eco: removed [llength $removed] gates that drove nothing"

# Place the new cells by their neighbours
# Each cell moves to the mean place of the pins that it connects to, a few
# rounds over, so that chains of new cells settle between their ends.
proc place_by_neighbours {insts rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $insts {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
            continue
          }
          lassign [$neighbour getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
        $inst setPlacementStatus PLACED
      }
    }
  }
}
place_by_neighbours $added $eco_place_rounds

# Legalize with every start cell locked
foreach inst [$block getInsts] {
  if {[info exists start_status([$inst getName])]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[info exists start_status([$inst getName])]} {
    $inst setPlacementStatus $start_status([$inst getName])
  }
}

# Clock and stitch each new register beside its nearest sibling on the same clock branch
# The new flop takes the sibling's clock leaf and scan enable, and enters the chain just
# ahead of it, so the chain stays on one branch and the hop adds no skew.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set stitched {}
set stitch_siblings {}
foreach entry $new_flops {
  lassign $entry inst siblings
  set nearest ""
  foreach name $siblings {
    set sibling [eco_inst $name]
    if {[$sibling findITerm SI] eq "NULL"} {
      continue
    }
    if {$nearest eq "" || [distance $inst $sibling] < [distance $inst $nearest]} {
      set nearest $sibling
    }
  }
  if {$nearest eq ""} {
    error "eco: [$inst getName] has no scan flop on its clock branch"
  }
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  set chain_net [[$nearest findITerm SI] getNet]
  [$nearest findITerm SI] disconnect
  [$inst findITerm SI] connect $chain_net
  [$nearest findITerm SI] connect [[$inst findITerm QN] getNet]
  lappend stitched "[$inst getName] ahead of [$nearest getName]"
  lappend stitch_siblings $nearest
}
puts "eco: stitched [llength $stitched] registers into their chains"

# Route what changed
# Nets whose terminals changed lose their wires and are routed again. Every other
# wire stays, although the router may still move a neighbour to clear a conflict.
proc route_changes {stage} {
  global block routed_terms layout_dir signal_layers
  set destroyed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[info exists routed_terms($name)] && [$net getWire] ne "NULL"
        && [net_terms $net] ne $routed_terms($name)} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $layout_dir/reports/${stage}_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
  report_route_markers $stage $layout_dir/reports/${stage}_drc.rpt
  puts "eco: $stage rerouted $destroyed nets that were routed before"
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed_terms([$net getName]) [net_terms $net]
    }
  }
}
global_connect
route_changes eco_route

# Repair the new paths on extracted wires
# The start met every margin, so the repairs find only the new endpoints.
extract_wires eco_first
report_stage eco_first
global_route -start_incremental
set cells_before [llength [$block getInsts]]
set new_clock_pins {}
foreach entry $new_flops {
  lappend new_clock_pins [sta::find_pin "[[lindex $entry 0] getName]/CLK"]
}
foreach flop $eco_changed_flops {
  lappend new_clock_pins [sta::find_pin "[lindex $flop 0]/CLK"]
}
foreach sibling $stitch_siblings {
  lappend new_clock_pins [sta::find_pin "[$sibling getName]/CLK"]
}
foreach pin $new_clock_pins {
  if {$pin eq "" || $pin eq "NULL"} {
    error "eco: a clock pin of a new or changed register is not in the timing graph"
  }
}
# Keep the ports' nets and buffers as they are, so that the views of 2.0 keep their pin loads
set port_objects {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  lappend port_objects $net
  foreach iterm [$net getITerms] {
    lappend port_objects [$iterm getInst]
  }
}
foreach object $port_objects {
  $object setDoNotTouch 1
}
set_clock_uncertainty -setup $eco_setup_uncertainty $new_clock_pins
set_clock_uncertainty -hold [expr {$eco_hold_uncertainty + $eco_hold_optimism}] $new_clock_pins
repair_design_rules
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold
repair_shift_hold
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold
unset_clock_uncertainty -setup -hold $new_clock_pins
foreach object $port_objects {
  $object setDoNotTouch 0
}
set repair_added {}
foreach inst [$block getInsts] {
  if {![info exists start_status([$inst getName])] && [$inst getPlacementStatus] in {NONE PLACED}} {
    lappend repair_added $inst
  }
}
puts "eco: repairs added [expr {[llength [$block getInsts]] - $cells_before}] cells"
foreach inst [$block getInsts] {
  if {[info exists start_status([$inst getName])]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[info exists start_status([$inst getName])]} {
    $inst setPlacementStatus $start_status([$inst getName])
  }
}
route_changes eco_repair_route

# Put the start's fill back, and fill only the gaps around the change
# Refilled from scratch, the rows took the RVT flavor of their recovered
# neighbours, which would change the implants far from the change.
set new_boxes {}
foreach inst [$block getInsts] {
  if {![info exists start_status([$inst getName])]} {
    set box [$inst getBBox]
    dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set restored 0
foreach fill $start_fill {
  lassign $fill name master location orient
  set master [$db findMaster $master]
  lassign $location x y
  set right [expr {$x + [$master getWidth]}]
  set blocked 0
  if {[dict exists $new_boxes $y]} {
    foreach span [dict get $new_boxes $y] {
      if {[lindex $span 0] < $right && $x < [lindex $span 1]} {
        set blocked 1
        break
      }
    }
  }
  if {$blocked} {
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
  incr restored
}
puts "eco: put back $restored of [llength $start_fill] fill cells"
set fillers {}
foreach flavor $vt_flavors {
  foreach cell $filler_cells {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect
check_placement
extract_wires eco_repaired

# Give new cells RVT where their paths keep the recovery's margins
# Vt flavors share their layout, so a swap needs no new wires.
proc worst_slacks {inst} {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value]} {
      set setup [expr {min($setup, $value)}]
    }
    set value [get_property $pin slack_min]
    if {[string is double -strict $value]} {
      set hold [expr {min($hold, $value)}]
    }
  }
  return [list $setup $hold]
}
proc no_rvt {base} {
  foreach pattern $::recovery_no_rvt_masters {
    if {[string match $pattern $base]} {
      return 1
    }
  }
  return 0
}
set swapped 0
foreach inst [$block getInsts] {
  if {[info exists start_status([$inst getName])]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavor]
      || [regexp {^(FILLER|DECAP|TAP)} $master]
      || [no_rvt $base]} {
    continue
  }
  set cell [sta::find_instance [$inst getName]]
  replace_cell $cell ${base}_ASAP7_75t_R
  lassign [worst_slacks $inst] setup hold
  if {$setup < $eco_rvt_setup_margin || $hold < $eco_rvt_hold_margin} {
    replace_cell $cell $master
  } else {
    incr swapped
  }
}
puts "eco: $swapped new cells swapped to RVT"

# Check that every port still meets the same buffer or cell
set port_changes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set terms [expr {[$bterm getNet] eq "NULL" ? "" : [net_terms [$bterm getNet]]}]
  set before [expr {[info exists start_port_terms([$bterm getName])] ? $start_port_terms([$bterm getName]) : ""}]
  if {$terms ne $before} {
    puts "eco: port [$bterm getName] connects to [llength $terms] pins, not to [lrange $before 0 3] as in the start"
    incr port_changes
  }
}
if {$port_changes > 0} {
  error "eco: $port_changes ports changed their connections"
}
puts "eco: every port keeps its connections"

# Write the lists for the run record and the frozen table
set report [open $layout_dir/reports/eco_changes.txt w]
foreach inst [$block getInsts] {
  if {![info exists start_status([$inst getName])] && ![string match FILLER_* [$inst getName]]} {
    puts $report "added [$inst getName] [[$inst getMaster] getName]"
  }
}
foreach entry $removed {
  puts $report "removed [join $entry { }]"
}
foreach line $stitched {
  puts $report "stitched $line"
}
close $report

# List the registers whose timing the ECO made, for the hold comparison with sign-off
set report [open $layout_dir/reports/eco_endpoints.txt w]
foreach entry $new_flops {
  puts $report [string map {\\ ""} [[lindex $entry 0] getName]]
}
foreach flop $eco_changed_flops {
  puts $report [string map {\\ ""} [lindex $flop 0]]
}
foreach sibling $stitch_siblings {
  puts $report [string map {\\ ""} [$sibling getName]]
}
close $report

# Write the views
extract_wires $design_top
report_stage eco_final
write_def $layout_dir/$design_top.def
write_verilog $layout_dir/$design_top.v
save_stage 10_final
