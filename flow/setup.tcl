# Layout setup

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read technology and cell views
read_cell_lefs

# Read timing views
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
  read_cell_libraries $corner $tag
}

proc apply_timing_setup {} {
  global platform_dir m8_resistance m9_resistance clock_wire_layer dont_use_cells

  # Set wire parasitics
  # The kit gives M8 and M9 no resistance, which stops the grid analysis.
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  set_wire_rc -clock -layer $clock_wire_layer

  set_dont_use $dont_use_cells
}

# Keep what reading the constraints reported, for the checks at placement
proc read_constraints {} {
  global sdc_file sdc_messages
  utl::teeStringBegin
  read_sdc $sdc_file
  set sdc_messages [utl::teeStringEnd]
}

# Repair hold with the delay cells freed
proc repair_hold {} {
  global hold_cells hold_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
}

# Time mode shift as sign-off does
# The functional constraints stay loaded underneath, so their exceptions on the scan outputs and the
# reset and strap ports are taken back first. Left in, the false path to scan_out hid every chain's
# last hop from the shift repair.
proc read_shift_constraints {} {
  global shift_sdc_file
  unset_path_exceptions -to [get_ports {scan_out[*]}]
  unset_path_exceptions -from [get_ports {rst_n ring_rst_n ring_station[*]}]
  read_sdc $shift_sdc_file
}

# Repair hold in scan shift as well
# The functional constraints hold scan_in and scan_en, so the paths from scan_in
# to the first flop of each chain are seen only in mode shift. The functional
# constraints are read again afterwards and win where both set a value.
proc repair_shift_hold {} {
  unset_case_analysis [get_ports {scan_in[*] scan_en test_mode}]
  read_shift_constraints
  set_propagated_clock [all_clocks]
  repair_hold
  unset_case_analysis [get_ports {scan_en test_mode}]
  update_port_budgets
}

# Repair setup, then hold in both modes
# Setup repair sizes registers and their drivers up, which takes hold slack, so
# hold follows it. Hold repair in mode shift sees 10 ns of setup slack on the
# functional paths and may pad them, so setup is repaired once more, and hold
# once more after that.
proc repair_setup_and_hold {} {
  repair_timing -setup
  repair_hold
  repair_shift_hold
  repair_timing -setup
  repair_hold
}

# Repair slew, load and fanout on every net, the test nets too
# The functional constraints hold scan_in, scan_en and test_mode constant, and the
# timer gives a held net no slew, so its buffer tree would go unrepaired although
# it switches whenever the mode changes. Sign-off reads slew on those nets as well.
proc repair_design_rules {args} {
  unset_case_analysis [get_ports {scan_in[*] scan_en test_mode}]
  repair_design {*}$args
  restore_constraints
}

# Read the constraints again, with the tree's latency once it is built
proc restore_constraints {} {
  read_constraints
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Read the port budgets again once the wires are known, since the mean clock
# arrival that they count from moves with them
proc update_port_budgets {} {
  read_constraints
  set_propagated_clock [all_clocks]
}

# Stages behind the clock tree read the constraints with the tree built, since
# the port budgets count from its mean arrival
proc open_stage {name {clocks ideal}} {
  global layout_dir
  read_db $layout_dir/$name.odb
  set ::clock_tree_built [expr {$clocks eq "propagated"}]
  read_constraints
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  apply_timing_setup
}

# Extract the routed wires and hand them to the timer at each corner
proc extract_wires {name} {
  global layout_dir platform_dir corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $layout_dir/$name.spef
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $layout_dir/$name.spef
  }
  update_port_budgets
}

proc report_route_markers {stage file} {
  set report [open $file]
  set markers [regexp -all {violation type} [read $report]]
  close $report
  puts "$stage: $markers routing violations"
}

proc save_stage {name} {
  global layout_dir
  write_db $layout_dir/$name.odb
}

