# Clock tree

source flow/settings.tcl
read_db $build/5_place.odb
read_libraries
set_parasitics
read_sdc $sdc_file
set_dont_use $dont_use
set block [ord::get_db_block]
puts "cts: read $build/5_place.odb"

# Take the SRAM clock pins off the root
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of their
# registers, so each SRAM is hung on a register leaf after the tree is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
  }
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins held back"

# Build the trees
# M5 carries the clock, so the tree is sized with its resistance, not the platform's average.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -dont_use_dummy_load \
  -repair_clock_nets
set_propagated_clock [all_clocks]
write_db $build/6_cts_tree.odb

# Give each SRAM a leaf of its own beside the nearest ungated leaf of its tree
# A leaf net is driven by a tree buffer whose path from the root passes no clock gate, so the SRAM
# keeps a free-running clock.
proc tree_leaves {net} {
  set leaves {}
  set has_sink 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {[string match "BUF*" [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend leaves {*}[tree_leaves [$output getNet]]
    } else {
      set has_sink 1
    }
  }
  if {$has_sink} {
    lappend leaves $net
  }
  return $leaves
}
set clock_sram_buffer BUFx8_ASAP7_75t_L
set sram_count 0
foreach {pin root} $sram_clocks {
  set inst [$pin getInst]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  set leaves [tree_leaves $root]
  if {[llength $leaves] == 0} {
    error "cts: no ungated leaf under [$root getName] for [$inst getName]"
  }
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getBBox]
        set distance [expr {abs(([$driver xMin] + [$driver xMax]) / 2 - $x) + abs(([$driver yMin] + [$driver yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }

  # Drive the SRAM from a buffer of its own beside its pin, a sibling of the nearest leaf buffer
  # The pin's load would otherwise slow the leaf's registers, so the macro gets the leaf's arrival
  # without sharing its net.
  set leaf_driver ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  set feed ""
  foreach iterm [$leaf_driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set feed [$iterm getNet]
    }
  }
  if {$feed eq ""} {
    error "cts: leaf driver [$leaf_driver getName] of [$best getName] has no input net"
  }
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set buffer_x [expr {$x + $side * [ord::microns_to_dbu 2.0]}]
  set buffer_y [expr {$y - [ord::microns_to_dbu 1.0]}]
  set name "sram_clock_buffer_$sram_count"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_sram_buffer] $name]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  set net [odb::dbNet_create $block "sram_clock_net_$sram_count"]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $pin connect $net
  incr sram_count
  puts [format "cts: %s on %s beside its pin, fed from %s (leaf %s, %.1f um away)" [$inst getName] $name \
    [$feed getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# Balance the branches of the core tree
# The tree builder balances the clock gates as one group against the free registers, so the registers
# behind each gate arrive later by the gate's own subtree. Each early branch (a clock gate, a leaf of
# the free tree, or an SRAM's own buffer) gets delay buffers at its input up to the latest branch as
# first measured. A later round adds only where a branch is still a whole buffer short, because a
# buffer too many can't be taken back.
set ::clock_tree_built 1
set clock_balance_buffer BUFx4_ASAP7_75t_L
set balance_step 26.0
proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc clock_branch {net} {
  global branch_of
  set name [$net getName]
  if {[info exists branch_of($name)]} {
    return $branch_of($name)
  }
  set branch ""
  set current $net
  while {$current ne "NULL"} {
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {$branch eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      set branch [$driver getName]
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      break
    }
    set input [clock_input $driver]
    if {$input eq "NULL"} {
      break
    }
    set current [$input getNet]
  }
  set branch_of($name) $branch
  return $branch
}
proc branch_arrivals {} {
  set arrivals [dict create]
  set latencies [::clock_arrival::latencies]
  dict for {pin corners} [dict get $latencies clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set branch [clock_branch [$iterm getNet]]
    if {$branch ne ""} {
      dict lappend arrivals $branch [expr {[dict get $corners slow] * 1e12}]
    }
  }
  return $arrivals
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
estimate_parasitics -placement
set delayed 0
for {set round 0} {$round < 4} {incr round} {
  set arrivals [branch_arrivals]
  set all {}
  set latest 0.0
  dict for {branch times} $arrivals {
    lappend all {*}$times
    set latest [expr {max($latest, [mean $times])}]
  }
  if {$round == 0} {
    set target $latest
  }
  set means [lsort -real [lmap times [dict values $arrivals] {mean $times}]]
  puts [format "cts: branch means at 10, 50, 90 and 99%% %.1f %.1f %.1f %.1f ps" \
    {*}[lmap q {0.1 0.5 0.9 0.99} {lindex $means [expr {int($q * ([llength $means] - 1))}]}]]
  puts [format "cts: round %d, %d branches, clk arrival %.1f to %.1f ps, latest branch mean %.1f ps" $round \
    [dict size $arrivals] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $latest]
  set added 0
  dict for {branch times} $arrivals {
    if {$round == 3} {
      break
    }
    set count [expr {int(($target - [mean $times]) / $balance_step + 0.3)}]
    if {$count <= 0} {
      continue
    }
    set inst [$block findInst $branch]
    set load [get_pins -quiet "[$inst getName]/[[[clock_input $inst] getMTerm] getName]"]
    if {[llength $load] != 1} {
      error "cts: no clock input found on branch $branch"
    }
    set box [$inst getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    for {set i 0} {$i < min($count, 6)} {incr i} {
      insert_buffer -load_pins $load -buffer_cell $clock_balance_buffer -location $location \
        -buffer_name clock_balance_$delayed -net_name clock_balance_net_$delayed
      incr delayed
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
  unset -nocomplain branch_of
}
puts "cts: $delayed delay buffers balance the core tree"

# Match the AXI4-Lite tree to the core tree
# Every path between the two clocks is timed in one core cycle, so the smaller tree is delayed at its
# root until the mean register arrivals agree within one buffer.
set ::clock_tree_built 1
estimate_parasitics -placement
set axil_root [[$block findBTerm s_axil_aclk] getNet]
set root_box [[lindex [$axil_root getBTerms] 0] getBBox]
set root_xy [list [ord::dbu_to_microns [$root_box xMin]] [expr {[ord::dbu_to_microns [$root_box yMin]] + 1.0}]]
for {set added 0} {$added < 40} {incr added} {
  set core_arrival [mean_clock_arrival clk slow]
  set axil_arrival [mean_clock_arrival s_axil_aclk slow]
  if {$core_arrival - $axil_arrival < 10.0} {
    break
  }
  insert_buffer -net [$axil_root getName] -buffer_cell $clock_delay_buffer -location $root_xy \
    -buffer_name axil_delay_$added -net_name axil_delay_net_$added
  estimate_parasitics -placement
}
puts [format "cts: mean arrival %.1f ps on clk, %.1f ps on s_axil_aclk after %d delay buffers" \
  $core_arrival $axil_arrival $added]

# Legalize the tree buffers
set_placement_padding -global -right $cell_padding
detailed_placement
estimate_parasitics -placement

# Time against the built tree
# The port budgets count from the mean arrival at the registers, so the constraints are read again.
read_sdc $sdc_file
report_clock_latency > $reports/6_cts_latency.txt
report_clock_skew -setup >> $reports/6_cts_latency.txt
report_clock_skew -hold >> $reports/6_cts_latency.txt

# Lend clock time to late data (useful skew)
# A register whose data arrives late, while the paths that it launches have time to spare, gets delay
# buffers of its own on its clock pin, beside it, so that it captures later. Each round adds one
# buffer ahead of each register that is still short of the target, as long as the paths it launches
# keep the target after one more step. Clock gates are left alone, since a later gate delays its
# whole branch. The registers so delayed are listed in the report, and the clock report names them.
# Slack and time limits are in the constraints' ps, but a path's own slack is in seconds.
set skew_target 25.0
set skew_step 18.0
set skew_buffer BUFx2_ASAP7_75t_L
set skewed [dict create]
set skew_buffers 0
set_case_analysis 0 [get_ports {scan_en test_mode}]
for {set round 0} {$round < 4} {incr round} {
  set added 0
  # The endpoints are listed by name first, since each search below frees the paths of the one before.
  set late {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $skew_target] {
    lappend late [get_full_name [$path pin]]
  }
  foreach pin_name $late {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$master isSequential] || [string match ICG* [$master getName]]
        || [$master findMTerm CLK] eq "NULL"} {
      continue
    }
    set clock_pin [get_pins "[get_full_name [get_cells -of_objects $pin]]/CLK"]
    set launched [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1]
    set spare [expr {[llength $launched] ? [[lindex $launched 0] slack] * 1e12 : 1000.0}]
    if {$spare - $skew_step < $skew_target} {
      continue
    }
    set box [$inst getBBox]
    insert_buffer -load_pins $clock_pin -buffer_cell $skew_buffer \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name useful_skew_$skew_buffers -net_name useful_skew_net_$skew_buffers
    dict incr skewed [$inst getName]
    incr skew_buffers
    incr added
  }
  estimate_parasitics -placement
  puts [format "cts: useful skew round %d, %d buffers added, worst slack %.1f ps" $round $added \
    [sta::worst_slack -max]]
  if {$added == 0} {
    break
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]
set channel [open $reports/6_cts_useful_skew.txt w]
puts $channel "# Generated by flow/cts.tcl: registers given a later clock (useful skew), with the buffer count"
dict for {name count} $skewed {
  puts $channel "$name $count"
}
close $channel
puts "cts: useful skew delays [dict size $skewed] registers with $skew_buffers buffers"

# Repair setup, then hold
# Setup is repaired with the test pins at their functional values. The flow leaves scan_en and
# test_mode free so that shift paths get hold repair, but a one-cycle setup check on them at 833 ps
# belongs to no mode, since shift runs at 5 ns.
# Gate cloning is left out, because a cloned clock gate splits a branch of the built tree.
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_gate_cloning
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 15
repair_design
detailed_placement
check_placement -verbose
puts "cts: repaired"

# Report with the test pins held
estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max > $reports/6_cts_timing.txt
report_worst_slack -min >> $reports/6_cts_timing.txt
report_tns >> $reports/6_cts_timing.txt
report_checks -path_delay max -group_path_count 5 >> $reports/6_cts_timing.txt
report_checks -path_delay min -group_path_count 5 >> $reports/6_cts_timing.txt
unset_case_analysis [get_ports {scan_en test_mode}]
puts "cts: [exec head -3 $reports/6_cts_timing.txt]"

write_db $build/6_cts.odb
puts "cts: wrote $build/6_cts.odb"
