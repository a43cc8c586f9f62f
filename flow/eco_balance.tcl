# Client input groups balanced on the routed tree; sourced by flow/eco.tcl
#
# The budgets of one client's inputs count from one mean arrival, so the
# registers behind them must lie within one OCV window of each other (about
# 27 ps at FF and 52 ps at SS; own check port-skew). The clock tree stage
# balances each group on estimated wires, and the routed, extracted tree
# spreads it further: in run 33 the ungated leaf of client 5's valid flop
# came 24 ps earlier at SS than its estimate, the skid gates' leaves only 6
# ps, and the group spread 55.6 ps at SS against the 52.5 ps window. Global
# route estimates missed the same way (the valid flop 28 ps late).
#
# Here the arrivals are the extracted ones of the route that this round
# reads. The band of each client's input registers is that of the clock
# tree stage (20 ps at FF and 38 ps at SS, an error at SS weighed by the
# ratio of the windows), and it keeps the most of the registers. The
# registers of one clock net that lie early of it get a chain of one to
# three clock buffers beside them, fed from that net, of the length that
# brings them nearest the band's centre, if that lands inside the band.
# Only the registers' own net and the chain's nets change, so the routed
# tree above them stays as it is. Registers late of the band on such a
# chain lose its last buffer if that brings them nearer; others late of
# the band are reported and left, since an earlier clock would need a tap on the tree above,
# whose new route moves every register below it (tried on run 33's route:
# the estimate of such a tap moved client 0's other registers by 10 ps).
# The changed nets are estimated from placement among the extracted others,
# and a chain that lands more than 4 ps off is chosen again with the stage
# delay that it showed, and kept only if that comes nearer. The second
# round sees the first one's route and corrects again.
#
# Needs: block, the extracted parasitics read, estimate_parasitics
# -placement run before them, and the routed wires of the changed nets
# removed afterwards by the caller.

set balance_band 10.0
set balance_tolerance 4.0
set balance_weight [expr {27.6 / 52.5}]
set balance_max_stages 3
set balance_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set balance_count 0
set_wire_rc -clock -layer M5

proc balance_sta_name {name} {
    return [string map {\\ {}} $name]
}

