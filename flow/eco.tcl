# Timing ECO

source flow/settings.tcl

# Pin the thread count
# The count is fixed here rather than taken from THREADS, so that a change to it reruns the stage
# and the same database always comes out. The detailed router's first pass after a repair walks the
# whole die even where only a few nets changed (about 10% of it in 14 minutes at 4 threads on the
# block's routed database), so the stage takes 12 threads and runs beside nothing else.
set_thread_count 12

# Phases
# The stage runs in three sessions: 'repair' times the extracted routed database, repairs it and routes
# the changed nets globally; 'route' routes them in detail and fills the rows; 'report' extracts the
# result and times it. The detailed router takes most of the machine's memory, so it runs in a session
# that holds no timing data.
set phase repair
if {[info exists ::env(ECO_PHASE)]} {
  set phase $::env(ECO_PHASE)
}
if {$phase ni {repair route report} && ![info exists ::env(ECO_EXTRACT)]} {
  error "eco: unknown phase $phase (repair, route or report)"
}
# Rounds
# The first round repairs the routed database into 7_eco.odb. The second repairs that result again into
# 7_eco2.odb, with the same steps, for what the first round's estimate of its own new nets left short once
# they were routed (on the new tree: a scan-input hold miss of 2.6 ps at FF, estimated at +11.5 ps). A step
# that finds nothing to do in the second round changes nothing.
set eco_name 7_eco
set eco_source $build/7_route.odb
if {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) ne "1"} {
  if {$::env(ECO_ROUND) ne "2"} {
    error "eco: unknown round $::env(ECO_ROUND) (1 or 2)"
  }
  set eco_name 7_eco2
  set eco_source $build/7_eco.odb
}
set repaired_db $build/${eco_name}_repaired.odb
set state_file $build/${eco_name}_state.tcl

# Extract a database in a session of its own
# Extraction rewrites every wire and drops the router's patches, so the session that writes
# 7_eco.odb never extracts before it has written its database.
if {[info exists ::env(ECO_EXTRACT)]} {
  lassign $::env(ECO_EXTRACT) database spef slew_file
  read_db $database
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef

  # List the register and SRAM clock pins by their slew at the typical corner
  # With one corner loaded, a pin's largest slew is that corner's, as sign-off reads it.
  if {$slew_file ne ""} {
    read_libraries typical
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    read_spef $spef
    set channel [open $slew_file w]
    foreach pin [get_pins -hierarchical {*/CLK */clk}] {
      set slew [get_property $pin slew_max]
      if {$slew ne ""} {
        puts $channel [list [get_full_name $pin] $slew]
      }
    }
    close $channel
  }
  exit
}

proc extract {database spef {slew_file {}}} {
  set start [clock seconds]
  exec env ECO_EXTRACT=[list $database $spef $slew_file] [info nameofexecutable] -no_init -no_splash -exit \
    [info script] > $::build/logs/[file rootname [file tail $spef]]_extract.log 2>@ stderr
  puts "eco: extracted $database in [expr {[clock seconds] - $start}] s"
}

# Read the session's peak memory
proc peak_memory {} {
  set channel [open /proc/[pid]/status]
  regexp {VmHWM:\s+(\d+)} [read $channel] -> kilobytes
  close $channel
  return [format "%.1f GB" [expr {$kilobytes / 1048576.0}]]
}

# Report slack, slew, capacitance and fanout at each corner
# Setup is timed with the test pins at 0, as in func. Hold is timed with scan_en free, so that the
# shift paths are covered too.
proc count_violations {args} {
  sta::redirect_string_begin
  {*}$args
  return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}

