# Global placement

source flow/settings.tcl
read_db $build/4_pdn.odb
read_libraries
set_parasitics
read_sdc $sdc_file
set_dont_use $dont_use
set block [ord::get_db_block]
puts "place: read $build/4_pdn.odb"

# Label each register and clock gate with its unit
# Flat synthesis keeps names only on registers, so a logic cell takes the unit of the registers on its
# nets where they all agree. Wide nets (clock, reset, scan enable, broadcast) are left out.
array set unit_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || !([$master isSequential] || [string match ICG* [$master getName]])} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  regsub {[.$].*$} $name {} unit
  regsub {\[\d+\]$} $unit {} unit
  set unit_of([$inst getName]) $unit
}
for {set round 0} {$round < 8} {incr round} {
  set added {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists unit_of([$inst getName])] || [$master getType] ne "CORE" || [$master isSequential]} {
      continue
    }
    set seen {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[info exists unit_of($other_name)]} {
          dict set seen $unit_of($other_name) 1
        }
      }
    }
    if {[dict size $seen] == 1} {
      lappend added [$inst getName] [dict keys $seen]
    }
  }
  foreach {name unit} $added {
    set unit_of($name) $unit
  }
  if {[llength $added] == 0} {
    break
  }
}

# Hold units in their regions
# The regions bind global placement only. They are removed before repair and legalization, because
# buffers added later join no group and would be pushed out of a fence.
set members [dict create]
foreach {name unit} [array get unit_of] {
  dict lappend members $unit $name
}
# The global placer holds a region's cells to the bounding box of its boxes, so a region must be one box.
foreach {unit box} $placement_regions {
  if {[llength $box] != 4} {
    error "place: region $unit must be one box {x0 y0 x1 y1}, not $box"
  }
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] \
    [ord::microns_to_dbu $y1]
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set group [odb::dbGroup_create $region $unit]
  set cell_area 0.0
  foreach name [dict get $members $unit] {
    set inst [$block findInst $name]
    $group addInst $inst
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts [format "place: %-12s %6d cells, %7.1f um2 in %7.1f um2 (%.2f)" $unit [llength [dict get $members $unit]] \
    $cell_area $area [expr {$cell_area / $area}]]
}

# Place globally
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_placement -timing_driven -routability_driven -density $place_density -pad_left $cell_padding \
  -pad_right $cell_padding
puts "place: placed globally"

# Release the regions
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Stitch the scan chains by location
source flow/scan_stitch.tcl

write_db $build/5_global_place.odb
puts "place: wrote $build/5_global_place.odb"
