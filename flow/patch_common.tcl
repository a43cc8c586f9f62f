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
