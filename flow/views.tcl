# Hand-off views of the final database: abstract LEF, and the late and early
# timing models of the corner in VIEW_CORNER (SS or FF), one session each

set kit $::env(KIT_DIR)
set build $::env(BUILD_DIR)
set project $::env(PROJECT_DIR)
set view $::env(VIEW_CORNER)
set corner_names {SS "SS, 0.63 V, 100 C" FF "FF, 0.77 V, 0 C"}

# Only this corner's libraries are loaded, because with both loaded the fast
# model takes the slow clock-to-output delays.
source $kit/liberty_suppressions.tcl
foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_LVT_${view}_nldm_*.lib* \
                         $kit/lib/NLDM/asap7sc7p5t_*_RVT_${view}_nldm_*.lib*]] {
    if {[regexp {DFFHQN[HV]|_250407} $lib]} continue
    read_liberty $lib
}
read_liberty $kit/lib/NLDM/fakeregfile_32x46.lib
read_liberty $kit/lib/NLDM/fakeram7_256x32.lib

read_db $build/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# abstract
# write_abstract_lef obstructs every occupied layer over the whole block,
# M8, M9 and the implants included, which would bury the supply pins on
# M9. Its signal pins and the M9 supply pins are kept as written. The
# obstructions are cut down to M1 to M7 over the whole block and the M8
# straps as drawn, so M9 is free apart from the pins.
if {$view eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/daly_dmc_abstract.lef
    set abstract [read_text $build/daly_dmc_abstract.lef]
    if {![regexp {^(.*\n)  OBS\n(.*?)\n  END\n(END daly_dmc.*)$} $abstract -> head written tail]} {
        error "views: no OBS section in $build/daly_dmc_abstract.lef"
    }

    set obstructions {}
    set layer ""
    foreach line [split $written \n] {
        if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} continue
        if {[regexp {^M[1-7]$} $layer]} {
            dict lappend obstructions $layer $line
        }
    }
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
                dict lappend obstructions M8 [format "     RECT  %g %g %g %g ;" \
                    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
            }
        }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
        if {![dict exists $obstructions $layer]} {
            error "views: the abstract has no obstruction on $layer"
        }
    }

    set obs "  OBS\n"
    dict for {layer rects} $obstructions {
        append obs "    LAYER $layer ;\n" [join $rects \n] \n
    }
    write_text $build/daly_dmc.lef "$head$obs  END\n$tail"
    file delete $build/daly_dmc_abstract.lef
}

# constraints of the model
# The model is characterized from func.sdc without its input drivers,
# output loads and derates. write_timing_model would count the driving
# cell on the clock port into every arc, and it leaves the loads and
# derates out of the model anyway.
set constraints [read_text $project/constraints/func.sdc]
foreach command {set_driving_cell set_load set_timing_derate} {
    regsub -all -line "^$command .*\$" $constraints "" constraints
}
write_text $build/daly_dmc_model.sdc $constraints

read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc $build/daly_dmc_model.sdc
report_worst_slack -max
report_worst_slack -min

# shortest clock-to-output paths
# write_timing_model takes each output's clock-to-output delay from its
# longest path, which a parent would then use for hold as well. OpenSTA
# keeps only the first of two arcs of one kind between the same pins, so
# the shortest paths go into a second library for the early analysis
# (read_liberty -min), as the difference to the longest path for each
# clock edge and output edge.
set clock_marks {^ rising_edge v falling_edge}
set shortest {}
set spread 0.0
foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output"} continue
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set arrivals {}
    foreach edge {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[[[$path start_path] pin] is_top_level_port]} continue
                if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
                    error "views: tag '[$path tag]' at $name not understood"
                }
                set related [get_full_name [get_property [get_clocks $clock] sources]]
                set key [list $related [dict get $clock_marks $mark] $edge $side]
                set time [$path arrival]
                if {[dict exists $arrivals $key]} {
                    set time [tcl::mathfunc::$side $time [dict get $arrivals $key]]
                }
                dict set arrivals $key $time
            }
            $paths finish
        }
    }
    dict for {key time} $arrivals {
        lassign $key related type edge side
        if {$side ne "min"} continue
        set longest [dict get $arrivals [list $related $type $edge max]]
        set shift [sta::time_sta_ui [expr {$time - $longest}]]
        dict set shortest $name $related $type $edge $shift
        set spread [expr {max($spread, -$shift)}]
    }
}

write_timing_model -library_name daly_dmc_$view -cell_name daly_dmc $build/daly_dmc_${view}_raw.lib

# models as handed over
# The late library is the tool's model. The early one differs only in
# its clock-to-output tables, moved by the shortest path's difference.
# In both, the supply pins become pg_pins.
set supplies {}
foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type eq "POWER"} { dict set supplies [$bterm getName] primary_power }
    if {$type eq "GROUND"} { dict set supplies [$bterm getName] primary_ground }
}

