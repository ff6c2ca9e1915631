# Global placement

source flow/settings.tcl
read_db $build/4_pdn.odb
read_libraries
set_parasitics
read_sdc $sdc_file
set_dont_use $dont_use
set block [ord::get_db_block]
puts "place: read $build/4_pdn.odb"

# Place globally
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_placement -timing_driven -routability_driven -density $place_density -pad_left $cell_padding \
  -pad_right $cell_padding
puts "place: placed globally"

# Stitch the scan chains by location
source flow/scan_stitch.tcl

write_db $build/5_global_place.odb
puts "place: wrote $build/5_global_place.odb"