proc report_corners {file title} {
  global corners
  set paths ""
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  foreach corner $corners {
    set setup($corner) [list [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [count_violations report_checks -scenes $corner -path_delay max -slack_max 0 -group_path_count 100000 -format end]]
    sta::redirect_string_begin
    report_checks -scenes $corner -path_delay max -fields {slew capacitance fanout} -digits 1
    append paths [sta::redirect_string_end]
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  foreach corner $corners {
    set hold($corner) [list [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner] \
      [count_violations report_checks -scenes $corner -path_delay min -slack_max 0 -group_path_count 100000 -format end]]
    sta::redirect_string_begin
    report_checks -scenes $corner -path_delay min -fields {slew capacitance fanout} -digits 1
    append paths [sta::redirect_string_end]
    set electrical($corner) {}
    foreach check {-max_slew -max_capacitance -max_fanout} {
      lappend electrical($corner) [count_violations report_check_types $check -violators -scenes $corner]
    }
  }

  set report [open $file w]
  puts $report "# Generated by flow/eco.tcl $title"
  puts $report "# Setup with scan_en and test_mode at 0, hold and electrical checks with scan_en free, times in ps"
  set header [format "%-8s %9s %10s %7s %9s %10s %7s %6s %6s %6s" corner setup_wns setup_tns failing \
    hold_wns hold_tns failing slew cap fanout]
  puts $report $header
  puts "eco: $title"
  puts "eco: $header"
  foreach corner $corners {
    set line [format "%-8s %9.1f %10.1f %7d %9.1f %10.1f %7d %6d %6d %6d" $corner {*}$setup($corner) \
      {*}$hold($corner) {*}$electrical($corner)]
    puts $report $line
    puts "eco: $line"
  }
  puts $report "\nWorst setup and hold path at each corner\n"
  puts $report $paths
  close $report
}

# Load a database at every corner
# ASAP7 has one set of extraction rules, so the same parasitics serve all three corners. The
# constraints go in ahead of them, because a port load set after read_spef is timed wrongly.
set corners {slow typical fast}
proc load_timing {database spef} {
  global corners sdc_file dont_use
  read_db $database
  read_libraries $corners
  set_parasitics
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set_dont_use $dont_use
  puts "eco: read $database, [llength [[ord::get_db_block] getInsts]] instances, peak [peak_memory]"
}

# Note the nets that connect pins without a wire
proc open_nets {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open [$net getName]
    }
  }
  return $open
}

# Report phase: extract the routed result and time it
if {$phase eq "report"} {
  set eco_spef $build/${eco_name}.spef
  extract $build/${eco_name}.odb $eco_spef $build/${eco_name}_clock_slews_after.txt
  load_timing $build/${eco_name}.odb $eco_spef
  report_corners $reports/${eco_name}_after.txt "after the repair and routing, from $build/${eco_name}.odb and $eco_spef"

  # Count the clock pins over the slew limit at the typical corner
  set over 0
  set channel [open $build/${eco_name}_clock_slews_after.txt]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 1] > 60} {
      incr over
    }
  }
  close $channel
  set report [open $reports/${eco_name}_after.txt a]
  puts $report "Clock pins over 60 ps of slew at the typical corner: $over"
  close $report
  puts "eco: $over clock pins over 60 ps of slew at the typical corner"

  # Measure the spacing between the nets routed here and the clock trunk
  # Each wire of a rerouted net is compared with every trunk wire on its layer nearby. A gap under the
  # trunk rule's spacing on that layer would be a place where the router did not hold the rule.
  source $state_file
  set block [ord::get_db_block]
  proc wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return {}
    }
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    return $boxes
  }
  set bucket [ord::microns_to_dbu 2.0]
  set trunk [dict create]
  set rule_spacing [dict create]
  set trunk_count 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {[$net getSigType] ne "CLOCK" || $rule eq "NULL"} {
      continue
    }
    incr trunk_count
    foreach box [wire_boxes $net] {
      lassign $box layer x0 y0 x1 y1
      if {![dict exists $rule_spacing $layer]} {
        dict set rule_spacing $layer [[$rule getLayerRule [[[ord::get_db] getTech] findLayer $layer]] getSpacing]
      }
      for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
        for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
          dict lappend trunk "$layer,$i,$j" [list $x0 $y0 $x1 $y1 [$net getName]]
        }
      }
    }
  }
  set closest [dict create]
  set under [dict create]
  set compared 0
  foreach name $routed_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    foreach box [wire_boxes $net] {
      lassign $box layer x0 y0 x1 y1
      set seen {}
      for {set i [expr {$x0 / $bucket - 1}]} {$i <= $x1 / $bucket + 1} {incr i} {
        for {set j [expr {$y0 / $bucket - 1}]} {$j <= $y1 / $bucket + 1} {incr j} {
          if {![dict exists $trunk "$layer,$i,$j"]} {
            continue
          }
          foreach other [dict get $trunk "$layer,$i,$j"] {
            lassign $other a0 b0 a1 b1 owner
            set dx [expr {max(0, max($a0 - $x1, $x0 - $a1))}]
            set dy [expr {max(0, max($b0 - $y1, $y0 - $b1))}]
            set gap [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
            if {$gap > $bucket} {
              continue
            }
            incr compared
            if {![dict exists $closest $layer] || $gap < [dict get $closest $layer]} {
              dict set closest $layer $gap
            }
            if {$gap < [dict get $rule_spacing $layer] && "$owner $x0 $y0" ni $seen} {
              lappend seen "$owner $x0 $y0"
              dict incr under $layer
            }
          }
        }
      }
    }
  }
  set report [open $reports/${eco_name}_clock_spacing.txt w]
  puts $report "# Generated by flow/eco.tcl: wires of the [llength $routed_names] nets routed in the eco stage against the\
    wires of the $trunk_count clock nets with a non-default rule, within 2 um on the same layer"
  puts $report [format "%-6s %12s %14s %18s" layer rule_um closest_um "under the rule"]
  foreach layer [lsort [dict keys $rule_spacing]] {
    set line [format "%-6s %12.3f %14s %18d" $layer [ord::dbu_to_microns [dict get $rule_spacing $layer]] \
      [expr {[dict exists $closest $layer] ? [format %.3f [expr {[dict get $closest $layer] / double([ord::microns_to_dbu 1.0])}]] : "none near"}] \
      [expr {[dict exists $under $layer] ? [dict get $under $layer] : 0}]]
    puts $report $line
    puts "eco: clock spacing $line"
  }
  close $report
  puts "eco: $compared wire pairs within 2 um compared with the clock trunk"

  puts "eco: done, peak [peak_memory]"
  exit
}

