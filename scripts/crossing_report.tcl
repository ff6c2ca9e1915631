# Clock-crossing report, one corner in one session
# Reads the hand-off netlist, SPEF and func constraints as an integrator would, and searches every path
# launched by one clock and captured by the other, in both directions, for setup and hold. Two searches are
# made each way: from the registers and SRAMs of one clock to every endpoint that the other captures (the
# block's own crossings, clock-gate enables and output ports included), and every path between the clocks,
# which adds the paths from input ports timed against the launching clock. The result goes to CROSSING_WORK/crossing_<corner>.tsv.

source flow/settings.tcl
set tag $::env(CROSSING_CORNER)
set corner [dict get {SS slow TT typical FF fast} $tag]
set views $::env(CROSSING_VIEWS)
set work $::env(CROSSING_WORK)
set sdc $::env(CROSSING_SDC)
set started [clock seconds]

proc progress {text} {
  puts "crossing_report: $::tag $text ([expr {[clock seconds] - $::started}] s)"
}

# One corner only: with several loaded, a corner can take another's clock latency
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $macro_lef]] {
  read_lef $lef
}
read_libraries $corner
read_verilog $views/$top.v
link_design $top
read_spef $views/$top.spef
read_sdc $sdc
progress "read $views/$top.v, $views/$top.spef and $sdc"

# Registers and SRAMs of each clock
# An SRAM belongs to the clock that reaches its clk pin, which launches its outputs.
proc macro_clock {macro} {
  set pin [get_pins -of_objects $macro -filter "name == clk"]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "crossing_report: [get_full_name $pin] has [llength $clocks] clocks"
  }
  return [list $pin [get_name [lindex $clocks 0]]]
}
proc sequential_pins {clock} {
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  foreach macro [get_cells -quiet * -filter "ref_name == $::macro_master"] {
    lassign [macro_clock $macro] pin macro_clock
    if {$macro_clock eq $clock} {
      lappend pins $pin
    }
  }
  return $pins
}
# Worst path of a search: slack in ps, startpoint, endpoint, and the number of paths found
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    return [list none none none 0]
  }
  set worst_path {}
  set worst_slack {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst_path $path
    }
  }
  set start [get_full_name [get_property $worst_path startpoint]]
  set end [get_full_name [get_property $worst_path endpoint]]
  # The SDC is in ps, so slacks come in ps
  return [list [format %.1f $worst_slack] $start $end [llength $paths]]
}

set channel [open $work/crossing_$tag.tsv w]
puts $channel [join {corner launch capture check scope slack_ps paths startpoint endpoint} \t]
foreach {launch capture} {clk s_axil_aclk s_axil_aclk clk} {
  set from_registers [sequential_pins $launch]
  progress "$launch to $capture: [llength $from_registers] launch pins"
  foreach {check delay} {setup max hold min} {
    foreach scope {internal all} {
      if {$scope eq "internal"} {
        set result [worst -path_delay $delay -from $from_registers -to [get_clocks $capture]]
      } else {
        set result [worst -path_delay $delay -from [get_clocks $launch] -to [get_clocks $capture]]
      }
      lassign $result slack start end count
      puts $channel [join [list $tag $launch $capture $check $scope $slack $count $start $end] \t]
      progress "$launch to $capture $check ($scope): $slack ps over $count endpoints, $start to $end"
    }
  }
}
close $channel
progress "wrote $work/crossing_$tag.tsv"
