# Timing ECO on the routed design

source [file join [file dirname [info script]] setup.tcl]
open_stage 8_route propagated
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed wires
extract_wires 9_eco_before
report_stage 9_eco_before

# Repair slew, hold and setup, and route what changed
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold
repair_timing -setup

# Mend the slews that setup repair left on its new buffers
repair_design -slew_margin 10

# Size up single-strength inverters with many loads
# The router's slew on such an inverter with eight loads came out near 17 ps
# where sign-off's timer reads 370 ps at SS, while both agree on its load, so
# those drivers are sized by their fanout here.
set block [ord::get_db_block]
set sized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^INVx1_ASAP7_75t_([A-Z]+)$} $master -> flavor]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] - 1 < $eco_weak_fanout} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_$flavor]
  incr sized
}
puts "ECO: $sized single-strength inverters sized up"
detailed_placement
global_connect
global_route -end_incremental
detailed_route -output_drc $layout_dir/reports/9_eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
report_route_markers 9_eco $layout_dir/reports/9_eco_drc.rpt

extract_wires 9_eco
report_stage 9_eco
save_stage 9_eco
