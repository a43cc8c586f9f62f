# Clock tree: BUFx12f tree on M5 estimates, SRAM clock gates at the clock-gate level, repair at SS and FF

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

# SRAM clocks onto the nearest leaf of the clock-gate level
# The macros need 50 ps of hold, so they take their clock from a leaf that
# feeds the clock gates, 30 to 60 ps ahead of the flops that launch their
# inputs. A leaf is a tree buffer that drives ICG clock pins and reaches the
# clk port through tree buffers alone.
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
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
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
    set buffer [odb::dbInst_create $block $macro_buffer $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf_net
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $buffer setLocation {*}[$leaf_inst getLocation]
    $buffer setPlacementStatus PLACED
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
