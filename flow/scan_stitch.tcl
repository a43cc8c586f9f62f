# Scan chains stitched by placement: chain 0 on apb_pclk, chains 1 to 7 on clk

source $::env(PROJECT_DIR)/flow/common.tcl

load_stage $build/4_place.odb
set block [ord::get_db_block]

# clock of every scan flop
# Clocks are still ideal, so a flop's clock net comes from its port or from
# a clock gate, whose own clock comes from the port. The result is the port
# and the gates on the way.
proc clock_source {net} {
    set gates {}
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gates]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} {
            lappend gates $driver
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^BUF} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return [list "" $gates]
}

set domains [dict create clk {} apb_pclk {}]
set flop_gates [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    lassign [clock_source [[$inst findITerm CLK] getNet]] source gates
    if {![dict exists $domains $source]} {
        error "[$inst getName] is clocked from '$source', which no chain takes"
    }
    dict set flop_gates $inst $gates
    set box [$inst getBBox]
    dict lappend domains $source [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                      [expr {([$box yMin] + [$box yMax]) / 2}] [lindex $gates 0]]
}

# flops with a known value after reset
# Each domain's synchronized reset is held asserted by case analysis. A flop
# whose D input is then constant, behind clock gates that are all open, holds
# a known value once the reset is over.
set watched_pins [dict create]
foreach cell [get_cells -filter "ref_name =~ SDF* || ref_name =~ ICG*" *] {
    dict set watched_pins [sta::sta_to_db_inst $cell] [get_pins -of_objects $cell -filter "lib_pin_name == D || lib_pin_name == ENA"]
}
set reset_flops [dict create]
foreach {domain reset_net} {clk rst_sync_n apb_pclk prst_sync_n} {
    set reset_pin [get_pins -quiet -of_objects [get_nets -quiet $reset_net] -filter "direction == output"]
    if {[llength $reset_pin] != 1} {
        error "no single driver of the $domain reset $reset_net"
    }
    set_case_analysis 0 $reset_pin
    set resetting 0
    foreach flop [dict get $domains $domain] {
        set inst [lindex $flop 0]
        set known [expr {[sta::pin_sim_logic_value [dict get $watched_pins $inst]] in {0 1}}]
        foreach gate [dict get $flop_gates $inst] {
            if {[sta::pin_sim_logic_value [dict get $watched_pins $gate]] ne "1"} {
                set known 0
            }
        }
        if {$known} {
            dict set reset_flops $inst 1
            incr resetting
        }
    }
    unset_case_analysis $reset_pin

    # The synchronizer's two flops carry the reset level, so they are known
    # too. They are found from the reset net back through logic, and from
    # each flop's D input again, up to the reset port.
    set nets [list [get_nets $reset_net]]
    set seen [dict create]
    set synchronizer {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set cell [get_cells -of_objects $pin]
            set inst [sta::sta_to_db_inst $cell]
            if {[dict exists $seen $inst]} continue
            dict set seen $inst 1
            if {[regexp {^SDF} [[$inst getMaster] getName]]} {
                lappend synchronizer $inst
                set inputs [get_pins -of_objects $cell -filter "lib_pin_name == D"]
            } else {
                set inputs [get_pins -of_objects $cell -filter "direction == input"]
            }
            foreach input $inputs {
                set input_net [get_nets -quiet -of_objects $input]
                if {$input_net ne ""} {
                    lappend nets $input_net
                }
            }
        }
    }
    if {[llength $synchronizer] != 2} {
        error "[llength $synchronizer] flops behind the $domain reset $reset_net, expected the two of its synchronizer"
    }
    foreach inst $synchronizer {
        if {![dict exists $reset_flops $inst]} {
            dict set reset_flops $inst 1
            incr resetting
        }
    }
    puts "scan_stitch: $resetting of [llength [dict get $domains $domain]] $domain flops reset to a known value"
}

