# Clock tree: BUFx12f tree on M5 estimates, SRAM clock gates tapped for their hold, repair at SS and FF

set both_corners 1
source $::env(PROJECT_DIR)/flow/common.tcl

read_db $build/4_scan.odb
set block [ord::get_db_block]
set_project_rc

# The platform's clock wire estimate is 51 ohm/um, and the tree is meant to
# run on M5, which has 19.
set_wire_rc -clock -layer M5
read_sdc $project/constraints/func.sdc
set_dont_use $dont_use_cells

# SRAM clocks off the tree
# Left on, the macros join the clock gates on the first-level tree, and the
# latency balancer then delays them to the flops' latency, which costs hold
# at their inputs. Each macro's clock comes from clock gates of its own,
# whose clock pins are taken off the tree and connected by hand after it is
# built. A macro clock pin without a gate is handled the same way.
set macro_clocks {}
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set gate "NULL"
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
                set gate [$driver getInst]
            }
        }
        if {$gate eq "NULL"} {
            lappend macro_clocks [list $inst $iterm]
            $iterm disconnect
        } else {
            set gate_clock [$gate findITerm CLK]
            if {[$gate_clock getNet] ne "NULL"} {
                lappend macro_clocks [list $inst $gate_clock]
                lappend macro_gates [list $inst $gate $iterm]
                $gate_clock disconnect
            }
        }
    }
}

repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable -repair_clock_nets

# arrivals on the built tree
# The wires are estimated before the constraints are read again, because
# the port budgets take their reference register from these arrivals.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc

source $project/flow/clock_arrival.tcl

# ungated clock nets
# Every buffer output between the clk port and the first clock gate, with
# its driver's place and arrival, is a tap that a sink can be moved to.
# The buffer outputs below a net, as taps: {net driver x y arrival at FF
# and at SS}.
proc buffered_taps {root} {
    set found {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lassign [$inst getLocation] x y
            lappend found [list $output $inst $x $y [fast_arrival [$inst getName]/Y] \
                               [corner_arrival [$inst getName]/Y slow]]
            lappend nets $output
        }
    }
    return $found
}
set taps [buffered_taps [[$block findBTerm clk] getNet]]
puts "cts: [llength $taps] ungated tree nets"
set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# The tap whose arrival, with the wire from it to a point, comes nearest to
# a target. The wire is taken on M5 (19.3 ohm/um, 0.17 fF/um) from a
# BUFx12f: about 4 ps over 50 um and 20 ps over 100 um.
set dbu [$block getDbUnitsPerMicron]
proc wire_delay {length} {
    return [expr {0.034 * $length + 0.00166 * $length * $length}]
}
proc distance {x y other_x other_y} {
    return [expr {double(abs($x - $other_x) + abs($y - $other_y)) / $::dbu}]
}
proc nearest_tap {x y target} {
    set best ""
    foreach tap $::taps {
        lassign $tap net inst tap_x tap_y arrival
        set length [distance $x $y $tap_x $tap_y]
        if {$length > 150} continue
        set error [expr {abs($arrival + [wire_delay $length] - $target)}]
        if {$best eq "" || $error < $best_error} {
            set best $tap
            set best_error $error
        }
    }
    return $best
}

# SRAM clocks onto the nearest leaf of the clock-gate level
# The macros need 50 ps of hold, so they first take their clock from a leaf
# that feeds the clock gates, ahead of most flops that launch their inputs.
# A leaf is a tree buffer that drives ICG clock pins and reaches the clk
# port through tree buffers alone. The hold at each macro's inputs then
# decides its final tap, below.
proc ungated_clk {inst} {
    while {$inst ne "NULL"} {
        set net [[$inst findITerm A] getNet]
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk"}]
        }
        set inst "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                set inst [$iterm getInst]
            }
        }
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match "clkbuf*" [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set drives_gates 0
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
            set drives_gates 1
            break
        }
    }
    if {$drives_gates && [ungated_clk $inst]} {
        lappend leaves [list $inst $output]
    }
}
puts "cts: [llength $leaves] clock-gate leaves for [llength $macro_clocks] SRAM clock pins and gates"