proc microns {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc master_width {name} {
  return [microns [[[ord::get_db] findMaster $name] getWidth]]
}

proc master_height {name} {
  return [microns [[[ord::get_db] findMaster $name] getHeight]]
}

proc snap_up {value step} {
  return [format %.4f [expr {ceil($value / $step - 1e-6) * $step}]]
}

proc snap_down {value step} {
  return [format %.4f [expr {floor($value / $step + 1e-6) * $step}]]
}

proc macros_of {master} {
  set names {}
  foreach cell [get_cells -hierarchical -filter "ref_name == $master" *] {
    lappend names [get_full_name $cell]
  }
  return [lsort -dictionary $names]
}

proc bus_bits {name} {
  set names {}
  foreach port [get_ports $name*] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc is_synchronizer {inst} {
  global synchronizer_patterns
  foreach pattern $synchronizer_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc is_spare {name} {
  return [string match "$::spare_prefix*" [string map {\\ ""} $name]]
}

proc scan_twin {inst} {
  global scan_flop_map
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $name] || [is_synchronizer $inst]} {
    return ""
  }
  return [[ord::get_db] findMaster [dict get $scan_flop_map $name]]
}

# Notch of the die, in microns, at the corner that the settings name
proc notch_box {die_width die_height} {
  global notch_corner notch_width_share notch_height_share
  set width [expr {$notch_width_share * $die_width}]
  set height [expr {$notch_height_share * $die_height}]
  switch $notch_corner {
    north_east {return [list [expr {$die_width - $width}] [expr {$die_height - $height}] $die_width $die_height]}
    south_east {return [list [expr {$die_width - $width}] 0.0 $die_width $height]}
    south_west {return [list 0.0 0.0 $width $height]}
    north_west {return [list 0.0 [expr {$die_height - $height}] $width $die_height]}
  }
  error "Floorplan: unknown notch corner $notch_corner"
}

# Core area of the L: the core less its overlap with the notch
proc l_area {} {
  lassign [ord::get_die_area] die_left die_bottom die_right die_top
  lassign [ord::get_core_area] left bottom right top
  lassign [notch_box $die_right $die_top] notch_left notch_bottom notch_right notch_top
  set overlap [expr {max(0.0, min($right, $notch_right) - max($left, $notch_left))
    * max(0.0, min($top, $notch_top) - max($bottom, $notch_bottom))}]
  return [expr {($right - $left) * ($top - $bottom) - $overlap}]
}

proc report_stage {stage} {
  global layout_dir
  file mkdir $layout_dir/reports
  set report $layout_dir/reports/$stage.rpt
  report_checks -corner ss -path_delay max -group_path_count 20 -sort_by_slack -format end > $report
  report_checks -corner ss -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded >> $report
  report_checks -corner ff -path_delay min -group_path_count 20 -sort_by_slack -format end >> $report
  report_checks -corner ff -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded >> $report
  unset_case_analysis [get_ports {scan_in[*] scan_en test_mode}]
  report_check_types -violators -max_slew -max_capacitance -max_fanout >> $report
  restore_constraints

  set cell_area 0.0
  set flavors [dict create SL 0 L 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match FILLER* $name] && ![string match DECAP* $name]} {
      set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
    }
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $name] && [regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
      dict incr flavors $flavor
    }
  }
  set cells [expr {max(1, [dict get $flavors SL] + [dict get $flavors L] + [dict get $flavors R])}]
  set lines [list \
    [format "%s: worst setup slack %.1f ps, TNS %.1f ps at ss" $stage [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]] \
    [format "%s: worst hold slack %.1f ps at ss, %.1f ps at ff" $stage [worst_slack -min -corner ss] [worst_slack -min -corner ff]] \
    [format "%s: utilization of the L %.1f %% (%.0f um2 of cells and macros)" $stage [expr {100.0 * $cell_area / [l_area]}] $cell_area] \
    [format "%s: Vt of %d cells: SLVT %d (%.1f %%), LVT %d (%.1f %%), RVT %d (%.1f %%)" $stage $cells \
      [dict get $flavors SL] [expr {100.0 * [dict get $flavors SL] / $cells}] \
      [dict get $flavors L] [expr {100.0 * [dict get $flavors L] / $cells}] \
      [dict get $flavors R] [expr {100.0 * [dict get $flavors R] / $cells}]]]
  foreach line $lines {
    puts $line
  }
  set summary [open $layout_dir/reports/$stage.summary w]
  puts $summary [join $lines \n]
  close $summary
}

# Report how far each memory's clock leads the registers around it
# The lead is the mean register clock arrival less the memory's, latest against latest at ss
# and earliest against earliest at ff.
proc report_memory_lead {} {
  set too_early {}
  foreach clock [all_clocks] {
    set registers {}
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
      set master [get_property [get_property $pin instance] ref_name]
      if {![string match ICG* $master] && ![string match fakeram* $master]} {
        lappend registers $pin
      }
    }
    if {[llength $registers] == 0} {
      continue
    }
    foreach {property corner} {arrival_max_rise ss arrival_min_rise ff} {
      set total 0.0
      foreach pin $registers {
        set total [expr {$total + [get_property $pin $property]}]
      }
      set mean($corner) [expr {$total / [llength $registers]}]
    }
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
      set cell [get_property $pin instance]
      if {![string match fakeram* [get_property $cell ref_name]]} {
        continue
      }
      set lead [expr {$mean(ss) - [get_property $pin arrival_max_rise]}]
      puts [format "Clock: %s leads the mean register of %s by %.1f ps at ss and %.1f ps at ff" \
        [get_full_name $cell] [get_name $clock] $lead \
        [expr {$mean(ff) - [get_property $pin arrival_min_rise]}]]
      if {$lead > $::memory_lead_limit} {
        lappend too_early [get_full_name $cell]
      }

      # Report the read data's hold, which the lead takes at both corners
      foreach corner {ss ff} {
        set path [lindex [find_timing_paths -from [get_pins [get_full_name $cell]/rd_out*] -path_delay min -corner $corner] 0]
        if {$path ne ""} {
          puts [format "Clock: %s read data hold slack %.1f ps at %s, at %s" [get_full_name $cell] \
            [get_property $path slack] $corner [get_full_name [get_property $path endpoint]]]
        }
      }
    }
  }
  if {[llength $too_early] > 0} {
    error "Clock: [llength $too_early] memories lead the registers by more than $::memory_lead_limit ps at ss, first [lindex $too_early 0]"
  }
}
