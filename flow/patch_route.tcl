# Functional ECO: detailed route of the patched block, its parasitics and timing

set both_corners 1
source $::env(PROJECT_DIR)/flow/common.tcl
source $project/flow/patch_common.tcl
set patch $::env(PATCH_DIR)

read_db $patch/7_1_patch.odb
set block [ord::get_db_block]
source $project/flow/routing_layers.tcl

# router markers by pass
set passes {}
proc count_markers {report} {
    set markers 0
    set file [open $report r]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $file
    return $markers
}

# The router can stop with DRT-1231, a pin without an access point, on a
# net that the patch did not touch, when a new cell now stands where the
# net's old wire reached the pin. The wires of every net on that pin's cell
# are then removed as well and the route runs again, at most five times.
set iterations {}
if {$::env(ECO_DROUTE_END_ITER) ne ""} {
    set iterations [list -droute_end_iter $::env(ECO_DROUTE_END_ITER)]
}
set extra_nets {}
proc route_changed {title} {
    set attempt 0
    while {1} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $::patch/7_2_route_drc.rpt {*}$::iterations -verbose 1} message]
        set output [utl::teeStringEnd]
        set counts [regexp -all -inline {Number of violations = (\d+)} $output]
        set trail {}
        foreach {match count} $counts {
            lappend trail $count
        }
        lappend ::passes [list "$title, attempt [incr attempt]" $trail]
        if {!$failed} break
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {$message ne "DRT-1231" || ![llength $pins] || $attempt > 5} {
            error $message
        }
        foreach {match pin} $pins {
            regexp {^(.*)/([^/]+)$} $pin -> inst_name term
            set inst [$::block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "patch: no instance $inst_name for DRT-1231"
            }
            set nets 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                lappend ::extra_nets [$net getName]
                incr nets
            }
            puts "patch: DRT-1231 on $pin: the wires of the $nets nets of its cell removed, routed again"
        }
    }
}

# the signal nets that the router's markers name
proc marker_nets {report} {
    set nets {}
    set file [open $report r]
    while {[gets $file line] >= 0} {
        if {![string match "srcs:*" [string trim $line]]} continue
        foreach token [lrange [split [string trim $line]] 1 end] {
            if {[string match "net:*" $token]} {
                set name [string range $token 4 end]
                if {$name ni $nets} {
                    lappend nets $name
                }
            }
        }
    }
    close $file
    return $nets
}

route_changed "route"
# Markers that the router no longer reduces: the wires of every net that a
# marker names are removed and those nets routed again, as long as the
# count falls, at most three times.
set markers [count_markers $patch/7_2_route_drc.rpt]
for {set cleanup 1} {$markers > 0 && $cleanup <= 3} {incr cleanup} {
    set removed 0
    foreach name [marker_nets $patch/7_2_route_drc.rpt] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "patch: a router marker names $name, which is not a net"
        }
        if {[$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend extra_nets $name
        incr removed
    }
    if {$removed == 0} break
    puts "patch: $markers router markers on $removed signal nets: their wires removed, routed again ($cleanup of 3)"
    file copy -force $patch/7_2_route_drc.rpt $patch/7_2_route_drc_$cleanup.rpt
    route_changed "marker cleanup $cleanup"
    set before $markers
    set markers [count_markers $patch/7_2_route_drc.rpt]
    if {$markers >= $before} break
}
puts "patch: $markers router markers after the route"
check_antennas -report_file $patch/7_2_antenna.rpt

# markers by pass and the nets routed again for markers, for the report
set out [open $patch/7_2_passes.txt w]
foreach pass $passes {
    puts $out "[lindex $pass 0]: [join [lindex $pass 1] { }]"
}
puts $out "after the route: $markers"
close $out
set out [open $patch/7_2_marker_nets.txt w]
puts $out [join [lsort -unique $extra_nets] "\n"]
close $out

write_db $patch/7_2_route.odb

set_project_rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $patch/7_2_route.spef
read_spef -corner slow $patch/7_2_route.spef
read_spef -corner fast $patch/7_2_route.spef
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
read_spef -corner slow $patch/7_2_route.spef
read_spef -corner fast $patch/7_2_route.spef
report_clock_skew
patch_timing "after detailed route, extracted"
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