# Route phase: route the changed nets in detail and fill the rows
if {$phase eq "route"} {
  read_db $repaired_db
  source $state_file
  set block [ord::get_db_block]
  puts "eco: read $repaired_db, $touched_count nets to route, peak [peak_memory]"
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # Note the nets that keep their wires
  # Every net keeps its non-default rule. The tree's rule leaves M1 and M2 at the default spacing, so the
  # router judges kept wires as it laid them.
  set kept_wires [dict create]
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set kept_wires [$net getName] 1
    }
  }
  puts "eco: [dict size $kept_wires] nets keep their wires"

  # Take up the wires of the named nets
  # An incremental detailed route keeps every existing wire as it is, so a net must lose its wire to
  # be routed anew.
  proc take_up {names} {
    global kept_wires
    set taken 0
    foreach name $names {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict unset kept_wires $name
        incr taken
      }
    }
    return $taken
  }

  # Count the first pass's violations that lie only between kept wires
  # The report escapes brackets in names, and a source may also be a cell or a blockage.
  proc count_kept_violations {report} {
    global kept_wires
    if {![file exists $report]} {
      error "eco: the router wrote no report for its first pass ($report)"
    }
    set channel [open $report]
    set total 0
    set kept 0
    while {[gets $channel line] >= 0} {
      if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
        continue
      }
      incr total
      set all_kept 1
      foreach source $sources {
        if {![regexp {^net:(.+)$} $source -> name]} {
          continue
        }
        set name [string map {\\ {}} $name]
        if {$name ni {VDD VSS} && ![dict exists $kept_wires $name]} {
          set all_kept 0
        }
      }
      incr kept $all_kept
    }
    close $channel
    return [list $total $kept]
  }

  if {$touched_count == 0} {
    puts "eco: no net changed, so detailed routing is left out"
  } else {
    # The router can stop with DRT-1231 on a pin of an untouched net beside a new cell. Those nets
    # then lose their wires too and the router runs again, three times at most. Each pass writes its
    # violations, because the first pass on the routed useful-skew layout read 1,618 spacing violations
    # on M1 and M2 between nets that it had not touched, which its incremental passes cannot repair.
    set_debug_level DRT report 1
    set start [clock seconds]
    for {set attempt 1} {1} {incr attempt} {
      utl::teeStringBegin
      set failed [catch {detailed_route -output_drc $reports/${eco_name}_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1} message]
      set log [utl::teeStringEnd]
      if {!$failed} {
        break
      }
      if {$message ne "DRT-1231" || $attempt == 3} {
        error "eco: detailed routing stopped on attempt $attempt ($message)"
      }
      set nets {}
      foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
        set split [string last / $pin]
        set owner [string range $pin 0 [expr {$split - 1}]]
        set terminal [string range $pin [expr {$split + 1}] end]
        if {[catch {
          if {$owner eq "PIN"} {
            lappend nets [[[$block findBTerm $terminal] getNet] getName]
          } else {
            lappend nets [[[[$block findInst $owner] findITerm $terminal] getNet] getName]
          }
        }]} {
          error "eco: DRT-1231 names $pin, which is no connected pin of the database"
        }
      }
      set taken [take_up [lsort -unique $nets]]
      if {$taken == 0} {
        error "eco: DRT-1231 on attempt $attempt, on nets that have no wires left to take up"
      }
      puts "eco: DRT-1231 on attempt $attempt, [llength $nets] pins without access, $taken more wires taken up"
    }
    set violations [detailed_route_num_drvs]
    puts "eco: routed in [expr {[clock seconds] - $start}] s on attempt $attempt, $violations violations,\
      peak [peak_memory]"
    lassign [count_kept_violations $reports/${eco_name}_drc.rpt-0.rpt] first_pass kept_only
    puts "eco: $first_pass violations after the first pass, $kept_only of them only between kept wires\
      and the supplies or cells"
    if {$violations > 0} {
      error "eco: $violations routing violations remain, see $reports/${eco_name}_drc.rpt"
    }
  }

  # Check that every net that had a wire before the repair has one now
  set open {}
  foreach name [open_nets] {
    if {$name ni $open_before} {
      lappend open $name
    }
  }
  if {[llength $open] > 0} {
    error "eco: [llength $open] nets without wires after routing, such as [lindex $open 0]"
  }

  # Fill the rows
  filler_placement $fill_cells
  global_connect
  check_placement

  write_db $build/${eco_name}.odb
  puts "eco: wrote $build/${eco_name}.odb, peak [peak_memory]"
  exit
}

