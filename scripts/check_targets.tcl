# Cell and power targets

source flow/settings.tcl
set design $::env(TARGETS_DESIGN)
set work $::env(TARGETS_WORK)
set phase $::env(TARGETS_PHASE)

set slvt_limit 0.25
set idle_ratio_limit 0.15
set power_corner typical
set minimum_annotation 0.95

proc check {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
}

proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

read_db $design
set block [ord::get_db_block]
puts "check_targets: read $design, [llength [$block getInsts]] instances"

if {$phase eq "cells"} {

  # Count the standard cells by threshold
  array set by_vt {R 0 L 0 SL 0}
  set unknown {}
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[physical_only $master]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      incr by_vt($vt)
    } else {
      lappend unknown [$master getName]
    }
  }
  set cells [expr {$by_vt(R) + $by_vt(L) + $by_vt(SL) + [llength $unknown]}]
  if {[llength $unknown] > 0} {
    check slvt_share 0 "[llength $unknown] cells of no known threshold, such as [lindex $unknown 0]"
  } elseif {$cells == 0} {
    check slvt_share 0 "no standard cells in $design"
  } else {
    set share [expr {double($by_vt(SL)) / $cells}]
    check slvt_share [expr {$share <= $slvt_limit}] [format "%d of %d cells SLVT (%.1f%%, limit %.0f%%), %d LVT, %d RVT" \
      $by_vt(SL) $cells [expr {100 * $share}] [expr {100 * $slvt_limit}] $by_vt(L) $by_vt(R)]
  }

  # Measure the utilization of the core
  # Fill, tap and decap cells carry no signal pin and are left out.
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  if {$core_area <= 0} {
    error "check_targets: $design has no core area"
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "check_targets: utilization %.1f%%, cells %.0f um2 and macros %.0f um2 in a core of %.0f um2" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {$cell_area / $dbu / $dbu}] \
    [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
  exit
}

# Load the power corner, the constraints and the extracted parasitics
# The SPEF goes in after the constraints, because a port load set after it is timed wrongly until the SPEF
# is read again.
read_libraries $power_corner
set clock_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
set ::clock_tree_built [expr {$clock_loads <= 64}]
read_sdc $sdc_file
set spef $::env(TARGETS_SPEF)
set start [clock seconds]
sta::redirect_string_begin
set failed [catch {read_spef $spef} message]
set spef_log [sta::redirect_string_end]
if {$failed} {
  regexp -line {^.*ERROR.*$} $spef_log message
  check idle_power_ratio 0 "read_spef stopped on $spef: [string trim $message]"
  exit
}
set foreign [regexp -all -line {^.*not found.*$} $spef_log]
if {$foreign > 0} {
  regexp -line {^.*not found.*$} $spef_log first
  check idle_power_ratio 0 "$spef names $foreign objects that $design lacks, such as: [string trim $first]"
  exit
}
puts "check_targets: $power_corner corner, parasitics from $spef in [expr {[clock seconds] - $start}] s,\
  clk port drives $clock_loads pins, clock tree [expr {$::clock_tree_built ? "built" : "not built, clocks ideal"}]"

# Check that every loaded net has parasitics
# Unread inputs and buffers left without a load have no wire, so only a driver with a load counts.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  check idle_power_ratio 0 "report_parasitic_annotation gave no count: [string trim $annotation]"
  exit
}
if {$unannotated > 1000} {
  check idle_power_ratio 0 "$unannotated drivers without parasitics in $spef"
  exit
}
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    check idle_power_ratio 0 "report_parasitic_annotation names $name, which is neither pin nor port"
    exit
  }

  # Count a driver whose net cannot be found as loaded
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend loaded $name
  }
}
if {[llength $loaded] > 0 || $partial > 0} {
  check idle_power_ratio 0 "[llength $loaded] loaded nets without parasitics (such as [lindex $loaded 0])\
    and $partial partly annotated in $spef"
  exit
}
puts "check_targets: every loaded net annotated, $unannotated drivers without a load or wire"
if {$phase eq "parasitics"} {
  exit
}

