# Routing demand dump

# Report a failure and stop
proc fail {message} {
  puts "route_demand: FAIL, $message"
  exit 1
}

# Read the database
foreach name {DEMAND_DB DEMAND_CSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set (DEMAND_DB=DATABASE.odb DEMAND_CSV=DUMP.csv \[DEMAND_LOG=GLOBAL_ROUTE.log\]\
      openroad -exit scripts/route_demand.tcl)"
  }
}
set database $::env(DEMAND_DB)
if {![file isfile $database]} {
  fail "no database $database"
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}
set units [$block getDbUnitsPerMicron]
puts "route_demand: read $database"

# Find the GCell grid
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  fail "$database has no GCell grid, so it was never routed globally"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set rows [llength $grid_y]
if {$columns < 2 || $rows < 2} {
  fail "GCell grid of $columns x $rows"
}
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

# Check that the GCells are evenly spaced
# The router makes every GCell one size, except that the last row and column reach the die edge.
set origin_x [lindex $grid_x 0]
set origin_y [lindex $grid_y 0]
set step_x [expr {[lindex $grid_x 1] - $origin_x}]
set step_y [expr {[lindex $grid_y 1] - $origin_y}]
for {set column 0} {$column < $columns} {incr column} {
  if {[lindex $grid_x $column] != $origin_x + $column * $step_x} {
    fail "GCell column $column is not on the $step_x step"
  }
}
for {set row 0} {$row < $rows} {incr row} {
  if {[lindex $grid_y $row] != $origin_y + $row * $step_y} {
    fail "GCell row $row is not on the $step_y step"
  }
}
set last_column [expr {$columns - 1}]
set last_row [expr {$rows - 1}]

# Find the layers that the router used
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] == 0} {
    continue
  }
  set capacity 0
  for {set column 0} {$column < $columns} {incr column 7} {
    for {set row 0} {$row < $rows} {incr row 7} {
      set capacity [expr {$capacity + [$grid getCapacity $layer $column $row]}]
    }
  }
  if {$capacity > 0} {
    lappend layers $layer
  }
}
if {[llength $layers] == 0} {
  fail "the GCell grid holds no capacity on any layer"
}
puts "route_demand: GCell grid $columns x $rows, [expr {double($step_x) / $units}] x [expr {double($step_y) / $units}] um,\
  on [lmap layer $layers {$layer getName}]"

# Measure the track pitch of each layer
foreach layer $layers {
  set track_pitch($layer) 0
  foreach track_grid [$block getTrackGrids] {
    if {[$track_grid getTechLayer] ne $layer} {
      continue
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set tracks [$track_grid getGridY]
    } else {
      set tracks [$track_grid getGridX]
    }
    set track_pitch($layer) [expr {double([lindex $tracks end] - [lindex $tracks 0]) / ([llength $tracks] - 1)}]
  }
  if {$track_pitch($layer) == 0} {
    fail "no tracks on [$layer getName]"
  }
}

# Read the nets whose rule the global router dropped
# Under congestion the router routes some nets of a non-default rule at one track (GRT-0273), while
# the database keeps their rule. Those nets are counted at one track when the router's log is given.
set relaxed [dict create]
if {[info exists ::env(DEMAND_LOG)] && $::env(DEMAND_LOG) ne ""} {
  if {![file isfile $::env(DEMAND_LOG)]} {
    fail "no log $::env(DEMAND_LOG)"
  }
  set log [open $::env(DEMAND_LOG)]
  while {[gets $log line] >= 0} {
    if {[regexp {GRT-0273\].*for net: (\S+)} $line -> name]} {
      dict set relaxed $name 1
    } elseif {[regexp {GRT-0273\].*message limit} $line]} {
      fail "$::env(DEMAND_LOG) stops listing the nets whose rule was dropped"
    }
  }
  close $log
  puts "route_demand: [dict size $relaxed] nets routed without their non-default rule, from $::env(DEMAND_LOG)"
}

