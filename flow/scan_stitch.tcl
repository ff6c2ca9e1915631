# Scan chain stitching

set scan_chain_count 16
set scan_db [ord::get_db]
set scan_block [ord::get_db_block]

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Follow a clock pin back through buffers and clock gates to its port
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan_stitch: clock of [[$iterm getInst] getName] comes from $master [$inst getName]"
        }
    }
    error "scan_stitch: clock of [[$iterm getInst] getName] reaches no port"
}

# Name the clock gate above a clock pin, or return an empty name for a free-running flop
proc scan_clock_gate {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Tell whether a flop takes its data straight from a port or from another clock
proc scan_first_stage {inst root} {
    global scan_root_of
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 1
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
        return 0
    }
    set source [[$driver getInst] getName]
    return [expr {[info exists scan_root_of($source)] && $scan_root_of($source) ne $root}]
}

# Collect the scan flops by clock
array unset scan_root_of
set scan_groups [dict create]
foreach inst [$scan_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    set scan_root_of([$inst getName]) $root
    dict lappend scan_groups $root [list {*}[scan_center $inst] $inst]
}
set scan_total [array size scan_root_of]
if {$scan_total < $scan_chain_count} {
    error "scan_stitch: $scan_total scan flops for $scan_chain_count chains"
}
if {[lsort [dict keys $scan_groups]] ni {{clk} {clk s_axil_aclk}}} {
    error "scan_stitch: unexpected scan clocks [dict keys $scan_groups]"
}
dict for {root flops} $scan_groups {
    puts "scan_stitch: [llength $flops] flops on $root"
}

# Share the chains between the clocks
# The s_axil_aclk registers take the highest chain numbers, so that no chain changes clock.
set scan_indices [dict create clk {}]
set axil_chains 0
if {[dict exists $scan_groups s_axil_aclk]} {
    set axil_count [llength [dict get $scan_groups s_axil_aclk]]
    set axil_chains [expr {max(1, round(double($scan_chain_count) * $axil_count / $scan_total))}]
    set scan_indices [dict create clk {} s_axil_aclk {}]
}
for {set i 0} {$i < $scan_chain_count} {incr i} {
    dict lappend scan_indices [expr {$i >= $scan_chain_count - $axil_chains ? "s_axil_aclk" : "clk"}] $i
}

# Order each group's chains by the height of their scan_in pins
proc scan_pin_xy {name} {
    global scan_block
    set box [[$scan_block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cut each group into bands by height and walk each band west to east in columns
set scan_chain_flops [dict create]
dict for {root flops} $scan_groups {
    set indices [lsort -command {apply {{a b} {
        expr {[lindex [scan_pin_xy scan_in\[$a\]] 1] - [lindex [scan_pin_xy scan_in\[$b\]] 1]}
    }}} [dict get $scan_indices $root]]
    set chains [llength $indices]
    set by_y [lsort -integer -index 1 $flops]
    set count [llength $by_y]
    for {set band 0} {$band < $chains} {incr band} {
        set first [expr {$band * $count / $chains}]
        set last [expr {($band + 1) * $count / $chains - 1}]
        set members [lrange $by_y $first $last]
        set ys [lmap flop $members {lindex $flop 1}]
        set xs [lmap flop $members {lindex $flop 0}]
        set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        set x_min [tcl::mathfunc::min {*}$xs]
        set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_min)}]
        set columns [expr {max(1, round(double($width) / $height))}]
        set ordered {}
        for {set column 0} {$column < $columns} {incr column} {
            set cell {}
            foreach flop $members {
                if {min($columns - 1, int(double([lindex $flop 0] - $x_min) / $width * $columns)) == $column} {
                    lappend cell $flop
                }
            }
            lappend ordered {*}[lsort -integer -index 1 [expr {$column % 2 ? "-decreasing" : "-increasing"}] $cell]
        }

        # Keep the flops of one clock gate together
        # Neighbours in a chain then mostly share a branch of the tree, so fewer shift paths need hold buffers.
        set by_gate [dict create]
        foreach flop $ordered {
            dict lappend by_gate [scan_clock_gate [[lindex $flop 2] findITerm CLK]] $flop
        }
        set ordered [concat {*}[dict values $by_gate]]

        # Keep a first stage off the end of the chain
        set end [expr {[llength $ordered] - 1}]
        for {set k $end} {$k > 0 && [scan_first_stage [lindex $ordered $k 2] $root]} {incr k -1} {}
        if {$k != $end} {
            set moved [lindex $ordered $k]
            set ordered [lreplace $ordered $k $k]
            lappend ordered $moved
        }
        dict set scan_chain_flops [lindex $indices $band] $ordered
    }
}

