# Finishing

source flow/settings.tcl
read_db $build/7_eco2.odb
read_libraries
set_parasitics
puts "finish: read $build/7_eco2.odb"

# Rename nets that share a name with an instance
# Verilog keeps nets and instances in one name space, and the scan enable tree names each buffer
# after the net that it drives.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "finish: renamed $renamed nets that shared an instance's name"

# Check supplies and write the layout
# The database and DEF are written ahead of extraction, which drops the router's patches.
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/8_grid_$net.rpt
}
write_db $build/8_final.odb
write_def $build/8_final.def
puts "finish: wrote $build/8_final.odb and $build/8_final.def"

# Write the netlist without the physical-only cells
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    lappend physical [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $build/final.v
puts "finish: wrote $build/final.v"

# Extract parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
puts "finish: wrote $build/final.spef"

# Report timing at both corners
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max > $reports/8_final_timing.txt
report_worst_slack -min >> $reports/8_final_timing.txt
report_tns >> $reports/8_final_timing.txt
report_checks -path_delay max -group_path_count 5 >> $reports/8_final_timing.txt
report_checks -path_delay min -group_path_count 5 >> $reports/8_final_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/8_final_timing.txt
report_design_area
puts "finish: [exec head -3 $reports/8_final_timing.txt]"
