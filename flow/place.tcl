# Placement: scan swap and global placement, then repair and detailed placement

source $::env(PROJECT_DIR)/flow/common.tcl

if {$::env(PLACE_STEP) eq "global"} {
    read_db $build/3_grid.odb
    source $project/flow/scan_swap.tcl
    global_connect
} else {
    read_db $build/4_1_global_place.odb
}
set block [ord::get_db_block]
set_project_rc
set_dont_use $dont_use_cells

# constraints must all match
utl::redirectStringBegin
read_sdc $project/constraints/func.sdc
set sdc_log [utl::redirectStringEnd]
puts $sdc_log
if {[regexp {WARNING STA|ERROR STA} $sdc_log]} {
    error "constraints/func.sdc has unmatched or rejected constraints"
}

if {$::env(PLACE_STEP) eq "global"} {
    # every endpoint constrained
    # Open SI pins are the only endpoints allowed without a constraint,
    # until the chains are stitched.
    set open_scan_inputs {}
    foreach inst [$block getInsts] {
        set scan_input [$inst findITerm SI]
        if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
            dict set open_scan_inputs [string map {\\ {}} "[$inst getName]/SI"] 1
        }
    }
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set setup_log [utl::redirectStringEnd]
    set problems {}
    foreach line [split $setup_log "\n"] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
            continue
        }
        if {[dict exists $open_scan_inputs [string map {\\ {}} $line]]} {
            continue
        }
        lappend problems $line
    }
    puts "place: [dict size $open_scan_inputs] scan inputs open until stitching"
    if {[llength $problems] > 0} {
        puts [join $problems "\n"]
        error "check_setup found [llength $problems] unconstrained or unclocked items"
    }

    # synthesis buffers
    # ABC built its fan-out trees without a placement, so each leaf of a wide
    # broadcast reaches sinks all along the strip. Repair after global
    # placement builds the trees again from the placed sinks.
    remove_buffers

    # global placement
    # Timing-driven placement gained 12 ps after repair but took 17 minutes
    # against 3.5, which CI cannot afford, so repair alone closes the gap.
    global_placement -density 0.65 -routability_driven -pad_left 1 -pad_right 1

    # A legal placement lets the floorplan check and the early sign-off run
    # judge halos and taps on this database.
    detailed_placement

    write_db $build/4_1_global_place.odb
    exit
}

# electrical repair
# Case analysis makes scan_en a constant, which repair leaves alone, so it is
# lifted while the SE tree is buffered. The SDC must be read by then, because
# the root net's slew comes from the port's driving cell.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]

# port buffers
# Sign-off wants a buffer at every port that switches. The scan ports are
# tied or open until the chains are stitched, which buffers them then.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
repair_design
set_case_analysis 0 [get_ports scan_en]

# timing repair at the slow corner
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# placed timing
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap input_pins} -digits 1
report_design_area

write_db $build/4_place.odb
write_def $build/4_place.def