# clk arrival at a pin at a corner (fast or slow), midway between early and
# late as the port budgets' mean takes it, in ps
proc balance_arrival {pin_name corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins [balance_sta_name $pin_name]] vertices] 0]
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
    if {![llength $times]} {
        error "eco: no clk arrival at $pin_name at $corner"
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# pairs of times {FF SS}
proc balance_pair {pin_name} {
    return [list [balance_arrival $pin_name fast] [balance_arrival $pin_name slow]]
}
proc balance_sub {a b} {
    return [list [expr {[lindex $a 0] - [lindex $b 0]}] [expr {[lindex $a 1] - [lindex $b 1]}]]
}
proc balance_add {a b} {
    return [list [expr {[lindex $a 0] + [lindex $b 0]}] [expr {[lindex $a 1] + [lindex $b 1]}]]
}
proc balance_scale {a factor} {
    return [list [expr {[lindex $a 0] * $factor}] [expr {[lindex $a 1] * $factor}]]
}
proc balance_cost {error} {
    return [expr {max(abs([lindex $error 0]), $::balance_weight * abs([lindex $error 1]))}]
}
proc balance_text {pair} {
    return [format "%.1f/%.1f" {*}$pair]
}
proc balance_mean {registers} {
    set sum {0.0 0.0}
    foreach register $registers {
        set sum [balance_add $sum [balance_pair [$register getName]/CLK]]
    }
    return [balance_scale $sum [expr {1.0 / [llength $registers]}]]
}

# the centre of the band of 2 x half ps that holds the most of the times,
# and of those the one whose centre is nearest their median
proc balance_band_centre {times half} {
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

proc balance_centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# the chain length {stages estimate cost} that brings a start nearest the
# target
proc balance_choose {start stage target} {
    set best ""
    for {set stages 1} {$stages <= $::balance_max_stages} {incr stages} {
        set estimate [balance_add $start [balance_scale $stage $stages]]
        set cost [balance_cost [balance_sub $estimate $target]]
        if {$best eq "" || $cost < [lindex $best 2]} {
            set best [list $stages $estimate $cost]
        }
    }
    return $best
}

proc balance_estimate {nets} {
    foreach net $nets {
        est::estimate_parasitic_net [get_nets [balance_sta_name [$net getName]]]
    }
}

# a chain of clock buffers beside the registers, fed from their net;
# returns the chain's buffers; the nets whose pins changed are estimated
proc balance_build {registers stages x y} {
    set net [[[lindex $registers 0] findITerm CLK] getNet]
    set changed [list $net]
    set buffers {}
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set name "clkbuf_eco_balance_[incr ::balance_count]"
        set buffer [odb::dbInst_create $::block $::balance_buffer $name]
        set output [odb::dbNet_create $::block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        lappend changed $output
        set net $output
    }
    foreach register $registers {
        set clock [$register findITerm CLK]
        $clock disconnect
        $clock connect $net
    }
    balance_estimate $changed
    return $buffers
}

# a chain taken out again, its registers back on the net that fed it
proc balance_remove {registers buffers} {
    set input [[[lindex $buffers 0] findITerm A] getNet]
    foreach register $registers {
        set clock [$register findITerm CLK]
        $clock disconnect
        $clock connect $input
    }
    foreach buffer $buffers {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    balance_estimate [list $input]
}

# the chain buffer of an earlier round that drives a net whose loads are
# the registers given, or NULL
proc balance_chain_end {net registers} {
    set driver "NULL"
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend loads [$iterm getInst]
        }
    }
    if {$driver ne "NULL" && [string match clkbuf_eco_balance_* [$driver getName]] &&
        [lsort $loads] eq [lsort $registers]} {
        return $driver
    }
    return "NULL"
}

proc balance_group {client} {
    set ports [list "cli_req_valid\[$client\]"]
    for {set bit [expr {64 * $client}]} {$bit < 64 * $client + 64} {incr bit} {
        lappend ports "cli_req_data\[$bit\]"
    }
    set registers {}
    foreach pin [get_fanout -from [get_ports $ports] -endpoints_only -flat] {
        set register [sta::sta_to_db_inst [$pin instance]]
        if {[$register findITerm CLK] eq "NULL" || $register in $registers} continue
        lappend registers $register
    }
    return $registers
}

puts "eco: client input groups balanced on the extracted tree; times below are FF/SS in ps"
set balance_entries {}
set balance_stage {12.0 21.6}
for {set client 0} {$client < 8} {incr client} {
    set registers [balance_group $client]
    set times {}
    set fast_times {}
    set slow_times {}
    foreach register $registers {
        set time [balance_pair [$register getName]/CLK]
        lappend times $time
        lappend fast_times [lindex $time 0]
        lappend slow_times [lindex $time 1]
    }
    set target [list [balance_band_centre $fast_times $balance_band] \
                    [balance_band_centre $slow_times [expr {$balance_band / $balance_weight}]]]
    set clusters {}
    foreach register $registers time $times {
        if {[balance_cost [balance_sub $time $target]] > $balance_band} {
            dict lappend clusters [[$register findITerm CLK] getNet] $register
        }
    }
    puts [format "eco: client %d inputs: %d registers from %.1f to %.1f ps at FF and %.1f to %.1f at SS, band centre %s, %d outside it" \
              $client [llength $registers] [tcl::mathfunc::min {*}$fast_times] [tcl::mathfunc::max {*}$fast_times] \
              [tcl::mathfunc::min {*}$slow_times] [tcl::mathfunc::max {*}$slow_times] [balance_text $target] \
              [llength [concat {*}[dict values $clusters]]]]
    dict for {net members} $clusters {
        lassign [balance_centroid $members] x y
        set arrival [balance_mean $members]
        lassign [balance_choose $arrival $balance_stage $target] stages estimate cost
        set driver [balance_chain_end $net $members]
        if {$driver ne "NULL" && [balance_cost [balance_sub $arrival $target]] < $cost} {
            # late on a chain of an earlier round: its last buffer taken out
            # if that brings them nearer
            set shorter [balance_pair [$driver getName]/A]
            if {[balance_cost [balance_sub $shorter $target]] < [balance_cost [balance_sub $arrival $target]]} {
                balance_remove $members [list $driver]
                puts [format "eco: %d registers of client %d at %s on %s: its buffer taken out, now at %s" \
                          [llength $members] $client [balance_text $arrival] [balance_sta_name [$net getName]] \
                          [balance_text [balance_mean $members]]]
                continue
            }
        }
        if {$cost > $balance_band} {
            puts [format "eco: %d registers of client %d at %s on %s left: %s" [llength $members] $client \
                      [balance_text $arrival] [balance_sta_name [$net getName]] \
                      [expr {[balance_cost [balance_sub $arrival $target]] <= $cost ? "a chain takes them further off" : "the nearest chain, $stages buffers, comes to [balance_text $estimate]"}]]
            continue
        }
        set buffers [balance_build $members $stages $x $y]
        lappend balance_entries [list $client $members $target $net $arrival $x $y $stages $buffers]
        puts [format "eco: %d registers of client %d at %s on %s: %d buffers, estimated %s" \
                  [llength $members] $client [balance_text $arrival] [balance_sta_name [$net getName]] $stages \
                  [balance_text $estimate]]
    }
}

# each chain timed; one more choice for a chain more than the tolerance
# off, with the stage delay that it showed, kept if nearer
foreach entry $balance_entries {
    lassign $entry client members target net arrival x y stages buffers
    set landed [balance_mean $members]
    set error [balance_sub $landed $target]
    set text [format "eco: client %d, %s: %d buffers landed at %s against %s" $client [balance_sta_name [$net getName]] \
                  $stages [balance_text $landed] [balance_text $target]]
    if {[balance_cost $error] > $balance_tolerance} {
        set start [balance_pair [[lindex $buffers 0] getName]/A]
        set stage [balance_scale [balance_sub $landed $start] [expr {1.0 / $stages}]]
        lassign [balance_choose $start $stage $target] new_stages
        if {$new_stages != $stages} {
            balance_remove $members $buffers
            set new_buffers [balance_build $members $new_stages $x $y]
            set new_landed [balance_mean $members]
            if {[balance_cost [balance_sub $new_landed $target]] < [balance_cost $error]} {
                append text [format "; %d buffers land at %s, kept" $new_stages [balance_text $new_landed]]
            } else {
                balance_remove $members $new_buffers
                balance_build $members $stages $x $y
                append text [format "; %d buffers land at %s, the first kept" $new_stages [balance_text $new_landed]]
            }
        }
    }
    puts $text
}

# the groups as they now stand
for {set client 0} {$client < 8} {incr client} {
    set fast_times {}
    set slow_times {}
    foreach register [balance_group $client] {
        lassign [balance_pair [$register getName]/CLK] fast slow
        lappend fast_times $fast
        lappend slow_times $slow
    }
    puts [format "eco: client %d inputs now: spread %.1f ps at FF and %.1f ps at SS" $client \
              [expr {[tcl::mathfunc::max {*}$fast_times] - [tcl::mathfunc::min {*}$fast_times]}] \
              [expr {[tcl::mathfunc::max {*}$slow_times] - [tcl::mathfunc::min {*}$slow_times]}]]
}
