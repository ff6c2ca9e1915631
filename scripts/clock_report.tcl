# Clock arrivals at one corner

source flow/settings.tcl
set started [clock milliseconds]
set corner $::env(CLOCK_CORNER)
set design $::env(CLOCK_DATABASE)
set spef $::env(CLOCK_SPEF)
set clocks {clk s_axil_aclk}
if {![info exists libs($corner)]} {
  error "clock_report: unknown corner $corner (slow, typical or fast)"
}
set tag $corner_tag($corner)
set records [open $::env(CLOCK_RECORDS) w]
set section [open $::env(CLOCK_SECTION) w]

proc record {args} {
  global records
  puts $records [join $args \t]
  flush $records
}

proc progress {text} {
  global tag started
  puts [format "clock_report: %s %s (%.0f s)" $tag $text [expr {([clock milliseconds] - $started) / 1000.0}]]
  flush stdout
}

proc problem {text} {
  global tag
  record problem $tag $text
  progress "problem, $text"
}

# Check the inputs
foreach lib $libs($corner) {
  if {![file exists $lib]} {
    error "clock_report: library $lib is missing"
  }
}
if {![file exists $design]} {
  error "clock_report: database $design is missing"
}
if {$spef ne "" && ![file exists $spef]} {
  error "clock_report: parasitics $spef are missing"
}

# Read the design at one corner
# Several corners in one session mix their clock latencies, so each corner has a session of its own.
read_db $design
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  error "clock_report: $design holds no netlist"
}
foreach clock $clocks {
  if {[$block findBTerm $clock] eq "NULL"} {
    error "clock_report: $design has no port $clock"
  }
}
read_libraries $corner
if {[llength [get_lib_cells -quiet */$macro_master]] == 0} {
  error "clock_report: no Liberty view of $macro_master at the $corner corner"
}
progress "read $design, [llength [$block getInsts]] instances, $corner libraries"

# Annotate the parasitics
set_parasitics
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from $spef"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
progress "parasitics $parasitics"

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $sdc_file
foreach clock $clocks {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    error "clock_report: the constraints define no clock $clock"
  }
  if {![get_property [get_clocks $clock] is_propagated]} {
    error "clock_report: clock $clock is not propagated"
  }
}

# Hold the test pins as sign-off does in func
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Sort a cell into buffer, gate, memory or other
proc cell_kind {cell} {
  global kind_of
  set master [get_property $cell ref_name]
  if {![info exists kind_of($master)]} {
    if {[get_property $cell is_memory]} {
      set kind_of($master) memory
    } elseif {[get_property $cell is_clock_gate]} {
      set kind_of($master) gate
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set kind_of($master) buffer
    } else {
      set kind_of($master) other
    }
  }
  return $kind_of($master)
}

# Trace one clock net down to its sinks
# Buffers and inverters are followed and a clock gate opens a branch of its own. A clock that reaches any
# other input than a register or SRAM clock pin is a problem, because the pins behind it go uncounted.
proc trace_net {clock net gate level} {
  global sinks gates drivers buffers strays
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set kind [cell_kind $cell]
    set name [get_full_name $load]
    if {$kind eq "buffer"} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      incr buffers($clock)
      lappend drivers [get_full_name $output]
      set next [get_nets -quiet -of_objects $output]
      if {[llength $next] == 1} {
        trace_net $clock $next $gate $level
      }
    } elseif {$kind eq "gate" && [get_property $load is_clock]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set instance [get_full_name $cell]
      lappend gates($clock) [list $load $instance $gate [expr {$level + 1}]]
      lappend drivers [get_full_name $output]
      set next [get_nets -quiet -of_objects $output]
      if {[llength $next] == 1} {
        trace_net $clock $next $instance [expr {$level + 1}]
      }
    } elseif {[get_property $load is_register_clock]} {
      set type [expr {$kind eq "memory" ? "sram" : "register"}]
      lappend sinks($clock) [list $load $type $gate]
    } else {
      lappend strays($clock) "$name ([get_property $cell ref_name])"
    }
  }
}

# Name a few pins of a list
proc examples {names} {
  set shown [lrange $names 0 2]
  if {[llength $names] > 3} {
    lappend shown "..."
  }
  return [join $shown ", "]
}