# Each macro gets a buffer beside its leaf, so that the long wire to the
# macro does not slow the clock gates on the same leaf.
set macro_buffers {}
set macros {}
foreach entry $macro_clocks {
    lassign $entry macro iterm
    dict lappend macros $macro $iterm
}
dict for {macro pins} $macros {
    set box [$macro getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf inst net
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    lassign $best leaf_inst leaf_net
    set name "clkbuf_macro_[string map {\\ {} [ _ ] _ . _ / _} [$macro getName]]"
    set buffer [odb::dbInst_create $block $clock_buffer $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf_net
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $buffer setLocation {*}[$leaf_inst getLocation]
    $buffer setPlacementStatus PLACED
    lappend macro_buffers [list $macro $buffer]
}

# macro gates beside their pins
# The placer leaves a macro's gate wherever its enable logic pulls it, up to
# a macro's height from the clock pin, and an ICGx1 then drives that wire
# and the 25 fF pin with about 400 ps of slew. Each gate moves out of the
# macro's halo level with its pin and is upsized.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set halo_clearance [expr {round(2.5 * [$block getDbUnitsPerMicron])}]
foreach entry $macro_gates {
    lassign $entry macro gate pin
    set macro_box [$macro getBBox]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set x [expr {[$macro_box xMin] - $halo_clearance - [$gate_master getWidth]}]
    } else {
        set x [expr {[$macro_box xMax] + $halo_clearance}]
    }
    $gate swapMaster $gate_master
    $gate setLocation $x $pin_y
    $gate setPlacementStatus PLACED
}

# port registers on leaves of their own
# A gate's tree can end in a leaf that also clocks registers far from the
# pins: the arrival stamp sits by the tracker and the class bits at the
# pins, about 100 um apart, with up to 66 ps of slew at TT at the far end.
# Client input registers behind a clock gate that lie more than 25 um from
# another register on their leaf get a buffer of their own beside them, fed
# from the leaf's input.
proc gated {register} {
    set net [[$register findITerm CLK] getNet]
    while {1} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [llength [$net getBTerms]]} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} {
            return 1
        }
        if {![regexp {^BUF} $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
}

set port_leaves {}
foreach pin [get_fanout -from [get_ports {cli_req_valid* cli_req_data*}] -endpoints_only -flat] {
    set register [sta::sta_to_db_inst [$pin instance]]
    if {[$register findITerm CLK] eq "NULL" || ![gated $register]} continue
    dict lappend port_leaves [[$register findITerm CLK] getNet] $register
}
set split 0
dict for {leaf registers} $port_leaves {
    lassign [centroid $registers] x y
    set driver "NULL"
    set far 0
    foreach iterm [$leaf getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {$inst ni $registers} {
            lassign [$inst getLocation] other_x other_y
            if {abs($other_x - $x) + abs($other_y - $y) > 25 * $dbu} {
                set far 1
            }
        }
    }
    if {!$far || $driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    set name "clkbuf_leaf_port_[incr split]"
    set buffer [odb::dbInst_create $block $clock_buffer $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach register $registers {
        set clock [$register findITerm CLK]
        $clock disconnect
        $clock connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "cts: [llength $registers] port registers of [sta_name [$leaf getName]] on $name"
}

# client input groups balanced
# The budgets of one client's inputs count from one mean arrival, so the
# registers behind them must lie within one OCV window of each other (about
# 27 ps at FF and 52 ps at SS). The word flops sit on the skid gates'
# leaves, but the valid flop hangs on an ungated register leaf, and the
# class bits sit behind the arrival-stamp gate, whose subtree the balancer
# delays for the stamp registers by the tracker: in run 18 they came 25 and
# 45 ps after the words at SS. The band of 20 ps at FF that holds most of a
# group's registers is kept, and each register outside it gets a buffer
# beside it, fed from the net of its own clock domain that brings it
# nearest the band's centre: an ungated tree net for an ungated register, a
# buffered net of its gate's subtree for a gated one. Where no net of the
# gate's subtree comes within 5 ps, the gate itself takes its clock from a
# buffer on the ungated tap that does, and the gate's other registers move
# with it, unless registers of the group inside the band share the gate. A
# second round corrects each buffer's tap on the wires of the first.
#
# PORT_BALANCE = both (the default) also keeps a band of 38 ps at SS (the
# same share of its window) and weighs an error at SS by the ratio of the
# windows, 0.53. PORT_BALANCE = fast judges arrivals at FF alone, as run 19
# did: that left client 2's valid flop, balanced at FF from a tap whose
# driver stood about 100 um away, 62 ps before its latest word flop at SS
# once routed.
set port_band 10.0
set port_tolerance 5.0
set port_balance [expr {[info exists ::env(PORT_BALANCE)] && $::env(PORT_BALANCE) ne "" ? $::env(PORT_BALANCE) : "both"}]
if {$port_balance ni {fast both}} {
    error "cts: PORT_BALANCE must be fast or both, not '$port_balance'"
}
set slow_weight [expr {$port_balance eq "both" ? 27.6 / 52.5 : 0.0}]
# A wire's delay at SS, taken as that of the tree: 1.8 times that at FF.
set slow_wire 1.8

# the clock gate above a register, through buffers, or NULL if none
proc gate_of {register} {
    set net [[$register findITerm CLK] getNet]
    while {1} {
        if {[llength [$net getBTerms]]} {
            return "NULL"
        }
        set driver [driver_inst $net]
        if {$driver eq "NULL"} {
            return "NULL"
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} {
            return $driver
        }
        if {![regexp {^BUF} $master]} {
            return "NULL"
        }
        set net [[$driver findITerm A] getNet]
    }
}

# the buffered nets of a gate's subtree as taps; the gate's own output is
# left out, since an ICGx1 slows by a far load
proc gate_taps {gate} {
    return [buffered_taps [[$gate findITerm GCLK] getNet]]
}

# the tap nearest a target pair at a point, skipping the nets in exclude,
# as {net driver x y FF-arrival cost SS-arrival}
proc best_tap {candidates x y target exclude} {
    set best ""
    foreach tap $candidates {
        lassign $tap net inst tap_x tap_y fast slow
        if {$net in $exclude} continue
        set length [distance $x $y $tap_x $tap_y]
        if {$length > 150} continue
        set wire [wire_delay $length]
        set cost [pair_cost [pair_sub [list [expr {$fast + $wire}] [expr {$slow + $::slow_wire * $wire}]] $target]]
        if {$best eq "" || $cost < [lindex $best 5]} {
            set best [list $net $inst $tap_x $tap_y $fast $cost $slow]
        }
    }
    return $best
}

# a buffer whose output drives nothing, and the chain above it, removed;
# nets are named, since a removal can take the next one on the list
proc remove_unloaded {names} {
    foreach name $names {
        set net [$::block findNet $name]
        while {$net ne "NULL" && ![llength [$net getBTerms]]} {
            set loaded 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set loaded 1
                }
            }
            set driver [driver_inst $net]
            if {$loaded || $driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
            set input [[$driver findITerm A] getNet]
            puts "cts: [sta_name [$driver getName]] drives nothing now and is removed"
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net $input
        }
    }
}

estimate_parasitics -placement
set ungated_taps {}
foreach tap $taps {
    lassign $tap net inst x y
    if {[$block findInst [$inst getName]] eq "NULL"} continue
    lappend ungated_taps [list $net $inst $x $y {*}[pair_arrival [$inst getName]/Y]]
}
puts "cts: client input groups balanced at [expr {$port_balance eq "both" ? "FF and SS" : "FF"}]; times below are FF/SS in ps"
set balanced {}
set balance_count 0
set unloaded {}
for {set client 0} {$client < 8} {incr client} {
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
    set times {}
    foreach register $registers {
        lappend times [pair_arrival [$register getName]/CLK]
    }
    set fast_times {}
    set slow_times {}
    foreach time $times {
        lappend fast_times [lindex $time 0]
        lappend slow_times [lindex $time 1]
    }
    set target [list [band_centre $fast_times $port_band] \
                    [band_centre $slow_times [expr {$slow_weight > 0 ? $port_band / $slow_weight : 1e9}]]]
    set clusters {}
    foreach register $registers time $times {
        if {[pair_cost [pair_sub $time $target]] > $port_band} {
            dict lappend clusters [[$register findITerm CLK] getNet] $register
        }
    }
    puts [format "cts: client %d inputs: %d registers from %.1f to %.1f ps at FF and %.1f to %.1f at SS, band centre %s, %d outside it" \
              $client [llength $registers] [tcl::mathfunc::min {*}$fast_times] [tcl::mathfunc::max {*}$fast_times] \
              [tcl::mathfunc::min {*}$slow_times] [tcl::mathfunc::max {*}$slow_times] [pair_text $target] \
              [llength [concat {*}[dict values $clusters]]]]
    set outside [concat {*}[dict values $clusters]]
    set moved_gates {}
    dict for {leaf members} $clusters {
        lassign [centroid $members] x y
        set arrival [mean_arrival $members]
        set gate [gate_of [lindex $members 0]]
        if {$gate ne "NULL" && $gate in $moved_gates} {
            puts [format "cts: %d registers of client %d at %s on %s moved with their gate %s" [llength $members] \
                      $client [pair_text $arrival] [sta_name [$leaf getName]] [sta_name [$gate getName]]]
            continue
        }
        set candidates [expr {$gate eq "NULL" ? $ungated_taps : [gate_taps $gate]}]
        # the delay of a new buffer taken as that of the registers' leaf
        # buffer, from its input to them
        set driver [driver_inst $leaf]
        set buffer_delay {12.0 21.6}
        if {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
            set buffer_delay [pair_sub $arrival [pair_arrival [$driver getName]/A]]
        }
        set best [best_tap $candidates $x $y [pair_sub $target $buffer_delay] {}]
        set name "clkbuf_port_balance_[incr balance_count]"
        if {$best ne "" && ([lindex $best 5] <= $port_tolerance || $gate eq "NULL")} {
            # a buffer of its own beside the registers
            lassign [new_clock_buffer $name $x $y [lindex $best 0]] buffer net
            foreach register $members {
                set clock [$register findITerm CLK]
                $clock disconnect
                $clock connect $net
            }
            lappend unloaded [$leaf getName]
            lappend balanced [list $buffer $members $target $candidates]
            puts [format "cts: %d registers of client %d at %s onto %s, fed from the net of %s at %s" \
                      [llength $members] $client [pair_text $arrival] $name [sta_name [[lindex $best 1] getName]] \
                      [pair_text [list [lindex $best 4] [lindex $best 6]]]]
        } elseif {$gate ne "NULL"} {
            # The gate moves, and its clock comes that much earlier or later,
            # unless registers of the group inside the band share it. Its
            # registers of the group outside the band, on all its leaves,
            # move with it and are judged together (run 22: the 64 skid
            # registers of client 5 lay 23 ps late on the eight leaves of
            # one gate, and the gate stayed, since each leaf's registers
            # counted the others as sharing it).
            set shared 0
            set gate_members {}
            foreach register $registers {
                if {[gate_of $register] ne $gate} continue
                if {$register in $outside} {
                    lappend gate_members $register
                } else {
                    set shared 1
                }
            }
            set gate_clock [$gate findITerm CLK]
            set gate_arrival [pair_arrival [$gate getName]/CLK]
            lassign [$gate getLocation] gate_x gate_y
            set arrival [mean_arrival $gate_members]
            set goal [pair_sub [pair_sub $gate_arrival [pair_sub $arrival $target]] $buffer_delay]
            set best [best_tap $ungated_taps $gate_x $gate_y $goal {}]
            if {$shared || $best eq ""} {
                puts [format "cts: %d registers of client %d at %s left on %s: %s" [llength $members] $client \
                          [pair_text $arrival] [sta_name [$leaf getName]] \
                          [expr {$shared ? "their gate serves registers of the group inside the band" : "no tap"}]]
                continue
            }
            set old [$gate_clock getNet]
            lassign [new_clock_buffer $name $gate_x $gate_y [lindex $best 0]] buffer net
            $gate_clock disconnect
            $gate_clock connect $net
            lappend unloaded [$old getName]
            lappend balanced [list $buffer $gate_members $target $ungated_taps]
            lappend moved_gates $gate
            puts [format "cts: %s of client %d, %d port registers at %s, clock %s: onto %s, fed from the net of %s at %s" \
                      [sta_name [$gate getName]] $client [llength $gate_members] [pair_text $arrival] \
                      [pair_text $gate_arrival] $name [sta_name [[lindex $best 1] getName]] \
                      [pair_text [list [lindex $best 4] [lindex $best 6]]]]
        }
    }
}

# second round, on the wires of the first: a buffer more than 5 ps off
# takes the tap that the error asks for, and goes back to its first tap if
# that comes out further off, since the wire estimate of a far tap is rough
estimate_parasitics -placement
set retapped {}
foreach entry $balanced {
    lassign $entry buffer members target candidates
    set arrival [mean_arrival $members]
    set error [pair_sub $arrival $target]
    if {[pair_cost $error] <= $port_tolerance} continue
    set input [$buffer findITerm A]
    set goal [pair_sub [pair_arrival [$input getName]] $error]
    lassign [$buffer getLocation] x y
    set exclude [list [[$buffer findITerm Y] getNet]]
    set best [best_tap $candidates $x $y $goal $exclude]
    if {$best eq "" || [lindex $best 0] eq [$input getNet]} continue
    lappend retapped [list $buffer $members $target [$input getNet] $error]
    $input disconnect
    $input connect [lindex $best 0]
    puts [format "cts: %s at %s against %s, now fed from the net of %s at %s" \
              [sta_name [$buffer getName]] [pair_text $arrival] [pair_text $target] \
              [sta_name [[lindex $best 1] getName]] [pair_text [list [lindex $best 4] [lindex $best 6]]]]
}
estimate_parasitics -placement
foreach entry $retapped {
    lassign $entry buffer members target first_net first_error
    set error [pair_sub [mean_arrival $members] $target]
    if {[pair_cost $error] <= [pair_cost $first_error]} continue
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $first_net
    puts [format "cts: %s back on its first tap (%s ps off there, %s ps on the second)" \
              [sta_name [$buffer getName]] [pair_text $first_error] [pair_text $error]]
}
estimate_parasitics -placement
foreach entry $balanced {
    lassign $entry buffer members target
    puts [format "cts: %s: registers at %s against the band centre %s" \
              [sta_name [$buffer getName]] [pair_text [mean_arrival $members]] [pair_text $target]]
}
remove_unloaded $unloaded

# SRAM clocks ahead of the flops that feed them
# A clock-gate leaf is not always early enough: a macro needs 50 ps of hold
# at every input, and some of its gates' leaves sit 40 ps behind the flops
# that write it. Each macro buffer is moved to the tree net near its macro
# that gives what the worst hold slack at the macro's inputs asks for, and
# once more on the wires that the move made. Those inputs have over 200 ps
# of setup to spare at SS, and the read paths gain what the inputs lose.
set macro_margin 10
foreach round {1 2} {
    estimate_parasitics -placement
    foreach entry $macro_buffers {
        lassign $entry macro buffer
        set slack ""
        foreach iterm [$macro getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {clk rclk wclk}} continue
            set pin [get_pins -quiet [sta_name [$iterm getName]]]
            if {$pin eq ""} continue
            set pin_slack [get_property $pin slack_min]
            if {$slack eq "" || $pin_slack < $slack} {
                set slack $pin_slack
            }
        }
        if {$slack >= $macro_margin} continue
        set input [$buffer findITerm A]
        set arrival [fast_arrival [$input getName]]
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
            }
        }
        lassign [$buffer getLocation] buffer_x buffer_y
        set wire [wire_delay [distance $x $y $buffer_x $buffer_y]]
        set target [expr {$arrival + $wire - ($macro_margin - $slack)}]
        lassign [nearest_tap $x $y $target] net inst tap_x tap_y tap_arrival
        $input disconnect
        $input connect $net
        $buffer setLocation $tap_x $tap_y
        puts [format "cts: %s from %.1f to the net of %s at %.1f ps (hold slack %.1f ps)" \
                  [sta_name [$buffer getName]] $arrival [sta_name [$inst getName]] $tap_arrival $slack]
    }
}

