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
# the band are reported and left, since an earlier clock would need a tap
# on the tree above, whose new route moves every register below it (tried
# on run 33's route: the estimate of such a tap moved client 0's other
# registers by up to 10 ps).
# The changed nets are estimated from placement among the extracted others,
# and a chain that lands more than 4 ps off is chosen again with the stage
# delay that it showed, and kept only if that comes nearer. The second
# round sees the first one's route and corrects again.
#
# Needs: block, round, build and input (the extraction read is
# $build/$input.spef), estimate_parasitics -placement run before the
# extraction was read, and the routed wires of the changed nets removed
# afterwards by the caller.

set balance_band 10.0
set balance_tolerance 4.0
set slow_weight [expr {27.6 / 52.5}]
set balance_max_stages 3
set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set balance_count 0
set balance_touched {}
set_wire_rc -clock -layer M5

source $project/flow/clock_arrival.tcl

proc pair_scale {a factor} {
    return [list [expr {[lindex $a 0] * $factor}] [expr {[lindex $a 1] * $factor}]]
}

# the chain length {stages estimate cost} that brings a start nearest the
# target
proc balance_choose {start stage target} {
    set best ""
    for {set stages 1} {$stages <= $::balance_max_stages} {incr stages} {
        set estimate [pair_add $start [pair_scale $stage $stages]]
        set cost [pair_cost [pair_sub $estimate $target]]
        if {$best eq "" || $cost < [lindex $best 2]} {
            set best [list $stages $estimate $cost]
        }
    }
    return $best
}

proc balance_estimate {nets} {
    foreach net $nets {
        lappend ::balance_touched [$net getName]
        est::estimate_parasitic_net [get_nets [sta_name [$net getName]]]
    }
}

# a name for a chain buffer that no cell or net of either round has
proc balance_name {} {
    while {1} {
        set name "clkbuf_eco_balance_${::round}_[incr ::balance_count]"
        if {[$::block findInst $name] eq "NULL" && [$::block findNet ${name}_net] eq "NULL"} {
            return $name
        }
    }
}

# a chain of clock buffers beside the registers, fed from their net;
# returns the chain's buffers; the nets whose pins changed are estimated
proc balance_build {registers stages x y} {
    set net [[[lindex $registers 0] findITerm CLK] getNet]
    set changed [list $net]
    set buffers {}
    for {set stage 1} {$stage <= $stages} {incr stage} {
        lassign [new_clock_buffer [balance_name] $x $y $net] buffer output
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
        set time [pair_arrival [$register getName]/CLK]
        lappend times $time
        lappend fast_times [lindex $time 0]
        lappend slow_times [lindex $time 1]
    }
    set target [list [band_centre $fast_times $balance_band] \
                    [band_centre $slow_times [expr {$balance_band / $slow_weight}]]]
    set clusters {}
    foreach register $registers time $times {
        if {[pair_cost [pair_sub $time $target]] > $balance_band} {
            dict lappend clusters [[$register findITerm CLK] getNet] $register
        }
    }
    puts [format "eco: client %d inputs: %d registers from %.1f to %.1f ps at FF and %.1f to %.1f at SS, band centre %s, %d outside it" \
              $client [llength $registers] [tcl::mathfunc::min {*}$fast_times] [tcl::mathfunc::max {*}$fast_times] \
              [tcl::mathfunc::min {*}$slow_times] [tcl::mathfunc::max {*}$slow_times] [pair_text $target] \
              [llength [concat {*}[dict values $clusters]]]]
    dict for {net members} $clusters {
        lassign [centroid $members] x y
        set arrival [mean_arrival $members]
        lassign [balance_choose $arrival $balance_stage $target] stages estimate cost
        set driver [balance_chain_end $net $members]
        if {$driver ne "NULL" && [pair_cost [pair_sub $arrival $target]] < $cost} {
            # late on a chain of an earlier round: its last buffer taken out
            # if that brings them nearer
            set shorter [pair_arrival [$driver getName]/A]
            if {[pair_cost [pair_sub $shorter $target]] < [pair_cost [pair_sub $arrival $target]]} {
                balance_remove $members [list $driver]
                puts [format "eco: %d registers of client %d at %s on %s: its buffer taken out, now at %s" \
                          [llength $members] $client [pair_text $arrival] [sta_name [$net getName]] \
                          [pair_text [mean_arrival $members]]]
                continue
            }
        }
        if {$cost > $balance_band} {
            puts [format "eco: %d registers of client %d at %s on %s left: %s" [llength $members] $client \
                      [pair_text $arrival] [sta_name [$net getName]] \
                      [expr {[pair_cost [pair_sub $arrival $target]] <= $cost ? "a chain takes them further off" : "the nearest chain, $stages buffers, comes to [pair_text $estimate]"}]]
            continue
        }
        set buffers [balance_build $members $stages $x $y]
        lappend balance_entries [list $client $members $target $net $arrival $x $y $stages $buffers]
        puts [format "eco: %d registers of client %d at %s on %s: %d buffers, estimated %s" \
                  [llength $members] $client [pair_text $arrival] [sta_name [$net getName]] $stages \
                  [pair_text $estimate]]
    }
}

# each chain timed; one more choice for a chain more than the tolerance
# off, with the stage delay that it showed, kept if nearer
foreach entry $balance_entries {
    lassign $entry client members target net arrival x y stages buffers
    set landed [mean_arrival $members]
    set error [pair_sub $landed $target]
    set text [format "eco: client %d, %s: %d buffers landed at %s against %s" $client [sta_name [$net getName]] \
                  $stages [pair_text $landed] [pair_text $target]]
    if {[pair_cost $error] > $balance_tolerance} {
        set start [pair_arrival [[lindex $buffers 0] getName]/A]
        set stage [pair_scale [pair_sub $landed $start] [expr {1.0 / $stages}]]
        lassign [balance_choose $start $stage $target] new_stages
        if {$new_stages != $stages} {
            balance_remove $members $buffers
            set new_buffers [balance_build $members $new_stages $x $y]
            set new_landed [mean_arrival $members]
            if {[pair_cost [pair_sub $new_landed $target]] < [pair_cost $error]} {
                append text [format "; %d buffers land at %s, kept" $new_stages [pair_text $new_landed]]
            } else {
                balance_remove $members $new_buffers
                balance_build $members $stages $x $y
                append text [format "; %d buffers land at %s, the first kept" $new_stages [pair_text $new_landed]]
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
        lassign [pair_arrival [$register getName]/CLK] fast slow
        lappend fast_times $fast
        lappend slow_times $slow
    }
    puts [format "eco: client %d inputs now: spread %.1f ps at FF and %.1f ps at SS" $client \
              [expr {[tcl::mathfunc::max {*}$fast_times] - [tcl::mathfunc::min {*}$fast_times]}] \
              [expr {[tcl::mathfunc::max {*}$slow_times] - [tcl::mathfunc::min {*}$slow_times]}]]
}

# The estimator keeps the nets that the edits above touched as invalid, and
# the repair refuses to start on that (EST-0104, inconsistent parasitics
# state). Every net is estimated again, the extraction read again, and the
# touched nets that remain estimated from placement.
if {[llength $balance_touched]} {
    estimate_parasitics -placement
    read_spef -corner slow $build/$input.spef
    read_spef -corner fast $build/$input.spef
    foreach name [lsort -unique $balance_touched] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            est::estimate_parasitic_net [get_nets [sta_name $name]]
        }
    }
}