# Find the clock gates
# A gate whose outputs all carry a clock falls in the Clock group of report_power.
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set gates_in_clock 0
foreach gate $gates {
  set in_clock 1
  foreach pin [get_pins -of_objects $gate -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] == 0} {
      set in_clock 0
    }
  }
  incr gates_in_clock $in_clock
}
puts "check_targets: [llength $gates] clock gates, $gates_in_clock of them in the Clock group"

# Report the standard-cell power of each window
# The macros' power is the Macro group, which must hold the SRAMs.
set scene [sta::cmd_scene]
set total_pins [expr {[llength [get_pins -hierarchical *]] + [llength [get_ports *]]}]
set macros [llength [get_cells -quiet -filter "ref_name == $macro_master" *]]
foreach window {load idle} {
  set vcd $work/$window.vcd
  if {![file exists $vcd]} {
    check idle_power_ratio 0 "$vcd is missing"
    exit
  }
  set start [clock seconds]
  sta::redirect_string_begin
  read_vcd -scope TOP/forsythia_mfm_tb/dut $vcd
  set annotation [sta::redirect_string_end]
  if {![regexp {Annotated (\d+) pin activities} $annotation -> annotated]} {
    check idle_power_ratio 0 "read_vcd gave no annotation count for $vcd: [string trim $annotation]"
    exit
  }
  puts "check_targets: $window window from $vcd, $annotated of $total_pins pins annotated\
    in [expr {[clock seconds] - $start}] s"
  if {$annotated < $minimum_annotation * $total_pins} {
    check idle_power_ratio 0 [format "only %.1f%% of the pins have activity in the %s window" \
      [expr {100.0 * $annotated / $total_pins}] $window]
    exit
  }

  # Read the groups back from the report
  set report $work/power_$window.txt
  report_power -scene $scene -digits 6 > $report
  set file [open $report]
  set text [read $file]
  close $file
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]
        || ![string is double -strict $total]} {
      check idle_power_ratio 0 "$report has no $group line"
      exit
    }
    set power($window,$group) $total
  }
  if {$macros > 0 && $power($window,Macro) <= 0} {
    check idle_power_ratio 0 "$report puts no power in the Macro group, where the $macros SRAMs belong"
    exit
  }

  # Sum the clock gates
  set power($window,gates) 0.0
  foreach gate $gates {
    set power($window,gates) [expr {$power($window,gates) + [lindex [sta::instance_power $gate $scene] 3]}]
  }
  set cell_power($window) [expr {$power($window,Total) - $power($window,Macro) - $power($window,Pad)}]
  puts [format "check_targets: %s window: standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f,\
    of which clock gates %.3f), SRAMs %.3f mW" $window [expr {1e3 * $cell_power($window)}] \
    [expr {1e3 * $power($window,Sequential)}] [expr {1e3 * $power($window,Combinational)}] \
    [expr {1e3 * $power($window,Clock)}] [expr {1e3 * $power($window,gates)}] [expr {1e3 * $power($window,Macro)}]]
}

# Write the groups of both windows
set table [open $work/power_groups.txt w]
puts $table "# Generated by scripts/check_targets.tcl from $design and $spef, power in mW at the $power_corner corner"
puts $table [format "%-8s %10s %13s %10s %11s %10s %14s" window sequential combinational clock clock_gates macro standard_cells]
foreach window {load idle} {
  puts $table [format "%-8s %10.3f %13.3f %10.3f %11.3f %10.3f %14.3f" $window \
    {*}[lmap group {Sequential Combinational Clock gates Macro} {expr {1e3 * $power($window,$group)}}] \
    [expr {1e3 * $cell_power($window)}]]
}
close $table

# Compare idle with full load
if {$cell_power(load) <= 0} {
  check idle_power_ratio 0 "no standard-cell power under load"
  exit
}
set ratio [expr {$cell_power(idle) / $cell_power(load)}]
check idle_power_ratio [expr {$ratio <= $idle_ratio_limit}] [format \
  "idle %.3f mW against full load %.3f mW, %.1f%% (limit %.0f%%)" \
  [expr {1e3 * $cell_power(idle)}] [expr {1e3 * $cell_power(load)}] [expr {100 * $ratio}] [expr {100 * $idle_ratio_limit}]]