# release-stage registers of the completion unit later
# These registers capture the context read and the address-error drop
# (ret_data_q, drop_entry_q, parity_fault_q, bin_q). The unit sits near the
# clock root, so the tree clocks them early: in run 23 u_cpl/ret_data_q[11]
# took its clock at 279 ps at SS, 40 ps before the atomizer register that
# launched its worst path, and every setup miss of that run's sign-off lay
# on these registers. Each leaf group of them gets a buffer of its own,
# fed from the net of its own clock domain that brings it 25 ps later at
# SS (14 ps at FF, the ratio of the two corners' insertion delays). Hold
# into them is repaired below, and setup from them is timed there too.
set release_skew {14.0 25.0}
estimate_parasitics -placement
set release_groups {}
foreach inst [$block getInsts] {
    if {[regexp {^u_cpl/(ret_data_q|drop_entry_q|parity_fault_q|bin_q)} [$inst getName]] &&
        [$inst findITerm CLK] ne "NULL"} {
        dict lappend release_groups [[$inst findITerm CLK] getNet] $inst
    }
}
set release_buffers {}
set release_count 0
dict for {leaf members} $release_groups {
    lassign [centroid $members] x y
    set arrival [mean_arrival $members]
    set target [pair_add $arrival $release_skew]
    set gate [gate_of [lindex $members 0]]
    set candidates [expr {$gate eq "NULL" ? $ungated_taps : [gate_taps $gate]}]
    set driver [driver_inst $leaf]
    set buffer_delay {12.0 21.6}
    if {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        set buffer_delay [pair_sub $arrival [pair_arrival [$driver getName]/A]]
    }
    set best [best_tap $candidates $x $y [pair_sub $target $buffer_delay] {}]
    if {$best eq ""} {
        puts [format "cts: %d release registers at %s on %s: no tap" [llength $members] [pair_text $arrival] \
                  [sta_name [$leaf getName]]]
        continue
    }
    set name "clkbuf_release_[incr release_count]"
    lassign [new_clock_buffer $name $x $y [lindex $best 0]] buffer net
    foreach register $members {
        set clock [$register findITerm CLK]
        $clock disconnect
        $clock connect $net
    }
    lappend release_buffers [list $buffer $members $target]
    puts [format "cts: %d release registers at %s on %s onto %s, fed from the net of %s at %s" \
              [llength $members] [pair_text $arrival] [sta_name [$leaf getName]] $name \
              [sta_name [[lindex $best 1] getName]] [pair_text [list [lindex $best 4] [lindex $best 6]]]]
}
estimate_parasitics -placement
foreach entry $release_buffers {
    lassign $entry buffer members target
    puts [format "cts: %s: registers at %s against %s" \
              [sta_name [$buffer getName]] [pair_text [mean_arrival $members]] [pair_text $target]]
}
set release_leaves {}
foreach leaf [dict keys $release_groups] {
    lappend release_leaves [$leaf getName]
}
remove_unloaded $release_leaves
detailed_placement

# propagated clocks
# The port budgets count from the mean clock arrival at the port registers,
# so the constraints are read again on the finished tree, after its wires.
estimate_parasitics -placement
read_sdc $project/constraints/func.sdc
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# timing repair at SS for setup and at both corners for hold
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement

# Legalizing the hold buffers moves cells on the tracker's allocation paths,
# so setup is repaired once more after it. Slew is repaired first, because
# one long net in the completion unit ended the stage over its limit.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
report_design_area

write_db $build/5_cts.odb

# shift mode on the same tree
read_sdc $project/constraints/shift.sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min -group_path_count 5 -format end -corner fast
