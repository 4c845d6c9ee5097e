# Timing ECO on the routed design

source [file join [file dirname [info script]] setup.tcl]
open_stage 8_route propagated
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed wires
extract_wires 9_eco_before
report_stage 9_eco_before

# Repair slew, hold and setup, and route what changed
global_route -start_incremental
repair_design_rules
repair_setup_and_hold

# Mend the slews that setup repair left on its new buffers
repair_design_rules -slew_margin 10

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