# Repair phase: extract and time the routed database
set route_spef $build/${eco_name}_route.spef
set clock_slews $build/${eco_name}_clock_slews.txt
extract $eco_source $route_spef $clock_slews
load_timing $eco_source $route_spef
set block [ord::get_db_block]

set open_before [open_nets]
puts "eco: [llength $open_before] nets without wires before the repair"

report_corners $reports/${eco_name}_before.txt "before the repair, from $eco_source and $route_spef"

# Take out the fillers
remove_fillers

# Note each cell's master, place and nets
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_state $inst]
}

# Name a cell's footprint, which its three threshold flavors share
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}

# Swap thresholds on the paths under the setup margin
# The kit's three threshold flavors of a cell differ only in their implant layers, so a swap keeps every
# wire. Each data-path cell on the worst path to an endpoint under the margin takes its SLVT flavor,
# registers included, round by round. Clock buffers and clock gates are left alone, so that the tree keeps
# one threshold. The swaps are made in the database, because repair_timing's own swaps stopped
# this session in the global router's net callback (segmentation fault in GlobalRouter::addDirtyNet), and
# inside the incremental round they took up the wires of every net on a swapped cell. The margins are the
# hand-off's 10 ps at every corner, and 2 ps more for the nets that this session estimates from the
# global router.
set setup_margin 12
set hold_margin 12
set_case_analysis 0 [get_ports {scan_en test_mode}]
set threshold_swaps 0
for {set round 1} {$round <= 10} {incr round} {
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
      -group_path_count 10000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      set output [$inst getFirstOutput]
      if {[string match ICG* $name] || ($output ne "NULL" && [$output getNet] ne "NULL"
          && [[$output getNet] getSigType] eq "CLOCK")} {
        continue
      }
      if {[regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} fast_name]} {
        dict set candidates [$inst getName] $fast_name
      }
    }
  }
  if {[dict size $candidates] == 0} {
    break
  }
  dict for {name fast_name} $candidates {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $fast_name]
    incr threshold_swaps
  }
  puts "eco: swap round $round, [dict size $candidates] cells to SLVT, worst setup [format %.1f [sta::worst_slack -max]] ps"
}
unset_case_analysis [get_ports {scan_en test_mode}]
puts "eco: $threshold_swaps threshold swaps, [llength [open_nets]] nets without wires after them"

