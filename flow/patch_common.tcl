# Procedures shared by the patch stages

proc dump_connectivity {block path} {
    set out [open $path w]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net isSpecial]} continue
        puts $out [join [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]] "\t"]
    }
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        puts $out [join [list inst [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] $x $y] "\t"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set mterm [$iterm getMTerm]
            puts $out [join [list pin [$mterm getName] [$mterm getIoType] [$net getName]] "\t"]
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        puts $out [join [list net [$net getName] [$net getSigType] [expr {[$net getWire] ne "NULL"}]] "\t"]
    }
    close $out
}

# inputs of the changed and new registers, and clocks of the new ones,
# from the plan
proc patch_points {plan_path} {
    set endpoints {}
    set startpoints {}
    set plan [open $plan_path r]
    while {[gets $plan line] >= 0} {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "connect" && [lindex $fields 2] eq "D"} {
            lappend endpoints [string map {\\ {}} "[lindex $fields 1]/D"]
        }
        if {[lindex $fields 0] eq "inst" && [regexp {^SDF} [lindex $fields 2]]} {
            lappend startpoints [string map {\\ {}} "[lindex $fields 1]/CLK"]
        }
    }
    close $plan
    return [list $endpoints $startpoints]
}

# timing of the changed paths, with a summary line kept for the report
proc patch_timing {title} {
    lassign [patch_points $::patch/patch_plan.txt] endpoint_names startpoint_names
    puts "patch: timing $title"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    set endpoints [get_pins $endpoint_names]
    set setup 1e9
    set hold 1e9
    foreach pin $endpoints {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    set summary [format "%s: worst setup slack %.2f ps and hold slack %.2f ps at the %d changed and new register inputs; block setup %.2f ps, hold %.2f ps" \
                     $title $setup $hold [llength $endpoints] [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    puts "patch: $summary"
    # A stage that runs again replaces its own line.
    set lines {}
    if {[file exists $::patch/7_timing.txt]} {
        set file [open $::patch/7_timing.txt r]
        foreach line [split [string trim [read $file]] "\n"] {
            if {$line ne "" && ![string match "$title: *" $line]} {
                lappend lines $line
            }
        }
        close $file
    }
    lappend lines $summary
    set out [open $::patch/7_timing.txt w]
    puts $out [join $lines "\n"]
    close $out
    report_checks -path_delay max -to $endpoints -group_path_count 10 -format end -corner slow
    report_checks -path_delay min -to $endpoints -group_path_count 10 -format end -corner fast
    report_checks -path_delay max -from [get_pins $startpoint_names] -group_path_count 10 -format end -corner slow
    report_checks -path_delay max -to $endpoints -corner slow -fields {slew cap input_pins} -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# every signal net's pins; with places, each pin's cell master and location
# as well, so that a moved or resized cell counts as a change of its nets
proc patch_net_pins {block {with_places 0}} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set items {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set item "[$inst getName]/[[$iterm getMTerm] getName]"
            if {$with_places} {
                append item " [[$inst getMaster] getName] [$inst getLocation]"
            }
            lappend items $item
        }
        foreach bterm [$net getBTerms] {
            lappend items [$bterm getName]
        }
        dict set pins [$net getName] [lsort $items]
    }
    return $pins
}

# the start database's cells from its dump: name -> master, status, x, y
proc patch_start_cells {path} {
    set cells [dict create]
    set dump [open $path r]
    while {[gets $dump line] >= 0} {
        if {[string match "inst\t*" $line]} {
            lassign [split $line "\t"] - name master status x y
            dict set cells $name [list $master $status $x $y]
        }
    }
    close $dump
    return $cells
}

# router markers in a report of detailed_route -output_drc
proc patch_count_markers {report} {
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

# the signal nets that the markers of a report name
proc patch_marker_nets {report} {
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

proc patch_destroy_wire {net} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Detailed route, with the markers of each iteration kept in
# ::patch_passes. The router can stop with DRT-1231, a pin without an
# access point, on a net that the patch did not touch, when a new cell now
# stands where the net's old wire reached the pin. The wires of every net
# on that pin's cell are then removed as well and the route runs again, at
# most five times. Those nets are kept in ::patch_extra_nets.
set ::patch_passes {}
set ::patch_extra_nets {}
proc patch_detailed_route {block report title} {
    set iterations {}
    if {$::env(ECO_DROUTE_END_ITER) ne ""} {
        set iterations [list -droute_end_iter $::env(ECO_DROUTE_END_ITER)]
    }
    set attempt 0
    while {1} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report {*}$iterations -verbose 1} message]
        set output [utl::teeStringEnd]
        set trail {}
        foreach {match count} [regexp -all -inline {Number of violations = (\d+)} $output] {
            lappend trail $count
        }
        lappend ::patch_passes [list "$title, attempt [incr attempt]" $trail]
        if {!$failed} break
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {$message ne "DRT-1231" || ![llength $pins] || $attempt > 5} {
            error $message
        }
        foreach {match pin} $pins {
            regexp {^(.*)/([^/]+)$} $pin -> inst_name term
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "patch: no instance $inst_name for DRT-1231"
            }
            set nets 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                patch_destroy_wire $net
                lappend ::patch_extra_nets [$net getName]
                incr nets
            }
            puts "patch: DRT-1231 on $pin: the wires of the $nets nets of its cell removed, routed again"
        }
    }
}

# Detailed route, then, for markers that the router no longer reduces, the
# wires of every net that a marker names are removed and those nets routed
# again, as long as the count falls, at most three times. Returns the
# markers left.
proc patch_route_and_clean {block report title} {
    patch_detailed_route $block $report $title
    set markers [patch_count_markers $report]
    for {set cleanup 1} {$markers > 0 && $cleanup <= 3} {incr cleanup} {
        set removed 0
        foreach name [patch_marker_nets $report] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                error "patch: a router marker names $name, which is not a net"
            }
            if {[$net isSpecial]} continue
            patch_destroy_wire $net
            lappend ::patch_extra_nets $name
            incr removed
        }
        if {$removed == 0} break
        puts "patch: $markers router markers on $removed signal nets: their wires removed, routed again ($cleanup of 3)"
        file copy -force $report [file rootname $report]_$cleanup.rpt
        patch_detailed_route $block $report "$title, marker cleanup $cleanup"
        set before $markers
        set markers [patch_count_markers $report]
        if {$markers >= $before} break
    }
    return $markers
}

# markers by pass, then the given closing lines
proc patch_write_passes {path lines} {
    set out [open $path w]
    foreach pass $::patch_passes {
        puts $out "[lindex $pass 0]: [join [lindex $pass 1] { }]"
    }
    foreach line $lines {
        puts $out $line
    }
    close $out
}

# Extraction of a routed database into NAME.spef, then both corners'
# parasitics and the functional constraints. The constraints set the port
# loads, so the parasitics are read again after them.
proc patch_extract {name} {
    set_project_rc
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
    write_spef $name.spef
    patch_read_parasitics $name.spef
}
proc patch_read_parasitics {spef} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    set ::clock_tree_built 1
    read_sdc $::project/constraints/func.sdc
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}
