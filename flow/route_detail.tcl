# Detailed routing

source [file join [file dirname [info script]] setup.tcl]
open_stage 7_groute propagated

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $layout_dir/reports/8_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]

report_route_markers 8_route $layout_dir/reports/8_route_drc.rpt

extract_wires 8_route
report_stage 8_route
save_stage 8_route
