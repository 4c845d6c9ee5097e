# Hand-off abstract and netlist

source [file join [file dirname [info script]] setup.tcl]
set handoff_dir $::env(HANDOFF_DIR)
read_db $layout_dir/10_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc boxes_overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Find the notch
# It is the hard placement blockage that reaches a corner of the die.
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set at_side [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]}]
  set at_end [expr {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
  if {![$blockage isSoft] && $at_side && $at_end} {
    set notch $box
  }
}
if {$notch eq ""} {
  error "Hand-off: no placement blockage reaches a corner of the die"
}
set notch_microns [lmap value [list [$notch xMin] [$notch yMin] [$notch xMax] [$notch yMax]] {
  expr {double($value) / $dbu}
}]
puts [format "Hand-off: notch from (%.3f, %.3f) to (%.3f, %.3f)" {*}$notch_microns]

# Check that no pin lies in the notch
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[boxes_overlap $box $notch]} {
        error "Hand-off: pin [$bterm getName] lies in the notch"
      }
    }
  }
}

# Write the abstract
set lef_file $handoff_dir/$design_top.lef
write_abstract_lef $lef_file

# Obstruct the notch on every routing layer
# The abstract merges the notch into the block's own obstructions on most
# layers, and its merged shapes start at the routing obstruction rather than at
# the blockage. Each routing layer without one rectangle over the whole notch
# gets that rectangle, so that the notch reads the same on every layer.
proc covers_notch {rect notch} {
  lassign $rect left bottom right top
  lassign $notch notch_left notch_bottom notch_right notch_top
  set tolerance 0.0005
  return [expr {$left <= $notch_left + $tolerance && $bottom <= $notch_bottom + $tolerance
    && $right >= $notch_right - $tolerance && $top >= $notch_top - $tolerance}]
}

set handle [open $lef_file]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set obs_start [lsearch -exact $lines "  OBS"]
set macro_end [lsearch -exact $lines "END $design_top"]
if {$macro_end < 0} {
  error "Hand-off: $lef_file has no END $design_top"
}
set covered {}
if {$obs_start >= 0} {
  set layer ""
  foreach line [lrange $lines $obs_start $macro_end] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> left bottom right top]
              && [covers_notch [list $left $bottom $right $top] $notch_microns]} {
      dict set covered $layer 1
    }
  }
}
set added {}
set whole_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[dict exists $covered [$layer getName]]} {
    incr whole_layers
    continue
  }
  lappend added "    LAYER [$layer getName] ;" [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$notch_microns]
}
if {[llength $added]} {
  if {$obs_start < 0} {
    set added [concat [list "  OBS"] $added [list "  END"]]
    set lines [linsert $lines $macro_end {*}$added]
  } else {
    set obs_end [lsearch -exact -start $obs_start $lines "  END"]
    set lines [linsert $lines $obs_end {*}$added]
  }
  set handle [open $lef_file w]
  puts $handle [join $lines \n]
  close $handle
}
puts "Hand-off: notch obstruction added on [expr {[llength $added] / 2}] layers, already whole on $whole_layers"

# Write the netlist
write_verilog $handoff_dir/$design_top.v

# Check the scan chains
set scan_masters [lmap {plain scan} $scan_flop_map {set scan}]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr scan_flops
  }
}
set scan_outputs 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    error "Hand-off: [$bterm getName] is not driven"
  }
  incr scan_outputs
}
if {$scan_flops == 0} {
  error "Hand-off: the netlist holds no scan flops"
}
puts "Hand-off: $scan_flops scan flops, $scan_outputs scan outputs driven"