set raw [read_text $build/daly_dmc_${view}_raw.lib]
regexp {nom_voltage\s*:\s*([0-9.]+)} $raw -> voltage
set lines [split $raw \n]
set late {}
set early {}
set pin ""
set index 0
while {$index < [llength $lines]} {
    set line [lindex $lines $index]
    incr index

    if {[regexp {^(\s*)library \(} $line -> indent]} {
        lappend late $line
        lappend early "${indent}library (daly_dmc_${view}_min) \{"
        continue
    }
    if {[regexp {^(\s*)comment\s*:} $line -> indent]} {
        set comment "daly_dmc [dict get $corner_names $view], functional mode"
        lappend late "${indent}comment : \"$comment, late\";"
        lappend early "${indent}comment : \"$comment, early\";"
        continue
    }
    if {[regexp {^(\s*)nom_voltage} $line -> indent]} {
        set maps [list $line]
        dict for {supply type} $supplies {
            lappend maps "${indent}voltage_map ($supply, [expr {$type eq "primary_power" ? $voltage : 0.0}]);"
        }
        lappend late {*}$maps
        lappend early {*}$maps
        continue
    }
    if {[regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent pin] && [dict exists $supplies $pin]} {
        while {![regexp {^\s*\}$} [lindex $lines $index]]} { incr index }
        incr index
        set group [list "${indent}pg_pin(\"$pin\") \{" "$indent  voltage_name : $pin;" \
            "$indent  pg_type : [dict get $supplies $pin];" "$indent\}"]
        lappend late {*}$group
        lappend early {*}$group
        continue
    }
    if {![regexp {^\s*timing\(\) \{$} $line]} {
        lappend late $line
        lappend early $line
        continue
    }

    set group [list $line]
    set depth 1
    while {$depth > 0} {
        set line [lindex $lines $index]
        incr index
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        lappend group $line
    }
    lappend late {*}$group
    if {![regexp {timing_type : (rising_edge|falling_edge);} [join $group \n] -> type]} {
        lappend early {*}$group
        continue
    }

    regexp {related_pin : "([^"]+)";} [join $group \n] -> related
    set table ""
    foreach line $group {
        regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
        if {[regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent numbers] && [string match cell_* $table]} {
            set edge [string range $table 5 end]
            if {![dict exists $shortest $pin $related $type $edge]} {
                error "views: no shortest path found to $pin from $related $type ($edge)"
            }
            set shift [dict get $shortest $pin $related $type $edge]
            set shifted {}
            foreach number [split $numbers ,] {
                lappend shifted [format %.5f [expr {[string trim $number] + $shift}]]
            }
            set line "${indent}values(\"[join $shifted ,]\");"
        }
        lappend early $line
    }
}

set unread {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] ni {POWER GROUND}
        && [llength [[$bterm getNet] getITerms]] == 0} {
        lappend unread [$bterm getName]
    }
}
set unread_note {}
if {[llength $unread]} {
    set unread_note [list " * No cell reads [join [lsort -dictionary $unread] {, }], so these inputs have no arcs." " *"]
}

set header [list "/*" \
    " * daly_dmc timing model at [dict get $corner_names $view], written by flow/views.tcl" \
    " * from the routed database and its SPEF with write_timing_model." \
    " *" \
    " * daly_dmc_$view.lib is the late library and daly_dmc_${view}_min.lib the" \
    " * early one, read with read_liberty -max and -min. They differ only in the" \
    " * clock-to-output delays, from the longest and the shortest paths. The" \
    " * late library alone would give hold at the outputs up to [format %.1f $spread] ps of" \
    " * slack too much." \
    " *" \
    " * Mode: functional, as constrained by constraints/func.sdc. scan_en is held" \
    " * at 0 and has no arcs, so the parent ties it to 0 (set_case_analysis) when" \
    " * it times this mode. The scan_in and scan_out arcs are those of capture." \
    " * Scan shift (constraints/shift.sdc) is not modelled, and is timed on the" \
    " * block's own netlist and SPEF." \
    " *" \
    {*}$unread_note \
    " * The values are nominal at this corner and carry none of the block's 5%" \
    " * on-chip variation derates. Every setup, hold and recovery value includes" \
    " * the clock latency inside the block, so a parent's set_max_delay on these" \
    " * ports must count the clock latency (no -ignore_clock_latency). rst_n and" \
    " * apb_presetn feed only the first stage of a reset synchronizer inside," \
    " * so a parent times them as asynchronous inputs." \
    " */"]
write_text $build/daly_dmc_$view.lib "[join $header \n]\n[join $late \n]"
write_text $build/daly_dmc_${view}_min.lib "[join $header \n]\n[join $early \n]"
file delete $build/daly_dmc_${view}_raw.lib
