# Metal-only ECO on the shipped layout

# The layout setup and settings of the release whose layout the change starts from
# (METAL_ECO_SETUP), by default this flow's own
if {[info exists ::env(METAL_ECO_SETUP)]} {
  source $::env(METAL_ECO_SETUP)
} else {
  source [file join [file dirname [info script]] setup.tcl]
}
source [file join [file dirname [info script]] metal_eco_settings.tcl]

set start_db $::env(METAL_ECO_START)
set change_file $::env(METAL_ECO_CHANGES)
file mkdir $layout_dir/reports

# Refuse any start but the shipped database
set digest [lindex [exec sha256sum $start_db] 0]
if {$digest ne $metal_eco_start_sha256} {
  error "metal eco: $start_db has digest $digest, not the shipped layout's $metal_eco_start_sha256"
}
puts "metal eco: start $start_db, digest $digest"

read_db $start_db
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
apply_timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]

# Note every cell's master and place, which a metal-only change keeps
array set start_cells {}
foreach inst [$block getInsts] {
  set start_cells([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Note every routed net's terminals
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
set start_wire [expr {0}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set start_wire [expr {$start_wire + [[$net getWire] getLength]}]
  }
}

# Find the spares that nothing uses yet
# A spare is free while every input is on a tie-low net and its output drives nothing.
proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc is_free_spare {inst} {
  if {![is_spare [$inst getName]] || [string match *_tie_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![tie_net [$iterm getNet]]} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

set free_spares {}
foreach inst [$block getInsts] {
  if {[is_free_spare $inst]} {
    lappend free_spares $inst
  }
}
puts "metal eco: [llength $free_spares] free spares"

proc spare_base {inst} {
  return [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] ""]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Take the free spare of a cell, and of a flavor if one is given, nearest an instance
# SLVT spares are kept for the descent loop, so they are taken only when asked for.
proc claim_spare {cell near} {
  global free_spares used_spares
  lassign [split $cell /] base flavor
  set best ""
  foreach inst $free_spares {
    if {[spare_base $inst] ne $base} {
      continue
    }
    set own_flavor [regsub {^.*_ASAP7_75t_} [[$inst getMaster] getName] ""]
    if {($flavor ne "" && $own_flavor ne $flavor) || ($flavor eq "" && $own_flavor eq "SL")} {
      continue
    }
    if {$best eq "" || [distance $inst $near] < [distance $best $near]} {
      set best $inst
    }
  }
  if {$best eq ""} {
    error "metal eco: no free spare $cell left near [$near getName]"
  }
  set index [lsearch -exact $free_spares $best]
  set free_spares [lreplace $free_spares $index $index]
  lappend used_spares [list $best $cell]

  # Free the spare and its tie net from their repair guard while it is taken off the ties
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
    }
  }
  return $best
}
set used_spares {}

# Find an instance of the layout, by its name without escapes, or a label of the change list
array set plain_names {}
foreach inst [$block getInsts] {
  set plain_names([string map {\\ ""} [$inst getName]]) $inst
}
proc lookup {name} {
  global labels plain_names
  if {[info exists labels($name)]} {
    return $labels($name)
  }
  if {![info exists plain_names($name)]} {
    error "metal eco: no instance $name"
  }
  return $plain_names($name)
}

proc find_iterm {node} {
  set split [string last / $node]
  set inst [lookup [string range $node 0 [expr {$split - 1}]]]
  set iterm [$inst findITerm [string range $node [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "metal eco: no pin $node"
  }
  return $iterm
}

# Give the net on a pin, with a new one on an output that drives nothing yet
proc node_net {node} {
  global block
  if {$node eq "high"} {
    set tie [claim_spare TIEHIx1 [lindex [dict get $::current_line near] 0]]
    set node "[$tie getName]/H"
  }
  set iterm [find_iterm $node]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco_[string map {/ _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Time the start on its own wires
extract_wires metal_eco_start
set start_setup [worst_slack -max -corner ss]
puts [format "metal eco: start worst setup %.1f ps at ss" $start_setup]

# Note the setup slack through each load that the change list moves, before the change
set before_setup [dict create]
set handle [open $change_file]
while {[gets $handle line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "move"} {
    set iterm [find_iterm [lindex $words 1]]
    set path [lindex [find_timing_paths -through [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
      -path_delay max -corner ss] 0]
    dict set before_setup [lindex $words 1] [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
  }
}
close $handle

# Read and apply the change list
# spare LABEL CELL near INSTANCE    take the nearest free spare of CELL (or CELL/FLAVOR)
# flop LABEL beside REGISTER [clock NODE]
#                                   take the nearest spare flop, on the register's clock
#                                   net (or NODE's) and scan enable, and enter the chain
#                                   ahead of it
# connect LABEL/PIN NODE            join an input to the net on NODE (INSTANCE/PIN,
#                                   LABEL/PIN or high)
# move INSTANCE/PIN LABEL/PIN       move a load onto the net that a spare drives
set changed_pins {}
set stitched {}
set change_lines 0
set handle [open $change_file]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  incr change_lines
  set words [regexp -all -inline {\S+} $line]
  set ::current_line [dict create near {}]
  switch -- [lindex $words 0] {
    spare {
      lassign $words command label cell word near
      set reference [lookup $near]
      set labels($label) [claim_spare $cell $reference]
      dict set ::current_line near $reference
      puts "metal eco: $label is [$labels($label) getName] ([[$labels($label) getMaster] getName])"
    }
    flop {
      lassign $words command label word register clock_word clock_node
      set sibling [lookup $register]
      if {![string match SDFH* [[$sibling getMaster] getName]] || [is_spare [$sibling getName]]} {
        error "metal eco: $register is no scan flop of the design, so $label can't join its chain"
      }
      set flop [claim_spare SDFHx1 $sibling]
      set labels($label) $flop
      set clock_net [[$sibling findITerm CLK] getNet]
      if {$clock_word eq "clock"} {
        set clock_net [node_net $clock_node]
      }
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm SE] connect [[$sibling findITerm SE] getNet]
      set chain_net [[$sibling findITerm SI] getNet]
      [$sibling findITerm SI] disconnect
      [$flop findITerm SI] connect $chain_net
      [$sibling findITerm SI] connect [node_net "$label/QN"]
      lappend changed_pins [$sibling findITerm SI]
      lappend stitched "[$flop getName] ahead of [$sibling getName]"
      puts "metal eco: $label is [$flop getName] ([[$flop getMaster] getName]), clocked and stitched ahead of $register"
    }
    connect {
      lassign $words command node source
      set iterm [find_iterm $node]
      dict set ::current_line near [$iterm getInst]
      set net [node_net $source]
      $iterm disconnect
      $iterm connect $net
      lappend changed_pins $iterm
    }
    move {
      lassign $words command load source
      set iterm [find_iterm $load]
      set net [node_net $source]
      $iterm disconnect
      $iterm connect $net
      lappend changed_pins $iterm
    }
    default {
      error "metal eco: unknown change '$line'"
    }
  }
}
close $handle
puts "metal eco: applied $change_lines changes with [llength $used_spares] spares"

# Check that every claimed spare has each input joined
foreach entry $used_spares {
  set inst [lindex $entry 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "metal eco: [$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}

# Route what changed
# Nets whose terminals changed lose their wires and are routed again. The
# router may still move a neighbour's wires to clear a conflict, which stays
# in metal.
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
  set report [open $layout_dir/reports/${stage}_drc.rpt]
  set markers [regexp -all {violation type} [read $report]]
  close $report
  if {$markers > 0} {
    error "metal eco: $stage left $markers routing violations"
  }
  puts "metal eco: $stage rerouted $destroyed nets that were routed before"
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed_terms([$net getName]) [net_terms $net]
    }
  }
}

# Collect the pins of the change: every pin of a used spare and every moved load
proc change_pins {} {
  global used_spares changed_pins
  set pins {}
  foreach entry $used_spares {
    set inst [lindex $entry 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  foreach iterm $changed_pins {
    lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set found {}
  foreach pin [lsort -unique $pins] {
    if {$pin ne "" && $pin ne "NULL"} {
      lappend found $pin
    }
  }
  return $found
}

# Find the hold misses of both modes at SS and FF on paths through the change
# The base itself was closed to the flow's smaller margin, so paths that the
# change does not reach are left as they are.
proc hold_misses {} {
  global metal_eco_hold_margin
  set misses [dict create]
  set pins [change_pins]
  set ends {}
  foreach pin $pins {
    if {[regexp {/(D|SI)$} [get_full_name $pin]] && [get_property [get_property $pin instance] is_sequential]} {
      lappend ends $pin
    }
  }
  foreach mode {func shift} {
    if {$mode eq "shift"} {
      unset_case_analysis [get_ports {scan_in[*] scan_en test_mode}]
      read_shift_constraints
      set_propagated_clock [all_clocks]
    }
    foreach corner {ss ff} {
      # A changed endpoint without a path would pass unseen, so it stops the stage
      foreach end $ends {
        set kind [lindex [split [get_full_name $end] /] end]
        if {($mode eq "func") == ($kind eq "D")
            && [find_timing_paths -path_delay min -corner $corner -to $end] eq ""} {
          error "metal eco: no hold path to [get_full_name $end] in mode $mode at $corner"
        }
      }
      set paths [concat \
        [find_timing_paths -path_delay min -corner $corner -slack_max $metal_eco_hold_margin -through $pins \
          -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] \
        [find_timing_paths -path_delay min -corner $corner -slack_max $metal_eco_hold_margin -to $ends \
          -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
      foreach path $paths {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
          dict set misses $pin $slack
        }
      }
    }
  }
  restore_constraints
  return $misses
}

# Put a spare delay cell in front of each hold miss
# The longest delay cell is taken first for a miss of more than half the
# margin, and shorter ones for the rest.
proc fix_hold {misses} {
  global metal_eco_hold_margin metal_eco_hold_cells block changed_pins hold_fixes
  dict for {pin slack} $misses {
    set iterm [find_iterm [string map {\\ ""} $pin]]
    set cells [expr {$metal_eco_hold_margin - $slack > $metal_eco_hold_margin / 2.0 ? $metal_eco_hold_cells : [lrange $metal_eco_hold_cells 1 end]}]
    set spare ""
    foreach cell $cells {
      if {![catch {claim_spare $cell [$iterm getInst]} spare]} {
        break
      }
      set spare ""
    }
    if {$spare eq ""} {
      error "metal eco: no spare delay cell left near $pin"
    }
    set net [$iterm getNet]
    $iterm disconnect
    [$spare findITerm A] connect $net
    set output [odb::dbNet_create $block "eco_hold_[$spare getName]"]
    [$spare findITerm Y] connect $output
    $iterm connect $output
    lappend changed_pins $iterm
    lappend hold_fixes [format "%s before %s (%.1f ps)" [$spare getName] $pin $slack]
  }
}

# Give the setup slack at SS and the hold slack at FF through each changed pin
proc change_slacks {word} {
  global changed_pins
  set lines {}
  foreach iterm $changed_pins {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || $pin eq "NULL"} {
      continue
    }
    set setup [lindex [find_timing_paths -through $pin -path_delay max -corner ss] 0]
    set hold [lindex [find_timing_paths -through $pin -path_delay min -corner ff] 0]
    lappend lines [format "%s %s setup %s hold %s" $word [get_full_name $pin] \
      [expr {$setup eq "" ? "none" : [format %.1f [get_property $setup slack]]}] \
      [expr {$hold eq "" ? "none" : [format %.1f [get_property $hold slack]]}]]
  }
  return $lines
}

global_route -start_incremental
global_connect
route_changes metal_eco_route
extract_wires metal_eco_first
report_stage metal_eco_first
set first_slacks [change_slacks first]

# Repair hold with spare delay cells, a round at a time on extracted wires
set hold_fixes {}
for {set round 1} {$round <= $metal_eco_hold_rounds} {incr round} {
  set misses [hold_misses]
  puts "metal eco: hold round $round, [dict size $misses] endpoints under $metal_eco_hold_margin ps"
  if {[dict size $misses] == 0} {
    break
  }
  if {$round == $metal_eco_hold_rounds} {
    error "metal eco: hold still misses after [expr {$round - 1}] rounds"
  }
  global_route -start_incremental
  fix_hold $misses
  global_connect
  route_changes metal_eco_hold_$round
  extract_wires metal_eco_hold_$round
}

# Check that no cell was added, removed, resized or moved
set base_changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_cells($name)]} {
    puts "metal eco: new cell $name"
    incr base_changes
    continue
  }
  if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $start_cells($name)} {
    puts "metal eco: $name changed its master or place"
    incr base_changes
  }
}
if {[llength [$block getInsts]] != [array size start_cells] || $base_changes > 0} {
  error "metal eco: the base layers changed ($base_changes cells)"
}
puts "metal eco: every cell keeps its master and place"

# Check the antenna rule, which no diode may now mend
utl::teeStringBegin
check_antennas -report_file $layout_dir/reports/metal_eco_antenna.rpt
set antenna_text [utl::teeStringEnd]
if {![regexp {Found (\d+) net violations} $antenna_text -> antenna_nets]} {
  error "metal eco: no antenna count in the checker's report"
}
if {$antenna_nets > 0} {
  error "metal eco: $antenna_nets nets break the antenna rule"
}
puts "metal eco: no antenna violation"

# Check setup through the change at SS
# A moved load keeps the setup margin, or the slack that its path had before the change.
set setup_misses 0
foreach iterm $changed_pins {
  set name "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  set floor $metal_eco_setup_margin
  if {[dict exists $before_setup $name]} {
    set floor [expr {min($floor, [dict get $before_setup $name])}]
  }
  set path [lindex [find_timing_paths -through [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
    -path_delay max -corner ss] 0]
  if {$path ne "" && [get_property $path slack] < $floor} {
    puts [format "metal eco: setup %.1f ps through %s, under %.1f ps" [get_property $path slack] $name $floor]
    report_checks -through [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
      -path_delay max -corner ss -format full_clock_expanded
    incr setup_misses
  }
}
if {$setup_misses > 0} {
  error "metal eco: $setup_misses changed pins miss the setup margin"
}
puts "metal eco: every changed pin keeps its setup margin"

# Check setup over the whole block
# New loads slow the paths of the nets that they join, and rerouted neighbours
# couple differently, so every path keeps the lower of the margin and the
# start's worst slack, less a small tolerance.
set final_setup [worst_slack -max -corner ss]
set floor [expr {min($metal_eco_setup_margin, $start_setup) - $metal_eco_setup_tolerance}]
if {$final_setup < $floor} {
  report_checks -path_delay max -corner ss -format full_clock_expanded
  error [format "metal eco: worst setup %.1f ps at ss, under %.1f ps" $final_setup $floor]
}
puts [format "metal eco: worst setup %.1f ps at ss (start %.1f ps)" $final_setup $start_setup]

# Report the cost and the slack on the changed pins
set final_wire 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set final_wire [expr {$final_wire + [[$net getWire] getLength]}]
  }
}
set report [open $layout_dir/reports/metal_eco_changes.txt w]
foreach entry $used_spares {
  lassign $entry inst cell
  puts $report "used [$inst getName] [[$inst getMaster] getName]"
}
foreach line $stitched {
  puts $report "stitched $line"
}
foreach line $hold_fixes {
  puts $report "hold $line"
}
foreach line [concat $first_slacks [change_slacks slack]] {
  puts $report $line
}
puts $report [format "wire %.1f um before, %.1f um after" [microns $start_wire] [microns $final_wire]]
close $report
puts [format "metal eco: %d spares used, wire %+.1f um" [llength $used_spares] [microns [expr {$final_wire - $start_wire}]]]

# Write the views
extract_wires $design_top
report_stage metal_eco_final
write_def $layout_dir/$design_top.def
write_verilog $layout_dir/$design_top.v
save_stage 10_final