# Add up the guides on each GCell edge
# A guide along the layer's direction uses every edge between the GCells it spans. A net with a
# non-default rule takes as many tracks as its rule's pitch over the track pitch, rounded up, as in the
# global router. Guides within one GCell carry pin access and vias, which use no edge.
set guide_count 0
set routed_nets 0
foreach net [$block getNets] {
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    continue
  }
  incr routed_nets
  set rule [$net getNonDefaultRule]
  if {[dict exists $relaxed [$net getName]]} {
    set rule NULL
  }
  foreach guide $guides {
    incr guide_count
    set layer [$guide getLayer]
    if {![info exists track_pitch($layer)]} {
      continue
    }
    set box [$guide getBox]
    set column0 [expr {min(([$box xMin] - $origin_x) / $step_x, $last_column)}]
    set column1 [expr {min(([$box xMax] - 1 - $origin_x) / $step_x, $last_column)}]
    set row0 [expr {min(([$box yMin] - $origin_y) / $step_y, $last_row)}]
    set row1 [expr {min(([$box yMax] - 1 - $origin_y) / $step_y, $last_row)}]
    if {$column0 == $column1 && $row0 == $row1} {
      continue
    }
    set cost 1
    if {$rule ne "NULL"} {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL"} {
        set rule_pitch [expr {[$layer_rule getWidth] / 2 + [$layer_rule getSpacing] + [$layer getWidth] / 2}]
        set cost [expr {max(1, int(ceil($rule_pitch / $track_pitch($layer))))}]
      }
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
      for {set column $column0} {$column < $column1} {incr column} {
        for {set row $row0} {$row <= $row1} {incr row} {
          incr demand($layer,$column,$row) $cost
        }
      }
    } else {
      for {set row $row0} {$row < $row1} {incr row} {
        for {set column $column0} {$column <= $column1} {incr column} {
          incr demand($layer,$column,$row) $cost
        }
      }
    }
  }
}
if {$guide_count == 0} {
  fail "$database holds no route guides, so it was never routed globally"
}
puts "route_demand: $guide_count guides on $routed_nets nets"

# Count signal pins of standard cells by GCell
# A cell is binned by its center, which is close enough at this GCell size.
set pin_total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set signal_pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {min(max((([$box xMin] + [$box xMax]) / 2 - $origin_x) / $step_x, 0), $last_column)}]
  set row [expr {min(max((([$box yMin] + [$box yMax]) / 2 - $origin_y) / $step_y, 0), $last_row)}]
  incr pins($column,$row) $signal_pins
  incr pin_total $signal_pins
}
if {$pin_total == 0} {
  fail "$database has no connected standard-cell pins"
}
puts "route_demand: $pin_total signal pins on standard cells"

# Write the outlines
proc microns {value} {
  global units
  return [format %.3f [expr {double($value) / $units}]]
}
set csv [open $::env(DEMAND_CSV) w]
puts $csv "# Generated by scripts/route_demand.tcl from $database"
puts $csv "kind,name,column,row,x0,y0,x1,y1,capacity,blocked,demand"
puts $csv "die,,,,[microns [$die xMin]],[microns [$die yMin]],[microns [$die xMax]],[microns [$die yMax]],,,"
set core [$block getCoreArea]
puts $csv "core,,,,[microns [$core xMin]],[microns [$core yMin]],[microns [$core xMax]],[microns [$core yMax]],,,"
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $csv "macro,[$inst getName],,,[microns [$box xMin]],[microns [$box yMin]],[microns [$box xMax]],[microns [$box yMax]],,,"
  incr macros
}

# Write one row per GCell and layer
# Blocked tracks are the router's use less its own wires, so they hold obstructions, the power grid
# and the layer adjustment. A negative figure means that the guides and the grid disagree, and the
# dump stops there. The last column of a horizontal layer, and the last row of a vertical one, have
# no edge to the next GCell and are written with no tracks.
set written 0
foreach layer $layers {
  set name [$layer getName]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set total_free 0
  set total_demand 0
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [microns [lindex $grid_x $column]]
    set x1 [microns [lindex $grid_x $column+1]]
    for {set row 0} {$row < $rows} {incr row} {
      set capacity [expr {int([$grid getCapacity $layer $column $row])}]
      set usage [expr {int([$grid getUsage $layer $column $row])}]
      if {$horizontal ? $column == $last_column : $row == $last_row} {
        set capacity 0
        set usage 0
      }
      set wires 0
      if {[info exists demand($layer,$column,$row)]} {
        set wires $demand($layer,$column,$row)
      }
      set blocked [expr {$usage - $wires}]
      if {$blocked < 0} {
        close $csv
        file delete $::env(DEMAND_CSV)
        fail "$name GCell ($column, $row) has $wires tracks of guides but a use of $usage"
      }
      puts $csv "gcell,$name,$column,$row,$x0,[microns [lindex $grid_y $row]],$x1,[microns [lindex $grid_y $row+1]],$capacity,$blocked,$wires"
      incr total_free [expr {max($capacity - $blocked, 0)}]
      incr total_demand $wires
      incr written
    }
  }
  puts "route_demand: $name free $total_free, demand $total_demand"
}

# Write the pins by GCell
for {set column 0} {$column < $columns} {incr column} {
  set x0 [microns [lindex $grid_x $column]]
  set x1 [microns [lindex $grid_x $column+1]]
  for {set row 0} {$row < $rows} {incr row} {
    set count 0
    if {[info exists pins($column,$row)]} {
      set count $pins($column,$row)
    }
    puts $csv "pins,,$column,$row,$x0,[microns [lindex $grid_y $row]],$x1,[microns [lindex $grid_y $row+1]],,,$count"
  }
}
close $csv
puts "route_demand: wrote $written GCell rows, [expr {$columns * $rows}] pin rows and $macros macros to $::env(DEMAND_CSV)"
