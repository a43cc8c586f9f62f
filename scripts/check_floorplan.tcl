# Holds a placed daly_dmc database to the floorplan and scan targets
# usage: openroad -exit scripts/check_floorplan.tcl, with PLACED_ODB set

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0
set passed 0

proc judge {name ok detail} {
    if {$ok} {
        puts "check_floorplan: PASS $name: $detail"
        incr ::passed
    } else {
        puts "check_floorplan: FAIL $name: $detail"
        incr ::failed
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# outline
set aspect [expr {$core_width / $core_height}]
judge aspect [expr {abs($aspect - 4.0) <= 0.1}] [format "core %.3f x %.3f um, %.2f:1" $core_width $core_height $aspect]

# Filler and decap cells take every free site once the block is routed, so
# they are left out.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set placed_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
judge placed_utilization [expr {$placed_utilization <= 70.0}] [format "%.1f%% of the core (cells, taps and macros), at most 70%%" $placed_utilization]

# The core is held to the outline that the floorplan stage derives from
# the synthesized netlist at 52% (267.732 x 66.960 um), or, for
# a database built with OUTLINE = frozen, to that of RTL freeze (273.348 x
# 68.580 um, release 1.0). The start utilization is reported with it.
set synth_area [[odb::dbDoubleProperty_find $block synth_area] getValue]
set start_utilization [expr {100.0 * $synth_area / ($core_width * $core_height)}]
set outline_property [odb::dbStringProperty_find $block outline]
set outline [expr {$outline_property eq "NULL" ? "none" : [$outline_property getValue]}]
set outlines {netlist {267.732 66.960} frozen {273.348 68.580}}
if {[dict exists $outlines $outline]} {
    lassign [dict get $outlines $outline] expected_width expected_height
    set on_outline [expr {abs($core_width - $expected_width) < 0.0005 && abs($core_height - $expected_height) < 0.0005}]
} else {
    lassign {0 0} expected_width expected_height
    set on_outline 0
}
judge outline $on_outline \
    [format "core %.3f x %.3f um against the %s outline of %.3f x %.3f um, start utilization %.2f%% from the synthesized %.1f um2" \
         $core_width $core_height $outline $expected_width $expected_height $start_utilization $synth_area]

# macros
set context_orient {MY MY MY MY R0 R0 R0 R0}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
judge macro_count [expr {[llength $macros] == 10}] "[llength $macros] macros"

set histograms {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set left [um [$box xMin]]
    set right [um [$box xMax]]
    set bottom [um [$box yMin]]
    set top [um [$box yMax]]
    set orient [$inst getOrient]
    set inside [expr {$left >= $core_left && $right <= $core_right && $bottom >= $core_bottom && $top <= $core_top}]
    judge "macro_inside $name" [expr {$inside && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        [format "(%.3f %.3f) (%.3f %.3f) %s" $left $bottom $right $top [$inst getPlacementStatus]]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            judge "macro_overlap $name" 0 "overlaps [$other getName]"
        }
    }

    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        regexp {(\d+)} $name -> client
        set slice [expr {($core_right - 40.0 - $core_left) / 8.0}]
        set centre [expr {($left + $right) / 2}]
        set in_slice [expr {$centre > $core_left + $client * $slice && $centre < $core_left + ($client + 1) * $slice}]
        judge "context_macro $client" [expr {abs($top - $core_top) < 0.049 && $in_slice && $orient eq [lindex $context_orient $client]}] \
            [format "top %.3f (core %.3f), centre %.1f in slice %d, %s" $top $core_top $centre $client $orient]
    } else {
        lappend histograms [list $left $inst]
    }
}

# The histogram pair stands on the south edge with their pin edges (the
# west edge at R0) facing each other across the channel.
if {[llength $histograms] == 2} {
    lassign [lsort -real -index 0 $histograms] west east
    set west [lindex $west 1]
    set east [lindex $east 1]
    set flush [expr {abs([um [[$west getBBox] yMin]] - $core_bottom) < 0.05 && abs([um [[$east getBBox] yMin]] - $core_bottom) < 0.05}]
    set facing [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}]
    set band [expr {$core_right - [um [[$east getBBox] xMax]]}]
    judge histogram_macros [expr {$flush && $facing && $band >= 5.0}] \
        [format "south flush %d, orientations %s %s, east band %.1f um" $flush [$west getOrient] [$east getOrient] $band]
} else {
    judge histogram_macros 0 "[llength $histograms] fakeram7_256x32 found"
}

# keep-outs
# No standard cell may sit inside a macro's 2 um halo.
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set halo [expr {2 * $dbu - 1}]
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
        }
    }
}
judge halos [expr {$intruders == 0}] "$intruders cells inside a macro halo"

