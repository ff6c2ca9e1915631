# Clock tree

source flow/settings.tcl
set small_gate_args {-sink_clustering_size 30 -sink_clustering_max_diameter 40 -sink_clustering_buffer BUFx6f_ASAP7_75t_SL}
set large_gate_args {-sink_clustering_size 40 -sink_clustering_max_diameter 50 -sink_clustering_buffer BUFx8_ASAP7_75t_SL}
set small_gate_root BUFx8_ASAP7_75t_SL
set root_args {-sink_clustering_size 12 -sink_clustering_max_diameter 25 -sink_clustering_buffer BUFx8_ASAP7_75t_SL}

# Take the SRAM clock pins off the root
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of their
# registers, so each SRAM is hung on a register leaf after the tree is built.
proc hold_back_srams {} {
  global macro_master
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
      set pin [$inst findITerm clk]
      lappend held $pin [$pin getNet]
      $pin disconnect
    }
  }
  return $held
}

# Build the trees under the clock gates, in sessions of their own
# The tree builder stops (CTS-0065) when it is called twice in one session. Gates with up to 100 registers
# get clusters of 30 registers driven by BUFx6f, and the larger gates clusters of 40 driven by BUFx8.
# The gates turn SLVT first, so that every cell of the tree has one threshold.
if {[info exists ::env(CTS_PHASE)]} {
  set phase $::env(CTS_PHASE)
  read_db [expr {$phase eq "small" ? "$build/5_place.odb" : "$build/6_cts_small.odb"}]
  read_libraries
  set_parasitics
  read_sdc $sdc_file
  set_dont_use $dont_use
  set block [ord::get_db_block]
  set sram_clocks [hold_back_srams]
  set gated_nets {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master]} {
      continue
    }
    if {[string match *_75t_L $master]} {
      $inst swapMaster [[ord::get_db] findMaster [string map {_75t_L _75t_SL} $master]]
    }
    set net [[$inst findITerm GCLK] getNet]
    set registers [llength [$net getITerms]]
    if {($phase eq "small") == ($registers <= 101)} {
      lappend gated_nets [$net getName]
    }
  }
  set arguments [expr {$phase eq "small" ? $small_gate_args : $large_gate_args}]
  set_wire_rc -clock -layer M5
  set root_buffer [expr {$phase eq "small" ? $small_gate_root : $clock_root_buffer}]
  clock_tree_synthesis -clk_nets [join $gated_nets " "] -root_buf $root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable {*}$arguments -no_insertion_delay -apply_ndr none -dont_use_dummy_load
  foreach {pin net} $sram_clocks {
    $pin connect $net
  }
  write_db $build/6_cts_$phase.odb
  puts "cts: [llength $gated_nets] trees under $phase clock gates in $build/6_cts_$phase.odb"
  exit
}
foreach phase {small large} {
  exec env CTS_PHASE=$phase [info nameofexecutable] -no_init -no_splash -exit [info script] \
    > $build/logs/6_cts_$phase.log 2>@ stderr
  puts "cts: built the trees under the $phase clock gates"
}

read_db $build/6_cts_large.odb
read_libraries
set_parasitics
read_sdc $sdc_file
set_dont_use $dont_use
set block [ord::get_db_block]
puts "cts: read $build/6_cts_large.odb"
set sram_clocks [hold_back_srams]
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins held back"

# Build the root trees
# A clock gate that the tree builder cloned in the first session carries registers on a net of its own,
# which gets its tree here.
set roots {clk s_axil_aclk}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend roots [$net getName]
      puts "cts: [$net getName] under [$inst getName] has no tree yet"
      break
    }
  }
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [join $roots " "] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable {*}$root_args -no_insertion_delay -apply_ndr none -dont_use_dummy_load -repair_clock_nets
set_propagated_clock [all_clocks]
write_db $build/6_cts_tree.odb