# Match the global router's settings
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
foreach {layer adjustment} {M2 0.55 M3 0.45} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -global -right $cell_padding

# Start the incremental round
# Unchanged nets keep their extracted parasitics, and each changed net is estimated from the global
# router. Its routes carry no timing weight, because the slack updates for critical nets take most of
# its time on this block.
set start [clock seconds]
# The incremental round starts from the guides stored in the database, so that every net that keeps its
# wire keeps the guide it was routed in. The trunk rule is lifted for the round, because the global-route
# stage's incremental round stopped on it with a usage count below zero (GRT-0116), and goes back on
# before the database is written, so the detailed router holds it.
set lifted_rules [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set lifted_rules [$net getName] [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
global_route -start_incremental -critical_nets_percentage 0
est::set_parasitics_src detailed_routing

# Repair slew, capacitance and fanout
# repair_design stops with RSZ-0074 on this block's routed database even after a fresh global route
# (net5602, a four-pin net inside one routing tile), and without the incremental round it crashes. It
# runs only where the routed database has a slew, capacitance or fanout violation at some corner, so
# that such a violation still fails the stage rather than pass unrepaired.
set electrical 0
foreach corner $corners {
  foreach check {-max_slew -max_capacitance -max_fanout} {
    incr electrical [count_violations report_check_types $check -violators -scenes $corner]
  }
}
if {$electrical > 0} {
  repair_design
} else {
  puts "eco: no slew, capacitance or fanout violation at any corner, so design repair is left out"
}

# Split the clock leaves that miss the slew limit
# A few leaf buffers of the tree stand 40 to 90 um from some of their registers, whose clock pins then
# reach 60 to 85 ps of slew at the typical corner against the 60 ps limit (sign-off of the useful-skew
# layout). Each such group of registers gets a leaf buffer of its own at its centroid, ahead of the timing
# repair, which then sees the later arrival. The split takes every pin above 55 ps, so that a group just
# under the limit does not stay behind on a leaf that barely meets it.
set clock_slew_limit 55
set clock_split_buffer BUFx8_ASAP7_75t_SL
set split_groups [dict create]
set channel [open $clock_slews]
set listed 0
while {[gets $channel line] >= 0} {
  lassign $line pin_name slew
  incr listed
  if {$slew <= $clock_slew_limit} {
    continue
  }
  set pin [get_pins $pin_name]
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {![$master isSequential] && ![$master isBlock]} {
    continue
  }
  dict lappend split_groups [[$iterm getNet] getName] $pin_name
}
close $channel
if {$listed < 1000} {
  error "eco: $clock_slews lists only $listed clock pins"
}
set split_count 0
dict for {net_name pin_names} $split_groups {
  set sum_x 0
  set sum_y 0
  foreach pin_name $pin_names {
    set inst [[sta::sta_to_db_pin [get_pins $pin_name]] getInst]
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pin_names]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]

  # Build the buffer in the database
  # insert_buffer stops with a floating-point exception in this session, whose placer holds no grid yet.
  # The detailed placer legalizes the buffer below.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_split_buffer] eco_clock_split_$split_count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  set net [$block findNet $net_name]
  set split_net [odb::dbNet_create $block eco_clock_split_net_$split_count]
  $split_net setSigType CLOCK
  foreach pin_name $pin_names {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    $iterm disconnect
    $iterm connect $split_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $split_net
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  puts "eco: $net_name split, $count clock pins to a buffer at $location"
  incr split_count
}
puts "eco: $split_count clock leaves split"

# Repair setup with the test pins at 0 where swaps were not enough
# Registers and clock gates are held, because a resized one would lose the wire of its clock net and the
# router would lay that branch of the balanced tree out afresh. Buffering is left out, because it stopped
# with RSZ-0074 on the first routed database, and buffer removal would undo hold buffers. Pin swaps are
# left out too. On the routed database of release 1.0, five of them took the worst setup path from 0.0 to
# 12.0 ps with the changed nets estimated, and to -4.4 ps once routed, because two of them had moved the
# late input of an OA211 onto its slower pin.
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap
}
unset_case_analysis [get_ports {scan_en test_mode}]
foreach inst $held {
  $inst setDoNotTouch 0
}

# Delay the clock of the registers that swaps and sizing left short of setup
# Each register that still captures a path under the margin gets one more SLVT delay buffer ahead of its
# clock pin a round, as long as every path that it launches keeps the margin after one more step. The
# buffers are built in the database, as the clock splits above are, and the registers are listed in the
# report, because each one widens the clock skew by its delay.
set skew_buffer BUFx4_ASAP7_75t_SL
set skew_step 20.0
set skewed [dict create]
set skew_count 0
for {set round 0} {$round < 4} {incr round} {

  # Find the registers under case analysis, then build their buffers without it
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set worst [sta::worst_slack -max -scene slow]
  set chosen {}
  if {$worst < $setup_margin} {
    # Each search frees the path ends of the one before it, so the capturing registers are named first
    # and the paths that each launches are searched only once that list is read.
    set capturing {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin -group_path_count 1000 \
        -endpoint_path_count 1] {
      set iterm [sta::sta_to_db_pin [$path_end pin]]
      if {$iterm eq "" || $iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL"} {
        continue
      }
      lappend capturing [$inst getName]
    }
    foreach name [lsort -unique $capturing] {
      set launched [find_timing_paths -from [get_pins "$name/CLK"] -path_delay max -scenes slow -group_path_count 1]
      set spare [expr {[llength $launched] ? [[lindex $launched 0] slack] * 1e12 : 1000.0}]
      if {$spare - $skew_step >= $setup_margin} {
        lappend chosen $name
      }
    }
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  puts [format "eco: skew round %d, worst setup %.1f ps, %d registers to delay" $round $worst [llength $chosen]]
  if {[llength $chosen] == 0} {
    break
  }
  foreach name [lsort -unique $chosen] {
    set inst [$block findInst $name]
    set clock_iterm [$inst findITerm CLK]
    set clock_net [$clock_iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $skew_buffer] eco_skew_$skew_count]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    set skew_net [odb::dbNet_create $block eco_skew_net_$skew_count]
    $skew_net setSigType CLOCK
    $clock_iterm disconnect
    $clock_iterm connect $skew_net
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $skew_net
    dict incr skewed $name
    incr skew_count
  }
}
set channel [open $reports/${eco_name}_skew.txt w]
puts $channel "# Generated by flow/eco.tcl: registers whose clock the eco stage delays for setup, with the buffer count"
dict for {name count} $skewed {
  puts $channel "$name $count"
}
close $channel
puts "eco: [dict size $skewed] registers delayed by $skew_count clock buffers for setup"

# Repair hold with scan_en free
# Hold buffers may not take setup below its margin. The scan inputs are repaired against their constraint
# as written. This session's three corners pick another reference register for their input delays than
# sign-off does, so their hold reads up to 5.1 ps better here (scan_in[15] at SS), but lowering the delay
# for the repair cannot be undone in the session. The sign-off constraints' own procedures refuse to unset or
# replace an input delay with a reference pin, and a second set_input_delay -add_delay keeps the lower
# minimum, so the table after the repair read the scan inputs 10 ps low. On the routed database of
# release 1.0 they have 13.5 ps or more at sign-off, so they need no repair against the 10 ps margin.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use $dont_use
report_checks -from [get_ports {scan_in[*]}] -path_delay min -format end
puts "eco: repaired in [expr {[clock seconds] - $start}] s, peak [peak_memory]"
report_corners $reports/${eco_name}_repaired.txt "after the repair, with the changed nets estimated"

# Legalize the new and resized cells
# Every other placed cell, a threshold swap included, is locked while the placer runs, so that it keeps
# its place and its wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
      && [footprint [lindex [dict get $cells $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets whose pins were added, removed, resized, moved or reconnected
# A cell that only changed nets touches those nets alone, so that a hold buffer ahead of a register
# leaves the register's clock net alone.
set touched [dict create]
array set counts {added 0 swapped 0 resized 0 moved 0 reconnected 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_state $inst]
  if {![dict exists $cells $name]} {
    incr counts(added)
    set changed [lindex $now 3]
  } else {
    set was [dict get $cells $name]
    dict unset cells $name
    if {$was eq $now} {
      continue
    }
    if {[lindex $was 0] ne [lindex $now 0] && [footprint [lindex $was 0]] eq [footprint [lindex $now 0]]
        && [lrange $was 1 end] eq [lrange $now 1 end]} {
      incr counts(swapped)
      continue
    } elseif {[lindex $was 0] ne [lindex $now 0]} {
      incr counts(resized)
      set changed [concat [lindex $was 3] [lindex $now 3]]
    } elseif {[lrange $was 1 2] ne [lrange $now 1 2]} {
      incr counts(moved)
      set changed [concat [lindex $was 3] [lindex $now 3]]
    } else {
      incr counts(reconnected)
      set changed {}
      dict for {mterm net} [lindex $was 3] {
        if {![dict exists [lindex $now 3] $mterm] || [dict get [lindex $now 3] $mterm] ne $net} {
          lappend changed $mterm $net
        }
      }
      dict for {mterm net} [lindex $now 3] {
        if {![dict exists [lindex $was 3] $mterm] || [dict get [lindex $was 3] $mterm] ne $net} {
          lappend changed $mterm $net
        }
      }
    }
  }
  foreach {mterm net} $changed {
    dict set touched $net 1
  }
}
foreach name [dict keys $cells] {
  foreach {mterm net} [lindex [dict get $cells $name] 3] {
    dict set touched $net 1
  }
}

# Take up the wires of those nets
# An incremental detailed route keeps every existing wire as it is, so a changed net must lose its
# wire to be routed anew. The repair has already taken up most of them.
set clock_nets 0
set taken 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
puts "eco: $counts(added) cells added, $counts(swapped) threshold swaps, $counts(resized) resized, $counts(moved) moved, $counts(reconnected) reconnected,\
  [dict size $cells] removed, [dict size $touched] nets touched ($clock_nets clock), $taken more wires taken up"

# Route the touched nets globally
# Route everything globally again if the incremental round fails, as the global-route stage does. Nets
# that keep their wires are not routed again in detail.
if {[catch {global_route -end_incremental -congestion_report_file $reports/${eco_name}_congestion.rpt} message]} {
  puts "eco: the incremental round stopped ($message), so every net is routed globally again"
  global_route -congestion_report_file $reports/${eco_name}_congestion_full.rpt
}
dict for {name rule} $lifted_rules {
  [$block findNet $name] setNonDefaultRule $rule
}

# Count the nets left without wires
# The global router also takes up the wires of every net on a cell that changed inside the incremental
# round, threshold swaps included.
set unrouted 0
set routed_names {}
foreach name [open_nets] {
  if {$name ni $open_before} {
    incr unrouted
    lappend routed_names $name
  }
}
puts "eco: $unrouted nets to route in detail"

# Hand the database to the route phase
# The guides of the global route are kept in the database.
write_db $repaired_db
set channel [open $state_file w]
puts $channel "# Generated by flow/eco.tcl in its repair phase for its route phase"
puts $channel [list set open_before $open_before]
puts $channel [list set touched_count $unrouted]
puts $channel [list set routed_names $routed_names]
close $channel
puts "eco: wrote $repaired_db, peak [peak_memory]"
