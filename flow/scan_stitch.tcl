# Scan chains stitched by placement: chain 0 on apb_pclk, chains 1 to 7 on clk

source $::env(PROJECT_DIR)/flow/common.tcl

read_db $build/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock of every scan flop
# Clocks are still ideal, so a flop's clock net comes from its port or from
# a clock gate, whose own clock comes from the port.
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^BUF} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set domains [dict create clk {} apb_pclk {}]
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $source]} {
        error "[$inst getName] is clocked from '$source', which no chain takes"
    }
    set box [$inst getBBox]
    dict lappend domains $source [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chain order
# Every scan port sits on the west edge, so each chain runs east through the
# lower half of its band and back west through the upper half. Chains 1 to 7
# take equal horizontal bands of the clk flops.
proc u_turn {flops} {
    set flops [lsort -integer -index 2 $flops]
    set half [expr {[llength $flops] / 2}]
    set outward [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 1 [lrange $flops $half end]]
    set order {}
    foreach flop [concat $outward $back] {
        lappend order [lindex $flop 0]
    }
    return $order
}

set chains [list [u_turn [dict get $domains apb_pclk]]]
set clk_flops [lsort -integer -index 2 [dict get $domains clk]]
set count [llength $clk_flops]
for {set band 0} {$band < 7} {incr band} {
    set first [expr {$band * $count / 7}]
    set last [expr {($band + 1) * $count / 7 - 1}]
    lappend chains [u_turn [lrange $clk_flops $first $last]]
}

# A chain that ends on a synchronizer's first stage would carry a possibly
# metastable value to its scan output, so such a flop trades places with
# the one before it.
set chain_index 0
foreach order $chains {
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match "*stage1_q*" [[lindex $order $last] getName]]} {
        set moved [lindex $order $last]
        set order [lreplace $order $last $last]
        set order [linsert $order [expr {$last - 1}] $moved]
        incr last -1
    }
    lset chains $chain_index $order
    incr chain_index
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
    puts [format "scan_stitch: chain %d, %d flops, %s" $chain $length \
              [expr {$length % 2 ? "inverting" : "not inverting"}]]
    incr chain
}
close $report

# repair of the new long nets to and from the west edge
set_project_rc
read_sdc $project/constraints/func.sdc
set_dont_use $dont_use_cells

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
