# Functional ECO on the routed database: the netlist patch, placed among locked cells, repaired and globally routed

set both_corners 1
source $::env(PROJECT_DIR)/flow/common.tcl
source $project/flow/patch_common.tcl
set patch $::env(PATCH_DIR)
file delete $patch/7_timing.txt

read_db $build/6_final.odb
set block [ord::get_db_block]
set_project_rc
set_dont_use $dont_use_cells

# extracted parasitics of the routed database
proc read_start_parasitics {} {
    read_spef -corner slow $::build/6_final.spef
    read_spef -corner fast $::build/6_final.spef
}
patch_read_parasitics $build/6_final.spef
puts "patch: start database"
report_worst_slack -max
report_worst_slack -min

# start state: every cell's master, place and status, every net's pins
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                                              [$inst getOrient] [$inst getPlacementStatus]]
}
set pins_before [patch_net_pins $block]

# Fill goes, so that the new cells find free sites, and comes back after
# the route with its start names wherever it lands as before.
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set removed_fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fillers} {
        odb::dbInst_destroy $inst
        incr removed_fill
    }
}
puts "patch: $removed_fill fill cells removed"

# the netlist patch
set plan [open $patch/patch_plan.txt r]
set counts [dict create]
set patch_cells {}
while {[gets $plan line] >= 0} {
    set fields [split $line "\t"]
    set action [lindex $fields 0]
    dict incr counts $action
    switch -- $action {
        disconnect {
            lassign $fields - inst_name pin
            [[$block findInst $inst_name] findITerm $pin] disconnect
        }
        net {
            if {[odb::dbNet_create $block [lindex $fields 1]] eq "NULL"} {
                error "patch: net [lindex $fields 1] cannot be created"
            }
        }
        inst {
            lassign $fields - inst_name master_name x y
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                error "patch: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master $inst_name]
            if {$inst eq "NULL"} {
                error "patch: instance $inst_name cannot be created"
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend patch_cells $inst
        }
        connect {
            lassign $fields - inst_name pin net_name
            set inst [$block findInst $inst_name]
            set net [$block findNet $net_name]
            if {$inst eq "NULL" || $net eq "NULL"} {
                error "patch: cannot connect $inst_name/$pin to $net_name"
            }
            [$inst findITerm $pin] connect $net
        }
        remove {
            odb::dbInst_destroy [$block findInst [lindex $fields 1]]
        }
        removenet {
            set net [$block findNet [lindex $fields 1]]
            if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        default {
            error "patch: plan line not understood: $line"
        }
    }
}
close $plan
puts "patch: plan applied: [dict get $counts inst] cells and [dict get $counts net] nets added,\
      [dict get $counts remove] cells removed, [dict get $counts connect] pins connected"

source $project/flow/routing_layers.tcl

# placement among locked start cells
proc lock_start_cells {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
}
proc unlock_start_cells {} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_cells $name]} {
            $inst setPlacementStatus [lindex [dict get $::start_cells $name] 4]
        }
    }
}
lock_start_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
read_start_parasitics
patch_timing "after placement"

# repair of what the patch broke
# The start database passed its own repair with the same margins, so the
# repair finds the patch's nets and paths. Start cells stay locked in
# place. Removing a buffer, cloning a gate or swapping pins would rewire
# start cells, so those moves are left out. A start cell that the repair
# resized is set back if it no longer fits among its neighbours.
repair_design -slew_margin 5
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin 3 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
detailed_placement
if {[catch {check_placement -verbose} message]} {
    puts "patch: placement after the repair: $message"
    set reverted 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} continue
        set master_name [lindex [dict get $start_cells $name] 0]
        if {[[$inst getMaster] getName] ne $master_name} {
            $inst swapMaster [[ord::get_db] findMaster $master_name]
            incr reverted
        }
    }
    puts "patch: $reverted resized start cells set back to their start masters"
    detailed_placement
    check_placement -verbose
}
unlock_start_cells

# no start cell may have moved or changed
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] master x y orient
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
        puts "patch: start cell $name moved"
        incr moved
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
}
if {$moved} {
    error "patch: $moved start cells moved"
}
puts "patch: no start cell moved, $resized resized"

# nets that the patch and the repair changed
set pins_after [patch_net_pins $block]
set rerouted {}
dict for {name items} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $items} {
        lappend rerouted $name
    }
}
set rerouted_file [open $patch/7_1_rerouted_nets.txt w]
puts $rerouted_file [join [lsort $rerouted] "\n"]
close $rerouted_file
puts "patch: [llength $rerouted] nets changed by the patch and its repair"

# The whole block is routed again on the patched placement, as the flow
# routed it from its tree. Routed among the start wires, which the detailed
# router keeps, the patch's nets found no tracks beside the new cells: the
# route stopped at 1,683 markers, two thirds of them between a patch net and
# a start net on M2. Every wire goes, the clock's too, and the global route
# runs with the flow's settings.
set wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wires
    }
}
puts "patch: the wires of $wires nets removed"
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $patch/7_1_congestion.rpt
global_connect

estimate_parasitics -global_routing
read_start_parasitics
patch_timing "after global route, before detailed route"
report_design_area

# the patched netlist against the new one
dump_connectivity $block $patch/dump/patched.txt
set check [catch {exec $::env(PYTHON) $project/flow/patch_netlist.py verify $patch/dump/new.txt $patch/dump/patched.txt} message]
puts $message
if {$check} {
    error "patch: the patched netlist does not match the new one"
}

write_db $patch/7_1_patch.odb
