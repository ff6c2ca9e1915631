# Global routing

source flow/settings.tcl
read_db $build/6_cts.odb
read_libraries
set_parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use
puts "grt: read $build/6_cts.odb"

# Route globally
# M2 and M3 are derated further than the layers above, because the first detailed route left two thirds
# of its violations on M2 with nine tenths of the wire on M2 to M4. The placer keeps the flat derating.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
foreach {layer adjustment} {M2 0.55 M3 0.45} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $build/route.guide -congestion_report_file $reports/7_congestion.rpt -verbose
puts "grt: routed globally"

# Report before repair
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max > $reports/7_global_route_before.txt
report_worst_slack -min >> $reports/7_global_route_before.txt
report_tns >> $reports/7_global_route_before.txt
report_checks -path_delay max -group_path_count 5 >> $reports/7_global_route_before.txt
unset_case_analysis [get_ports {scan_en test_mode}]
puts "grt: before repair [exec head -3 $reports/7_global_route_before.txt]"

# Repair on the global routes
# Setup repair works on the worst fifth of the failing endpoints and leaves out gate cloning, to bound
# its run time. Hold is repaired with a margin for the step from global routes to extracted wires.
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 5 -repair_tns 20 -skip_gate_cloning -skip_last_gasp
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 10
set_placement_padding -global -right $cell_padding
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_congestion_incremental.rpt -verbose
check_placement -verbose
estimate_parasitics -global_routing
puts "grt: repaired"

# Report after repair
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max > $reports/7_global_route_timing.txt
report_worst_slack -min >> $reports/7_global_route_timing.txt
report_tns >> $reports/7_global_route_timing.txt
unset_case_analysis [get_ports {scan_en test_mode}]
puts "grt: [exec head -3 $reports/7_global_route_timing.txt]"

write_db $build/7_global_route.odb
puts "grt: wrote $build/7_global_route.odb"
