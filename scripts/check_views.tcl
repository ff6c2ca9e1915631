# Hand-off view sessions

source flow/settings.tcl
set phase $::env(CHECK_VIEWS_PHASE)
set work $::env(CHECK_VIEWS_WORK)
set started [clock seconds]

proc progress {text} {
  puts "check_views: $text ([expr {[clock seconds] - $::started}] s)"
}

# Read the pins of the final database
if {$phase eq "abstract"} {
  read_db $::env(CHECK_VIEWS_DATABASE)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set channel [open $work/database_pins.tsv w]
  puts $channel [join [list die [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]] \t]
  puts $channel [join [list layers $pin_layer_horizontal $pin_layer_vertical] \t]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set corners [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
          [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
        puts $channel [join [concat pin [$bterm getName] [[$box getTechLayer] getName] \
          [lmap value $corners {ord::dbu_to_microns $value}]] \t]
      }
    }
  }
  close $channel
  progress "wrote the pins of [$block getName] from $::env(CHECK_VIEWS_DATABASE)"
  exit
}

# Load the kit at one corner
set tag $::env(CHECK_VIEWS_CORNER)
set corner [dict get {SS slow TT typical FF fast} $tag]
set views $::env(CHECK_VIEWS_DIR)
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $macro_lef]] {
  read_lef $lef
}
read_libraries $corner

# Read the views, marking them in the log so that any warning can be found
if {$phase eq "model"} {
  puts "check_views: reading $views/$top.lef, $views/${top}_$tag.lib and $views/${top}_${tag}_min.lib"
  read_lef $views/$top.lef
  read_liberty -corner $corner -max $views/${top}_$tag.lib
  read_liberty -corner $corner -min $views/${top}_${tag}_min.lib
  read_verilog $work/wrapper.v
  link_design ${top}_wrapper
  puts "check_views: read the timing models ${top}_$tag.lib and ${top}_${tag}_min.lib in a wrapper"
} else {
  puts "check_views: reading $views/$top.v and $views/$top.spef"
  read_verilog $views/$top.v
  link_design $top
  read_spef $views/$top.spef
  puts "check_views: read $views/$top.v and $views/$top.spef at $tag"
}
set sdc $::env(CHECK_VIEWS_SDC)
puts "check_views: reading $sdc"
read_sdc $sdc
puts "check_views: read $sdc"

# Report the worst slack of the mode
if {$phase eq "timing"} {
  report_parasitic_annotation -report_unannotated

  # List the drivers that have no load, whose nets have nothing to annotate
  set channel [open $work/unloaded_$::env(CHECK_VIEWS_MODE)_$tag.txt w]
  foreach net [[ord::get_db_block] getNets] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      } else {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      } else {
        lappend drivers [$bterm getName]
      }
    }
    if {$loads == 0} {
      puts $channel [join $drivers \n]
    }
  }
  close $channel

  set channel [open $work/timing_$::env(CHECK_VIEWS_MODE)_$tag.txt w]
  puts $channel "setup [worst_slack -max]"
  puts $channel "hold [worst_slack -min]"
  close $channel
  progress "$::env(CHECK_VIEWS_MODE) at $tag: worst setup [format %.1f [worst_slack -max]] ps,\
    hold [format %.1f [worst_slack -min]] ps"
  exit
}

# Report each port's worst slack
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set channel [open $work/ports_${phase}_$tag.txt w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  puts $channel "$name [get_property $port slack_max] [get_property $port slack_min]"
}
close $channel
progress "wrote the port slacks of the $phase timing at $tag"

# Clock insertion, which the models give as their clock-tree-path arcs
# A top's clock tree sees the insertion of the block as the arrival at the model's clock pin plus the
# model's arc, and the flat netlist gives it as the arrival at the registers and SRAMs. Both are read here
# without derates, because the models hold nominal delays. The flat session writes, for each clock, the
# sinks and, for rise and fall, the earliest and the latest arrival over them from the edge at the port; the
# model session writes the arrival at the model's clock pin from the same edge.
proc extreme {pins property which} {
  set found {}
  foreach pin $pins {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      if {$found eq "" || ($which eq "min" ? $value < $found : $value > $found)} {
        set found $value
      }
    }
  }
  if {$found eq ""} {
    error "check_views: no $property arrival at any of [llength $pins] pins"
  }
  return $found
}
unset_timing_derate
set channel [open $work/clock_tree_${phase}_$tag.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [lindex [get_property $clock sources] 0]
  if {$phase eq "flat"} {
    set sinks [all_registers -clock $clock -clock_pins]
    foreach macro [get_cells -quiet * -filter "ref_name == $macro_master"] {
      set pin [get_pins -of_objects $macro -filter "name == clk"]
      if {[lsearch -exact [lmap each [get_property $pin clocks] {get_name $each}] $name] >= 0} {
        lappend sinks $pin
      }
    }
  } else {
    set sinks [get_pins block/[get_full_name $source]]
  }
  set line [list $name [llength $sinks]]
  foreach edge {rise fall} {
    set edge_time [get_property $source arrival_max_$edge]
    lappend line [expr {[extreme $sinks arrival_min_$edge min] - $edge_time}] \
      [expr {[extreme $sinks arrival_max_$edge max] - $edge_time}]
  }
  puts $channel $line
}
close $channel
progress "wrote the clock arrivals of the $phase timing at $tag"