set drivers {}
set clocked {}
foreach clock $clocks {
  set sinks($clock) {}
  set gates($clock) {}
  set buffers($clock) 0
  set strays($clock) {}
  set root [[[$block findBTerm $clock] getNet] getName]
  lappend drivers $clock
  trace_net $clock [get_nets $root] ungated 0
  if {[llength $sinks($clock)] == 0} {
    problem "clock $clock has no sinks"
  }
  if {$buffers($clock) == 0} {
    problem "$clock has no tree buffers, so $design is from before the clock tree"
  }
  if {[llength $strays($clock)] > 0} {
    problem "$clock reaches [llength $strays($clock)] inputs that are no clock pin of a register, SRAM or clock gate,\
 such as [examples $strays($clock)]"
  }

  # Compare the tree with the pins that the timer clocks
  array unset on_tree
  foreach sink $sinks($clock) {
    set on_tree([get_full_name [lindex $sink 0]]) 1
  }
  set off_tree {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    lappend clocked $name
    if {[info exists on_tree($name)]} {
      unset on_tree($name)
    } else {
      lappend off_tree $name
    }
  }
  if {[llength $off_tree] > 0} {
    problem "[llength $off_tree] pins clocked by $clock lie off its tree, such as [examples $off_tree]"
  }
  if {[array size on_tree] > 0} {
    problem "[array size on_tree] sinks on the $clock tree are not clocked by $clock, such as [examples [array names on_tree]]"
  }
}
progress "traced [llength $sinks(clk)] sinks on clk and [llength $sinks(s_axil_aclk)] on s_axil_aclk"

# Find register clock pins that no clock reaches
foreach name $clocked {
  set seen($name) 1
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![info exists seen($name)]} {
    lappend unclocked $name
  }
}
if {[llength $unclocked] > 0} {
  problem "[llength $unclocked] clock pins of registers or SRAMs have no clock, such as [examples $unclocked]"
}

# Check that every SRAM is clocked by clk
foreach sink $sinks(clk) {
  set clk_sink([get_full_name [lindex $sink 0]]) 1
}
set loose {}
foreach cell [get_cells -filter "ref_name == $macro_master"] {
  set name [get_full_name $cell]/clk
  if {![info exists clk_sink($name)]} {
    lappend loose $name
  }
}
if {[llength $loose] > 0} {
  problem "[llength $loose] SRAM clock pins are no sink of clk, such as [examples $loose]"
}

# Check that every net of the trees has parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "clock_report: no annotation count in: [string trim $annotation]"
}
foreach name $drivers {
  set tree_driver($name) 1
}
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[info exists tree_driver($name)]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  problem "[llength $missing] clock nets have no parasitics, such as the ones driven by [examples $missing]"
}
progress "$unannotated drivers without parasitics, [llength $missing] of them on a clock net"

# Count the tree and the hold buffers
# Hold repair names its buffers hold1, hold2 and so on, so they are counted by name.
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_buffers
  }
}
record corner $tag $corner $design $parasitics
record design $tag [llength [$block getInsts]] $hold_buffers
foreach clock $clocks {
  record tree $tag $clock $buffers($clock) [llength $gates($clock)]
}

# Read a rising-edge arrival
# The late arrival is taken, so the constraints' 5% late derate is in every figure. A pin without a clock
# reads 0 or an infinite value.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6 || $value <= 0} {
    return ""
  }
  return $value
}

# Give count, earliest, 5th percentile, mean, 95th percentile, latest and skew
proc spread {values} {
  set count [llength $values]
  if {$count == 0} {
    return {0 - - - - - -}
  }
  set sorted [lsort -real $values]
  set earliest [lindex $sorted 0]
  set latest [lindex $sorted end]
  set low [lindex $sorted [expr {max(0, int(ceil(0.05 * $count)) - 1)}]]
  set high [lindex $sorted [expr {max(0, int(ceil(0.95 * $count)) - 1)}]]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set figures [list $count]
  foreach value [list $earliest $low $mean $high $latest [expr {$latest - $earliest}]] {
    lappend figures [format %.1f $value]
  }
  return $figures
}

set row_format "%-12s %-18s %6s %8s %7s %7s %7s %7s %7s"
puts $section "$tag corner ($corner libraries), parasitics $parasitics"
puts $section "Database $design"
puts $section "Late rising-edge arrival at each clock pin from the clock port, 5% late derate included, in ps"
puts $section ""
puts $section [format $row_format clock pins count earliest 5% mean 95% latest skew]