# Hang the large clock gates one level higher
# Below a gate with more than 100 registers the tree builder puts three buffers, against two below the
# smaller gates, so each large gate takes its clock from the input of the root-tree buffer that drove it.
proc subtree_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      incr sinks [subtree_sinks [[$inst findITerm Y] getNet]]
    } else {
      incr sinks
    }
  }
  return $sinks
}
set hoisted 0
set emptied 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach inst $gates {
  if {[subtree_sinks [[$inst findITerm GCLK] getNet]] <= 100} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set upper [[$driver findITerm A] getNet]
  if {[llength [$upper getBTerms]] > 0} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $upper
  incr hoisted

  # Remove the buffer if the gate was its only load
  if {[llength [$leaf getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
    incr emptied
  }
}
puts "cts: $hoisted large clock gates hang one level higher, $emptied buffers left without loads removed"

# Order the scan chains by clock leaf
# The order changes connections in the database, which the parasitics estimated later must see, so it
# comes ahead of the first estimate (repair_design stopped with EST-0104 when it came after).
source flow/scan_order.tcl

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
set clock_sram_buffer BUFx8_ASAP7_75t_SL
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

# Balance the branches of each tree
# The gated trees are built apart from the root tree, so nothing balances them against each other. Each
# early branch (a clock gate, the registers of a root leaf, or an SRAM's own buffer) gets delay buffers
# at its input up to the latest branch as first measured, and a later round adds only where a branch is
# still 0.7 of a buffer short, because a buffer too many can't be taken back.
set ::clock_tree_built 1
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
proc branch_arrivals {clock} {
  global branch_pins
  set branch_pins [dict create]
  set arrivals [dict create]
  set latencies [::clock_arrival::latencies]
  dict for {pin corners} [dict get $latencies $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    set branch [clock_branch [$iterm getNet]]
    if {$branch ne ""} {
      dict lappend arrivals $branch [expr {[dict get $corners slow] * 1e12}]
      dict lappend branch_pins $branch $pin
    }
  }
  return $arrivals
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
estimate_parasitics -placement
set delayed 0
set shared_buffers 0
foreach balanced_clock {clk s_axil_aclk} {
for {set round 0} {$round < 4} {incr round} {
  set arrivals [branch_arrivals $balanced_clock]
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
  puts [format "cts: round %d, %d branches, %s arrival %.1f to %.1f ps, latest branch mean %.1f ps" $round \
    [dict size $arrivals] $balanced_clock [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $latest]
  set added 0
  set counts [dict create]
  dict for {branch times} $arrivals {
    dict set counts $branch [expr {int(($target - [mean $times]) / $balance_step + 0.3)}]
  }

  # Share delay between the branches of one leaf net
  # Where every load of a tree net starts a branch, the smallest delay that they all need goes ahead of the
  # net's driver, so one buffer serves them all.
  if {$round < 3} {
    set groups [dict create]
    dict for {branch count} $counts {
      set inst [$block findInst $branch]
      if {[string match ICG* [[$inst getMaster] getName]] || [string match sram_clock_buffer* $branch]} {
        set feed [[clock_input $inst] getNet]
      } else {
        set feed [[sta::sta_to_db_pin [lindex [dict get $branch_pins $branch] 0]] getNet]
      }
      dict lappend groups [$feed getName] $branch
    }
    dict for {feed_name members} $groups {
      set feed [$block findNet $feed_name]
      set driver ""
      set leaf 1
      foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {!([$iterm isInputSignal] && ([dict exists $counts $name] || [[$inst getMaster] isSequential]))} {
          set leaf 0
        }
      }
      if {!$leaf || $driver eq "" || [llength $members] < 2 || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      set shared [tcl::mathfunc::min {*}[lmap member $members {dict get $counts $member}]]
      if {$shared <= 0} {
        continue
      }
      set load [get_pins "[$driver getName]/A"]
      set box [$driver getBBox]
      set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
      for {set i 0} {$i < $shared} {incr i} {
        insert_buffer -load_pins $load -buffer_cell $clock_balance_buffer -location $location \
          -buffer_name clock_balance_$delayed -net_name clock_balance_net_$delayed
        incr delayed
        incr added
        incr shared_buffers
      }
      foreach member $members {
        dict incr counts $member [expr {-$shared}]
      }
    }
  }
  dict for {branch times} $arrivals {
    if {$round == 3} {
      break
    }
    set count [dict get $counts $branch]
    if {$count <= 0} {
      continue
    }
    set inst [$block findInst $branch]
    if {[string match ICG* [[$inst getMaster] getName]] || [string match sram_clock_buffer* $branch]} {
      set load [get_pins -quiet "[$inst getName]/[[[clock_input $inst] getMTerm] getName]"]
      if {[llength $load] != 1} {
        error "cts: no clock input found on branch $branch"
      }
      set box [$inst getBBox]
      set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    } else {
      set load [dict get $branch_pins $branch]
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $load {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set location [list [ord::dbu_to_microns [expr {round($sum_x / [llength $load])}]] [ord::dbu_to_microns [expr {round($sum_y / [llength $load])}]]]
    }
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
}
puts "cts: $delayed delay buffers balance the trees, $shared_buffers of them shared"

# Match the AXI4-Lite tree to the core tree
# Every path between the two clocks is timed in one core cycle, so the smaller tree is delayed at its
# root until the mean register arrivals agree within one buffer.
set ::clock_tree_built 1
estimate_parasitics -placement
set axil_root [[$block findBTerm s_axil_aclk] getNet]
set root_box [[lindex [$axil_root getBTerms] 0] getBBox]
set root_xy [list [ord::dbu_to_microns [$root_box xMin]] [expr {[ord::dbu_to_microns [$root_box yMin]] + 1.0}]]
set added 0
for {set round 0} {$round < 8} {incr round} {
  set core_arrival [mean_clock_arrival clk slow]
  set axil_arrival [mean_clock_arrival s_axil_aclk slow]
  if {$core_arrival - $axil_arrival < 10.0} {
    break
  }
  set count [expr {max(1, int(($core_arrival - $axil_arrival) / $balance_step))}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -net [$axil_root getName] -buffer_cell $clock_balance_buffer -location $root_xy \
      -buffer_name axil_delay_$added -net_name axil_delay_net_$added
    incr added
  }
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

# Give the trunk nets a double-spacing rule on M3 and above
# The router relaxes a rule on M1 and M2 at the pins while it routes, but not on wires that it reads back,
# so a rule that doubled those layers too left the routed database with spacing errors on every later
# route. The rule keeps the minimum on M1 and M2. Leaf nets keep the default rule.
set tech [[ord::get_db] getTech]
set trunk_rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set layer_rule [odb::dbTechLayerRule_create $trunk_rule $layer]
  $layer_rule setWidth [$layer getWidth]
  $layer_rule setSpacing [expr {$name in {M1 M2} ? [$layer getSpacing] : 2 * [$layer getSpacing]}]
}
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]]))} {
      set leaf 1
    }
  }
  if {!$leaf} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
puts "cts: $trunk_nets trunk nets take the rule clock_trunk"

# Repair setup
# Hold is left to the global-route stage, which repairs it on the global routes with the kit's delay cells.
# Setup is repaired with the test pins at their functional values. The flow leaves scan_en and
# test_mode free so that shift paths get hold repair, but a one-cycle setup check on them at 833 ps
# belongs to no mode, since shift runs at 5 ns.
# Gate cloning is left out, because a cloned clock gate splits a branch of the built tree.
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_gate_cloning
unset_case_analysis [get_ports {scan_en test_mode}]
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

# Report the tree by level
# A cell's level counts the clock cells between it and its clock port, itself included.
proc clock_level {inst} {
  global level_of
  set name [$inst getName]
  if {[info exists level_of($name)]} {
    return $level_of($name)
  }
  set level 1
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set level [expr {[clock_level [$iterm getInst]] + 1}]
      }
    }
  }
  set level_of($name) $level
  return $level
}
set by_level [dict create]
set leaf_sizes [dict create]
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  set master [[$inst getMaster] getName]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"
      || !([string match BUF* $master] || [string match ICG* $master])} {
    continue
  }
  dict incr by_level "[clock_level $inst] [expr {[string match ICG* $master] ? "gates" : "buffers"}]"
  set registers 0
  foreach iterm [[$output getNet] getITerms] {
    set load [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$load isBlock] || ([$load isSequential] && ![string match ICG* [$load getName]]))} {
      incr registers
    }
  }
  if {$registers > 0} {
    dict incr leaf_sizes [expr {min(64, 4 * (($registers + 3) / 4))}]
  }
}
set channel [open $reports/6_cts_tree.txt w]
puts $channel "# Generated by flow/cts.tcl: clock buffers and gates by level from the clock port, and leaves by sinks"
foreach key [lsort -dictionary [dict keys $by_level]] {
  puts $channel [format "level %-12s %6d" $key [dict get $by_level $key]]
}
foreach size [lsort -integer [dict keys $leaf_sizes]] {
  puts $channel [format "leaves with %2d or fewer sinks %6d" $size [dict get $leaf_sizes $size]]
}
close $channel
puts "cts: wrote $reports/6_cts_tree.txt"

write_db $build/6_cts.odb
puts "cts: wrote $build/6_cts.odb"
