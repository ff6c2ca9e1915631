# Placement repair and legalization

source flow/settings.tcl
read_db $build/5_global_place.odb
read_libraries
set_parasitics
read_sdc $sdc_file
set_dont_use $dont_use
set block [ord::get_db_block]
puts "place: read $build/5_global_place.odb"

# Split the tie cells
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
  if {[llength [get_cells -quiet -filter "ref_name == $cell" *]] > 0} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 1.0 $library/$cell/$port
  }
}

# Buffer the ports and repair slew, capacitance and fanout
set_placement_padding -global -right $cell_padding
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
repair_design
puts "place: repaired design rules"

# Legalize, then repair setup on the legal placement
# Setup is repaired with the test pins at their functional values, as after the tree.
detailed_placement
estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0 -repair_tns 50 -skip_last_gasp
unset_case_analysis [get_ports {scan_en test_mode}]
puts "place: repaired setup"
detailed_placement
optimize_mirroring
check_placement -verbose
puts "place: legalized"

# Report with the test pins held
estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_en test_mode}]
set hpwl 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$net getTermBBox]
  incr hpwl [expr {[$box dx] + [$box dy]}]
}
set report [open $reports/5_place.txt w]
puts $report [format "hpwl            %10.0f um" [expr {$hpwl / 1000.0}]]
puts $report [format "instances       %10d" [llength [$block getInsts]]]
close $report
report_design_area
report_worst_slack -max > $reports/5_place_timing.txt
report_tns >> $reports/5_place_timing.txt
report_checks -path_delay max -group_path_count 5 >> $reports/5_place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_place_timing.txt
puts "place: [exec cat $reports/5_place.txt]"
puts "place: [exec head -2 $reports/5_place_timing.txt]"
unset_case_analysis [get_ports {scan_en test_mode}]

write_db $build/5_place.odb
puts "place: wrote $build/5_place.odb"
