# Detailed routing

source flow/settings.tcl
read_db $build/7_global_route.odb
puts "route: read $build/7_global_route.odb"

# Check that the global route's guides came with the database
set guided 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
if {$guided == 0} {
  error "route: $build/7_global_route.odb holds no route guides"
}
puts "route: $guided nets with guides"

# Route in detail
# Each pass writes its own violation report, so that the first pass's violations can be mapped. The
# router writes none for pass 0 unless its report debug level is raised.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_debug_level DRT report 1
detailed_route -output_drc $reports/7_route_drc.rpt -output_maze $build/logs/7_maze.log \
  -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

# Fill the rows
# Fillers go in after detailed routing, as in the platform's own flow. Decap cells are left out,
# because their M1 shapes would stand beside routed pin accesses.
filler_placement $fill_cells
global_connect
check_placement

write_db $build/7_route.odb
puts "route: wrote $build/7_route.odb"
