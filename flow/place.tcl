# Placement

source [file join [file dirname [info script]] setup.tcl]
open_stage 4_stitch

# Check the macros
proc boxes_overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set notch [odb::Rect {*}[lmap value [notch_box [microns [$die xMax]] [microns [$die yMax]]] {expr {round($value * $dbu)}}]]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [[$inst getBBox] getBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    error "Macros: $name is not fixed"
  }
  if {![$core contains $box] || [boxes_overlap $notch $box]} {
    error "Macros: $name lies outside the L"
  }
  foreach other $macros {
    if {[boxes_overlap [[$other getBBox] getBox] $box]} {
      error "Macros: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "Macros: [llength $macros] placed inside the L"

# Limit fanout, so that scan_en and the resets get buffer trees
set_max_fanout $max_fanout [current_design]

# Buffer the scan ports like any other
# The constraints hold the test ports constant, and port buffering and repair
# leave a port under case analysis unbuffered.
unset_case_analysis [get_ports {scan_in[*] scan_en test_mode}]

# Place for timing
buffer_ports
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
read_constraints
detailed_placement
repair_timing -setup
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

report_stage 5_place
write_def $layout_dir/5_place.def
write_verilog $layout_dir/5_place.v

# Check the constraints
if {[regexp -line {^.*(not found|does nothing|matches nothing).*$} $sdc_messages line]} {
  error "Constraints: a constraint matches nothing ($line)"
}
# The clock pins of the spare flops are held low, so they alone may be unclocked.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_messages [utl::teeStringEnd]
set spare_clocks 0
set heading ""
foreach line [split $setup_messages \n] {
  if {[regexp {(unconstrained|unclocked|no clock)} $line]} {
    set heading $line
  } elseif {$heading ne "" && [regexp {^\s+(\S+)\s*$} $line -> pin]} {
    if {![string match *unclocked* $heading] || ![is_spare $pin]} {
      error "Constraints: $heading ($pin)"
    }
    incr spare_clocks
  } elseif {$heading ne "" && [string trim $line] ne ""} {
    error "Constraints: $heading"
  }
}
if {$heading ne "" && $spare_clocks == 0} {
  error "Constraints: $heading"
}
puts "Constraints: every endpoint constrained, $spare_clocks spare flop clock pins held low"

# Check the supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "Supplies: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr open
    }
  }
}
if {$open > 0} {
  error "Supplies: $open supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 5_place
