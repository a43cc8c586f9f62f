# Clock arrivals and clock-buffer edits shared by the clock tree stage and
# the ECO's balance of the client input groups; sourced by flow/cts.tcl and
# flow/eco_balance.tcl. Needs ::block, ::clock_buffer for new_clock_buffer
# and ::slow_weight for pair_cost.

proc sta_name {name} {
    return [string map {\\ {}} $name]
}

# clock arrival at a corner (fast or slow), midway between early and late as
# the port budgets' mean takes it, in ps
proc corner_arrival {pin_name corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins [sta_name $pin_name]] vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ $corner \\S+ clk \\^ \\(clock prop\\)" [$path tag]]} {
                lappend times [expr {[$path arrival] * 1e12}]
            }
        }
        $paths finish
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}
proc fast_arrival {pin_name} {
    return [corner_arrival $pin_name fast]
}

# the mean place of some instances, in database units
proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# arrivals as {FF SS} pairs, and the cost of an error pair
proc pair_arrival {pin_name} {
    return [list [corner_arrival $pin_name fast] [corner_arrival $pin_name slow]]
}
proc pair_sub {a b} {
    return [list [expr {[lindex $a 0] - [lindex $b 0]}] [expr {[lindex $a 1] - [lindex $b 1]}]]
}
proc pair_add {a b} {
    return [list [expr {[lindex $a 0] + [lindex $b 0]}] [expr {[lindex $a 1] + [lindex $b 1]}]]
}
proc pair_cost {error} {
    return [expr {max(abs([lindex $error 0]), $::slow_weight * abs([lindex $error 1]))}]
}

proc mean_arrival {registers} {
    set sum {0.0 0.0}
    foreach register $registers {
        set sum [pair_add $sum [pair_arrival [$register getName]/CLK]]
    }
    return [list [expr {[lindex $sum 0] / [llength $registers]}] [expr {[lindex $sum 1] / [llength $registers]}]]
}

proc new_clock_buffer {name x y input} {
    set buffer [odb::dbInst_create $::block $::clock_buffer $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [list $buffer $net]
}

# the centre of the band of 2 x half ps that holds the most of the times,
# and of those the one whose centre is nearest their median
proc band_centre {times half} {
    set sorted [lsort -real $times]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set best_count 0
    set last 0
    for {set first 0} {$first < [llength $sorted]} {incr first} {
        while {$last + 1 < [llength $sorted] &&
               [lindex $sorted [expr {$last + 1}]] <= [lindex $sorted $first] + 2 * $half} {
            incr last
        }
        set count [expr {$last - $first + 1}]
        set centre [expr {([lindex $sorted $first] + [lindex $sorted $last]) / 2}]
        if {$count > $best_count || ($count == $best_count && abs($centre - $median) < abs($target - $median))} {
            set best_count $count
            set target $centre
        }
    }
    return $target
}

proc pair_text {pair} {
    return [format "%.1f/%.1f" {*}$pair]
}
