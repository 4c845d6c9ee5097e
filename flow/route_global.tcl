# Global routing

source [file join [file dirname [info script]] setup.tcl]
open_stage 6_cts propagated

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
file delete -force $layout_dir/reports/7_groute_congestion.rpt

# Route, repair on the routes and route the changes
# Only the last route must be free of overflow, so the repairs see the first one even if it is not.
global_route -allow_congestion -congestion_report_file $layout_dir/reports/7_groute_congestion_first.rpt
estimate_parasitics -global_routing
update_port_budgets
repair_design_rules
repair_setup_and_hold
detailed_placement
check_placement
global_connect
global_route -congestion_report_file $layout_dir/reports/7_groute_congestion.rpt
estimate_parasitics -global_routing
update_port_budgets

# Count the gcell edges over their adjusted capacity
set congestion 0
if {[file exists $layout_dir/reports/7_groute_congestion.rpt]} {
  set report [open $layout_dir/reports/7_groute_congestion.rpt]
  set congestion [regexp -all {violation type} [read $report]]
  close $report
}
puts "7_groute: no overflow, $congestion gcell edges over the adjusted capacity"

report_stage 7_groute
save_stage 7_groute