# flops that stay known
# A flop that resets can still load unknown data later, as the APB write
# data register does on a read. So every flop whose D input or clock gate
# depends, through logic and other flops, on a data input or a RAM output
# is struck out, until the rest depend only on each other and on the known
# inputs: clocks, resets, scan_en and the strobes that qualify the data.
set known_inputs {clk apb_pclk rst_n apb_presetn scan_en cli_req_valid* cpl_valid apb_psel apb_penable}
set gated_flops [dict create]
dict for {inst gates} $flop_gates {
    foreach gate $gates {
        dict lappend gated_flops $gate $inst
    }
}
set steady $reset_flops
set unknown_nets [dict create]
set queue {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set known 0
    foreach pattern $known_inputs {
        if {[string match $pattern $port]} {
            set known 1
        }
    }
    if {!$known} {
        lappend queue [$bterm getNet]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ([regexp {^SDF} [$master getName]] && ![dict exists $reset_flops $inst])} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
}
for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {[dict exists $unknown_nets $net]} continue
    dict set unknown_nets $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set struck {}
        if {[regexp {^SDF} $master]} {
            if {$pin eq "D"} {
                set struck [list $inst]
            }
        } elseif {[regexp {^ICG} $master]} {
            if {$pin eq "ENA" && [dict exists $gated_flops $inst]} {
                set struck [dict get $gated_flops $inst]
            }
        } elseif {![regexp {^DFF} $master] && ![[$inst getMaster] isBlock]} {
            set struck [list $inst]
        }
        foreach struck_inst $struck {
            if {[regexp {^SDF} [[$struck_inst getMaster] getName]]} {
                if {![dict exists $steady $struck_inst]} continue
                dict unset steady $struck_inst
            }
            foreach output [$struck_inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}
puts "scan_stitch: [dict size $steady] flops stay known after reset, whatever the data inputs"

# chain order
# Every scan port sits on the west edge, so each chain runs east through the
# lower half of its band and back west through the upper half. The tree
# gives each clock gate its own branch and latency, and a scan hop between
# two branches needs hold buffers. So the flops behind one gate are stitched
# in runs, each placed along the way by its centre, and ungated flops by
# location alone. A run spans at most 20 um, because some gates feed flops
# spread over a whole band, and one run would send the chain back over it.
set run_span [expr {20 * [$block getDbUnitsPerMicron]}]
proc u_turn {flops} {
    set flops [lsort -integer -index 2 $flops]
    set middle [lindex $flops [expr {[llength $flops] / 2}] 2]

    # runs
    set gates [dict create]
    foreach flop $flops {
        lassign $flop inst x y gate
        dict lappend gates [expr {$gate eq "" ? $inst : $gate}] $flop
    }
    set runs [dict create]
    dict for {gate members} $gates {
        set members [lsort -integer -index 1 $members]
        set start [lindex $members 0 1]
        set part 0
        foreach flop $members {
            if {[lindex $flop 1] - $start > $::run_span} {
                incr part
                set start [lindex $flop 1]
            }
            dict lappend runs [list $gate $part] $flop
        }
    }

    # legs
    set outward {}
    set back {}
    dict for {key members} $runs {
        set x_sum 0
        set y_sum 0
        foreach flop $members {
            incr x_sum [lindex $flop 1]
            incr y_sum [lindex $flop 2]
        }
        set count [llength $members]
        set run [list [expr {$x_sum / $count}] $members]
        if {$y_sum / $count < $middle} {
            lappend outward $run
        } else {
            lappend back $run
        }
    }
    set order {}
    foreach run [lsort -integer -index 0 $outward] {
        foreach flop [lindex $run 1] {
            lappend order [lindex $flop 0]
        }
    }
    foreach run [lsort -integer -decreasing -index 0 $back] {
        foreach flop [lreverse [lindex $run 1]] {
            lappend order [lindex $flop 0]
        }
    }
    return $order
}

# chain ends
# The last flop of a chain also drives its scan_out in the functional mode,
# where the port must be known after reset. So each chain ends on one of
# the flops that reset nearest to the scan outputs, which sit together on
# the west edge, and the ends are dealt to the bands from south to north.
# A synchronizer's first stage never ends a chain, because it would carry a
# possibly metastable value to the port.
proc chain_ends {flops port count} {
    set box [$port getBBox]
    set candidates {}
    foreach flop $flops {
        lassign $flop inst x y
        if {[dict exists $::steady $inst] && ![string match "*stage1_q*" [$inst getName]]} {
            lappend candidates [list [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}] $flop]
        }
    }
    if {[llength $candidates] < $count} {
        error "[llength $candidates] flops that reset for $count chain ends"
    }
    set ends {}
    foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 [expr {$count - 1}]] {
        lappend ends [lindex $candidate 1]
    }
    return [lsort -integer -index 2 $ends]
}

