# Functional ECO: fill, the final database, netlists, parasitics and the patch report

set both_corners 1
source $::env(PROJECT_DIR)/flow/common.tcl
source $project/flow/patch_common.tcl
set patch $::env(PATCH_DIR)

read_db $patch/7_5_eco.odb
set block [ord::get_db_block]

# fill
# The gaps that the patch left alone get the same fill as at the start,
# which then takes back its start name. Fill in the other gaps is named
# after the patch.
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
filler_placement $fillers
set start_names [patch_start_cells $patch/dump/start.txt]
set start_fill [dict create]
dict for {name cell} $start_names {
    lassign $cell master status x y
    if {$master in $fillers} {
        dict set start_fill "$master $x $y" $name
    }
}
set new_fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fillers} {
        lappend new_fill $inst
        $inst rename "patch_fill_pending_[llength $new_fill]"
    }
}
set kept 0
set count 0
foreach inst $new_fill {
    set key "[[$inst getMaster] getName] [join [$inst getLocation] { }]"
    if {[dict exists $start_fill $key]} {
        $inst rename [dict get $start_fill $key]
        incr kept
    } else {
        $inst rename "patch_fill_[incr count]"
    }
}
puts "patch: [llength $new_fill] fill cells, $kept as at the start, $count new"
global_connect
check_placement -verbose

# added and removed cells, for the frozen check's except list
set final_names [dict create]
foreach inst [$block getInsts] {
    dict set final_names [$inst getName] 1
}
set added {}
set removed {}
dict for {name value} $final_names {
    if {![dict exists $start_names $name]} {
        lappend added $name
    }
}
dict for {name value} $start_names {
    if {![dict exists $final_names $name]} {
        lappend removed $name
    }
}
# places of the added logic, for the layout picture
set boxes [open $patch/7_patch_cells.txt w]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach name [lsort $added] {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] in $fillers} continue
    set box [$inst getBBox]
    puts $boxes [format "%s %.3f %.3f %.3f %.3f" $name [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                     [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $boxes
set except [open $patch/7_frozen_except.txt w]
foreach name [lsort $removed] {
    puts $except "removed $name"
}
foreach name [lsort $added] {
    puts $except "added $name"
}
close $except
puts "patch: [llength $added] cells added and [llength $removed] removed against the start database"

# The extraction below drops the router's patches, so the database, the
# DEF and the netlists are written first.
write_db $patch/7_final.odb
write_def $patch/7_final.def
write_verilog -remove_cells [concat $tap_cell $fillers] $patch/7_final.v
write_verilog -include_pwr_gnd $patch/7_final_physical.v

# functional mode
patch_extract $patch/7_final
report_clock_skew
patch_timing "final, extracted"
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
report_design_area

# shift mode
read_sdc $project/constraints/shift.sdc
read_spef -corner slow $patch/7_final.spef
read_spef -corner fast $patch/7_final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 5 -format end -corner fast

# patch report
set rerouted [split [string trim [read [set file [open $patch/7_1_rerouted_nets.txt r]]]] "\n"]
close $file
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_names $name] && [lindex [dict get $start_names $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
proc classify {names} {
    set classes [dict create]
    foreach name $names {
        if {[regexp {^patch_fill_} $name] || [regexp {^FILLER_} $name]} {
            set class "fill"
        } elseif {[regexp {/patch_\d+$} $name] || [regexp {^patch_\d+$} $name]} {
            set class "patch gates"
        } elseif {[regexp {twin_inverter_} $name]} {
            set class "inverters of start nets"
        } elseif {[regexp {_tie_\d+$} $name]} {
            set class "tie cells"
        } elseif {[regexp {\$_} $name]} {
            set class "registers"
        } else {
            set class "other start or repair cells"
        }
        dict incr classes $class
    }
    return $classes
}
set out [open $patch/7_patch.rpt w]
puts $out [string trim [read [set file [open $patch/patch_netlist.rpt r]]]]
close $file
puts $out "\nLayout\n"
dict for {class count} [classify $added] {
    puts $out "cells added, $class: $count"
}
dict for {class count} [classify $removed] {
    puts $out "cells removed, $class: $count"
}
puts $out "start cells resized: $resized"
puts $out "start cells moved: 0"
set wired 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        incr wired
    }
}
puts $out "nets rerouted: all $wired signal and clock nets, routed again on the patched placement;\
           [llength $rerouted] of them changed by the patch and its repair"
puts $out "\nRouter markers by pass (violations after each iteration)\n"
puts $out [string trim [read [set file [open $patch/7_2_passes.txt r]]]]
close $file
foreach step {7_3 7_4 7_5} {
    puts $out [string trim [read [set file [open $patch/${step}_passes.txt r]]]]
    close $file
}
puts $out "\nTiming of the changed paths\n"
puts $out [string trim [read [set file [open $patch/7_timing.txt r]]]]
close $file
close $out