# Remove the tie-low that drives a scan output in the RTL
proc scan_untie {net} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
        return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
        set input_net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        scan_untie $input_net
        if {[llength [$input_net getITerms]] == 0 && [llength [$input_net getBTerms]] == 0} {
            odb::dbNet_destroy $input_net
        }
    } elseif {[string match TIELO* $master]} {
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $inst
        }
    } else {
        error "scan_stitch: [$net getName] is driven by $master [$inst getName], not a tie-low"
    }
}

# Connect each chain from scan_in to scan_out
set gate_master [$scan_db findMaster AND2x2_ASAP7_75t_R]
set scan_en_net [[$scan_block findBTerm scan_en] getNet]
$scan_en_net setDoNotTouch 0
set report [open $reports/scan_chains.txt w]
set lengths {}
for {set i 0} {$i < $scan_chain_count} {incr i} {
    set flops [dict get $scan_chain_flops $i]
    set root $scan_root_of([[lindex $flops 0 2] getName])

    set in_term [$scan_block findBTerm scan_in\[$i\]]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $scan_block scan_in\[$i\]]
        $in_term connect $previous
    }
    set wire 0
    set last_xy [scan_pin_xy scan_in\[$i\]]
    foreach flop $flops {
        lassign $flop x y inst
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $scan_block scan_chain_${i}_[$inst getId]]
            [$inst findITerm QN] connect $previous
        }
        incr wire [expr {abs($x - [lindex $last_xy 0]) + abs($y - [lindex $last_xy 1])}]
        set last_xy [list $x $y]
    }

    # Gate the chain end with scan_en, so that scan_out stays low in functional mode
    set out_term [$scan_block findBTerm scan_out\[$i\]]
    set out_net [$out_term getNet]
    scan_untie $out_net
    if {[scan_driver $out_net] ne "NULL"} {
        $out_term disconnect
        set out_net [odb::dbNet_create $scan_block scan_out_chain_$i]
        $out_term connect $out_net
    }
    set gate [odb::dbInst_create $scan_block $gate_master scan_out_gate_$i]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_en_net
    [$gate findITerm Y] connect $out_net
    $gate setLocation {*}[[lindex $flops end 2] getLocation]
    $gate setPlacementStatus PLACED
    lassign [scan_pin_xy scan_out\[$i\]] x y
    incr wire [expr {abs($x - [lindex $last_xy 0]) + abs($y - [lindex $last_xy 1])}]

    lappend lengths [llength $flops]
    set line [format "chain %2d  %-12s %5d flops  %8.1f um" $i $root [llength $flops] [ord::dbu_to_microns $wire]]
    puts "scan_stitch: $line"
    puts $report $line
}

# Buffer scan_en as a tree by location
# The swap gives scan_en a load on every flop, and repair_design strings such a net along a chain of buffers
# nanoseconds long, so the loads are split in halves by place until each buffer drives at most 24.
proc scan_split {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [scan_split [lrange $sorted 0 [expr {$half - 1}]] $limit] [scan_split [lrange $sorted $half end] $limit]]
}

# Take in the buffers that synthesis put on scan_en, so that their loads join the tree
set absorbed 0
set found 1
while {$found} {
    set found 0
    foreach iterm [$scan_en_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set branch [[$inst findITerm Y] getNet]
        if {$branch eq "NULL" || [llength [$branch getBTerms]] > 0} {
            continue
        }
        foreach load [$branch getITerms] {
            if {[$load getInst] ne $inst} {
                $load disconnect
                $load connect $scan_en_net
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $branch
        incr absorbed
        set found 1
    }
}
puts "scan_stitch: $absorbed buffers taken off scan_en"

set scan_en_loads {}
foreach iterm [$scan_en_net getITerms] {
    if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [scan_center [$iterm getInst]] x y
        }
        lappend scan_en_loads [list $x $y $iterm]
    }
}
set tree_level 0
set tree_buffers 0
while {[llength $scan_en_loads] > 24} {
    set master [$scan_db findMaster [expr {$tree_level == 0 ? "BUFx4f_ASAP7_75t_R" : "BUFx12f_ASAP7_75t_R"}]]
    set next_loads {}
    foreach group [scan_split $scan_en_loads 24] {
        set name scan_en_tree_${tree_level}_[llength $next_loads]
        set buffer [odb::dbInst_create $scan_block $master $name]
        set net [odb::dbNet_create $scan_block ${name}_net]
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $scan_en_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next_loads [list $x $y [$buffer findITerm A]]
        incr tree_buffers
    }
    puts "scan_stitch: scan_en tree level $tree_level, [llength $next_loads] buffers"
    set scan_en_loads $next_loads
    incr tree_level
}
puts "scan_stitch: scan_en tree of $tree_buffers buffers in $tree_level levels"

# List the chains in shift order
puts $report ""
for {set i 0} {$i < $scan_chain_count} {incr i} {
    set position 0
    foreach flop [dict get $scan_chain_flops $i] {
        puts $report "$i\t$position\t[[lindex $flop 2] getName]"
        incr position
    }
}
close $report
puts "scan_stitch: $scan_total flops in $scan_chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
