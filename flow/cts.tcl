# Clock tree: BUFx12f tree on M5 estimates, SRAM clocks on the register tree, repair at SS and FF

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
# Left on, the tree builder puts the ten macros on a tree of their own and
# clocks them well ahead of the flops, so they join the register tree after.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend macro_clocks $iterm
            $iterm disconnect
        }
    }
}

repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable -repair_clock_nets

# SRAM clocks onto the nearest ungated leaf of the clk tree
# A leaf is a tree buffer that drives flops and reaches the clk port through
# tree buffers alone, so no clock gate sits between it and the port.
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
    set drives_flops 0
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
            set drives_flops 1
            break
        }
    }
    if {$drives_flops && [ungated_clk $inst]} {
        lappend leaves [list $inst $output]
    }
}
puts "cts: [llength $leaves] ungated clk leaves for [llength $macro_clocks] SRAM clock pins"
foreach iterm $macro_clocks {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf inst net
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
}
detailed_placement

# propagated clocks
# The port budgets count from the mean clock arrival at the port registers,
# so the constraints are read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# timing repair at SS for setup and at both corners for hold
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5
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