# pin sides
set die_left [um [$die xMin]]
set die_right [um [$die xMax]]
set die_bottom [um [$die yMin]]
set die_top [um [$die yMax]]
set band_middle [expr {$core_left + ($core_right - 40.0 - $core_left) / 2}]
set slice [expr {($core_right - 40.0 - $core_left) / 8.0}]
set wrong {}
set layer_faults {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set edge none
    if {abs($y - $die_top) < 0.5} { set edge top }
    if {abs($y - $die_bottom) < 0.5} { set edge bottom }
    if {abs($x - $die_left) < 0.5} { set edge left }
    if {abs($x - $die_right) < 0.5} { set edge right }
    set expected none
    switch -glob -- $name {
        cli_* { set expected top }
        dfi_* - cpl_* - clk - rst_n { set expected bottom }
        apb_* - esc_* { set expected right }
        scan_* { set expected left }
        VDD - VSS { set expected any }
    }
    if {$expected ne "any" && $edge ne $expected} {
        lappend wrong "$name on $edge"
    }

    # client order: client c over slice c
    if {[regexp {^cli_(req_valid|req_ready|cpl_valid)\[(\d+)\]} $name -> field client] ||
        ([regexp {^cli_req_data\[(\d+)\]} $name -> bit] && [set client [expr {$bit / 64}]] >= 0) ||
        ([regexp {^cli_cpl_data\[(\d+)\]} $name -> bit] && [set client [expr {$bit / 16}]] >= 0)} {
        if {$x < $core_left + $client * $slice || $x > $core_left + ($client + 1) * $slice} {
            lappend wrong [format "%s at x %.1f outside slice %d" $name $x $client]
        }
    }
    if {$name in {clk rst_n} && abs($x - $band_middle) > 2.0} {
        lappend wrong [format "%s at x %.1f, middle %.1f" $name $x $band_middle]
    }

    # layers: signals on M1 to M7, supplies on M9
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            set level [string range $layer 1 end]
            if {$name in {VDD VSS}} {
                if {$layer ne "M9"} { lappend layer_faults "$name on $layer" }
            } elseif {![string is integer -strict $level] || $level > 7} {
                lappend layer_faults "$name on $layer"
            }
        }
    }
}
judge pin_sides [expr {[llength $wrong] == 0}] "[expr {[llength [$block getBTerms]] - [llength $wrong]}] of [llength [$block getBTerms]] ports on their edge and slice[expr {[llength $wrong] ? ": [lrange $wrong 0 9]" : ""}]"
judge pin_layers [expr {[llength $layer_faults] == 0}] "signal pins on M1 to M7, VDD and VSS on M9[expr {[llength $layer_faults] ? ": [lrange $layer_faults 0 9]" : ""}]"

# routing layers
# Only the supply nets may have wires on M8 and M9. A routed wire is read
# step by step, since the decoder gives the layer of every segment and via.
set high_wires 0
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] in {M8 M9}} {
            incr high_wires
            break
        }
    }
}
judge signal_layers [expr {$high_wires == 0}] "$high_wires of $routed routed signal nets reach M8 or M9"

# scan
# Buffers inserted by repair stand between scan_en and the SE pins.
proc through_buffers {net} {
    while {$net ne "NULL"} {
        if {[dict exists $::net_source $net]} {
            return [dict get $::net_source $net]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}
set net_source {}
set flops 0
set scan_flops 0
set plain {}
set open_si 0
set no_enable 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flops
        if {[regexp {^SDF} $master]} {
            incr scan_flops
            if {[[$inst findITerm SI] getNet] eq "NULL"} { incr open_si }
            set enable_net [[$inst findITerm SE] getNet]
            if {![dict exists $net_source $enable_net]} {
                dict set net_source $enable_net [through_buffers $enable_net]
            }
            if {[dict get $net_source $enable_net] ne $scan_enable} { incr no_enable }
        } else {
            lappend plain "[$inst getName] ($master)"
        }
    }
}
judge scan_flops [expr {[llength $plain] == 0 && $no_enable == 0}] \
    "$scan_flops of $flops flops are scan flops, $no_enable without scan_en on SE[expr {[llength $plain] ? ", plain: [lrange $plain 0 4]" : ""}]"

if {$open_si == $scan_flops} {
    puts "check_floorplan: NOT JUDGED scan_chains: $scan_flops scan inputs are open, the chains are stitched in a later stage"
} else {
    # Follow each chain from scan_in[k] through SI and QN to scan_out[k].
    # Repair may have put buffers into the long hops to and from the edge.
    proc chain_successor {net} {
        set nets [list $net]
        set found {}
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $inst
                } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend found [$bterm getName]
                }
            }
        }
        return $found
    }
    set chains 0
    set reached 0
    set synchronizer_ends {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set ended 0
        set last ""
        while {$net ne "NULL" && $length <= $scan_flops} {
            set next [chain_successor $net]
            if {[llength $next] != 1} break
            if {[lindex $next 0] eq "scan_out\[$chain\]"} {
                set ended 1
                break
            }
            if {[string match "scan_*" [lindex $next 0]]} break
            set last [lindex $next 0]
            set net [[$last findITerm QN] getNet]
            incr length
        }
        if {$ended && $length > 0} {
            incr chains
            if {[string match "*stage1_q*" [$last getName]]} {
                lappend synchronizer_ends $chain
            }
        }
        incr reached $length
    }
    judge scan_chains [expr {$chains == 8 && $reached == $scan_flops}] "$chains of 8 chains complete, $reached of $scan_flops scan flops on them"
    judge chain_ends [expr {[llength $synchronizer_ends] == 0}] "chains ending on a synchronizer's first stage: [expr {[llength $synchronizer_ends] ? $synchronizer_ends : "none"}]"
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