foreach clock $clocks {
  set at($clock,all) {}
  set at($clock,register) {}
  set at($clock,sram) {}
  set at($clock,gate) {}
  set at($clock,lent) {}
  set at($clock,balanced) {}
  set timed($clock) {}
  set untimed {}
  foreach sink $sinks($clock) {
    lassign $sink pin kind gate
    set time [arrival $pin]
    if {$time eq ""} {
      lappend untimed [get_full_name $pin]
      continue
    }
    lappend at($clock,all) $time
    lappend at($clock,$kind) $time
    # A register behind the tree stage's own delay buffers takes a later clock on purpose (useful skew).
    if {[string match useful_skew_net_* [get_full_name [get_nets -of_objects $pin]]]} {
      lappend at($clock,lent) $time
    } else {
      lappend at($clock,balanced) $time
    }
    lappend branch($clock,$gate) $time
    lappend timed($clock) [list [get_full_name $pin] $time $gate]
  }
  if {[llength $untimed] > 0} {
    problem "[llength $untimed] sinks of $clock have no clock arrival, such as [examples $untimed]"
  }
  foreach item $gates($clock) {
    lassign $item pin instance parent level
    set time [arrival $pin]
    set gate_level($clock,$instance) $level
    if {$time eq ""} {
      problem "clock gate $instance of $clock has no clock arrival"
      set gate_arrival($clock,$instance) -
      continue
    }
    lappend at($clock,gate) $time
    set gate_arrival($clock,$instance) [format %.1f $time]
  }

  # Summarize by kind of pin
  foreach {kind label} {all "all sinks" register registers sram "SRAM clock pins" gate "clock-gate inputs"
      lent "useful skew" balanced "all but those"} {
    set figures [spread $at($clock,$kind)]
    record sinks $tag $clock $kind {*}$figures
    puts $section [format $row_format $clock $label {*}[lrange $figures 0 5] [lindex $figures 6]]
  }
}
progress "read the arrivals"

# List the earliest and latest sinks
puts $section ""
puts $section [format "%-12s %-8s %8s  %-70s %s" clock rank arrival branch "clock pin"]
foreach clock $clocks {
  set ordered [lsort -real -index 1 $timed($clock)]
  set shown [expr {min(5, [llength $ordered])}]
  for {set i 0} {$i < $shown} {incr i} {
    lassign [lindex $ordered $i] pin time gate
    record extreme $tag $clock earliest [expr {$i + 1}] [format %.1f $time] $gate $pin
    puts $section [format "%-12s %-8s %8.1f  %-70s %s" $clock "early [expr {$i + 1}]" $time $gate $pin]
  }
  for {set i 0} {$i < $shown} {incr i} {
    lassign [lindex $ordered end-$i] pin time gate
    record extreme $tag $clock latest [expr {$i + 1}] [format %.1f $time] $gate $pin
    puts $section [format "%-12s %-8s %8.1f  %-70s %s" $clock "late [expr {$i + 1}]" $time $gate $pin]
  }
}

# Break the sinks down by the clock gate nearest above them
# Branches are sorted by their mean arrival, and the offset is taken from the mean of all sinks of the clock.
puts $section ""
puts $section [format "%-12s %-70s %5s %7s %6s %9s %7s %7s %7s" clock branch level "gate at" sinks earliest mean latest offset]
foreach clock $clocks {
  set clock_mean [lindex [spread $at($clock,all)] 3]
  set rows {}
  set gate_names {ungated}
  foreach item $gates($clock) {
    lappend gate_names [lindex $item 1]
  }
  foreach gate $gate_names {
    if {![info exists branch($clock,$gate)]} {
      set branch($clock,$gate) {}
    }
    set figures [spread $branch($clock,$gate)]
    if {$gate eq "ungated"} {
      set level 0
      set gate_at -
    } else {
      set level $gate_level($clock,$gate)
      set gate_at $gate_arrival($clock,$gate)
    }
    set offset -
    set order 1e9
    if {[lindex $figures 0] > 0 && $clock_mean ne "-"} {
      set order [lindex $figures 3]
      set offset [format %+.1f [expr {$order - $clock_mean}]]
    }
    lappend rows [list $order $gate $level $gate_at [lindex $figures 0] [lindex $figures 1] [lindex $figures 3] \
      [lindex $figures 5] $offset]
  }
  foreach row [lsort -real -index 0 $rows] {
    lassign $row order gate level gate_at count earliest mean latest offset
    record branch $tag $clock $gate $level $gate_at $count $earliest $mean $latest $offset
    puts $section [format "%-12s %-70s %5s %7s %6s %9s %7s %7s %7s" $clock $gate $level $gate_at $count $earliest \
      $mean $latest $offset]
  }
}

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
record end $tag [format %.0f $seconds]
close $records
close $section
progress "done"