set apb_flops [dict get $domains apb_pclk]
set apb_end [lindex [chain_ends $apb_flops [$block findBTerm {scan_out[0]}] 1] 0]
set apb_flops [lsearch -all -inline -not -exact $apb_flops $apb_end]
set chains [list [concat [u_turn $apb_flops] [lindex $apb_end 0]]]

set clk_flops [dict get $domains clk]
set clk_ends [chain_ends $clk_flops [$block findBTerm {scan_out[1]}] 7]
foreach end $clk_ends {
    set clk_flops [lsearch -all -inline -not -exact $clk_flops $end]
}
set clk_flops [lsort -integer -index 2 $clk_flops]
set count [llength $clk_flops]
for {set band 0} {$band < 7} {incr band} {
    set first [expr {$band * $count / 7}]
    set last [expr {($band + 1) * $count / 7 - 1}]
    lappend chains [concat [u_turn [lrange $clk_flops $first $last]] [lindex $clk_ends $band 0]]
}

# stitching
proc output_net {inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $output connect $net
    }
    return $net
}

# The RTL ties every scan output low. The tie and its buffer go, and the
# port is driven by the chain's last flop.
proc free_output {bterm} {
    set net [$bterm getNet]
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|TIE)} $master]} break
        set input "NULL"
        if {[regexp {^BUF} $master]} {
            set input [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} break
    }
}

set report [open $build/scan_chains.txt w]
puts $report "# chain flops inverting first last"
set chain 0
foreach order $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    free_output $scan_out
    $scan_out connect $net

    # Each SDFH stage inverts, so a chain of odd length inverts end to end.
    set length [llength $order]
    puts $report [format "%d %d %d %s %s" $chain $length [expr {$length % 2}] \
                      [[lindex $order 0] getName] [[lindex $order end] getName]]

    # hops between clock gates, and wire length
    set changes 0
    set wire 0
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        if {[lindex [dict get $flop_gates $from] 0] ne [lindex [dict get $flop_gates $to] 0]} {
            incr changes
        }
        lassign [$from getLocation] from_x from_y
        lassign [$to getLocation] to_x to_y
        incr wire [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    }
    puts [format "scan_stitch: chain %d, %d flops, %s, %d clock-gate changes, %.0f um between flops, ends on %s" \
              $chain $length [expr {$length % 2 ? "inverting" : "not inverting"}] $changes \
              [expr {double($wire) / [$block getDbUnitsPerMicron]}] [[lindex $order end] getName]]
    incr chain
}
close $report

# repair of the new long nets to and from the west edge
# port buffers of the chains
# Placement buffered every other port. The port keeps its net and the cells
# on it move to a new one, because a net that kept the port's name apart
# from the port reads as a second driver of it in the written netlist. Each
# buffer goes at the core edge beside its pin, and the legalization below
# moves it onto a row.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core_left [[$block getCoreArea] xMin]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    foreach {kind input} {scan_in 1 scan_out 0} {
        set bterm [$block findBTerm "$kind\[$chain\]"]
        set outer [$bterm getNet]
        set inner [odb::dbNet_create $block "${kind}_${chain}_chain"]
        foreach iterm [$outer getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        set buffer [odb::dbInst_create $block $port_buffer "${kind}_${chain}_port_buffer"]
        if {$input} {
            [$buffer findITerm A] connect $outer
            [$buffer findITerm Y] connect $inner
        } else {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $outer
        }
        $buffer setLocation $core_left [[$bterm getBBox] yMin]
        $buffer setPlacementStatus PLACED
    }
}

estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build/4_scan.odb
