# Read-back of the hand-off views against the routed block at one corner

set kit $::env(KIT_DIR)
set build $::env(BUILD_DIR)
set project $::env(PROJECT_DIR)
set view $::env(VIEW_CORNER)
set side $::env(READBACK_SIDE)
set folder $build/readback
set flat_record $folder/flat_$view.txt
set tolerance 5.0
file mkdir $folder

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

proc microns {box dbu} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {double($value) / $dbu}]
    }
}

# constraints for both sides
# The model carries none of these, so both sides leave them out: the input
# drivers (the model is characterized without them), the derates (its
# values are nominal) and -ignore_clock_latency (its check values include
# the clock latency inside the block). The budgets count from the clock
# edge at the port, because the wrapper has no register whose clock
# arrival sdc.tcl could take. It gives '-clock' alone until the clock tree
# is declared built, so the clocks are propagated after the SDC.
set constraints [read_text $project/constraints/func.sdc]
foreach command {set_driving_cell set_timing_derate} {
    regsub -all -line "^$command .*\$" $constraints "" constraints
}
regsub -all { -ignore_clock_latency} $constraints "" constraints
write_text $folder/${side}_$view.sdc $constraints

source $kit/liberty_suppressions.tcl
if {$side eq "flat"} {
    foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_LVT_${view}_nldm_*.lib* \
                             $kit/lib/NLDM/asap7sc7p5t_*_RVT_${view}_nldm_*.lib*]] {
        if {[regexp {DFFHQN[HV]|_250407} $lib]} continue
        read_liberty $lib
    }
    read_liberty $kit/lib/NLDM/fakeregfile_32x46.lib
    read_liberty $kit/lib/NLDM/fakeram7_256x32.lib
    read_db $build/6_final.odb
} else {
    set late $build/daly_dmc_$view.lib
    if {[info exists ::env(READBACK_LIB)]} {
        set late $::env(READBACK_LIB)
    }
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    read_lef $build/daly_dmc.lef
    read_liberty -max $late
    read_liberty -min $build/daly_dmc_${view}_min.lib

    # one-instance wrapper
    set declarations {}
    set connections {}
    set names {}
    set ports [[sta::find_liberty_cell daly_dmc] liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} continue
        set name [$port name]
        set direction [get_property [lindex [get_lib_pins daly_dmc/$name] 0] direction]
        set range ""
        if {[$port is_bus]} {
            regexp {(\[\d+:\d+\])$} [$port bus_name] -> range
        }
        lappend declarations "    $direction $range $name;"
        lappend connections "        .$name\($name\)"
        lappend names $name
    }
    $ports finish
    write_text $folder/daly_dmc_wrapper.v [join [list \
        "module daly_dmc_wrapper ([join $names {, }]);" \
        {*}$declarations \
        "    daly_dmc u_daly_dmc (" \
        [join $connections ",\n"] \
        "    );" \
        "endmodule" ""] \n]
    read_verilog $folder/daly_dmc_wrapper.v
    link_design daly_dmc_wrapper
}

read_sdc $folder/${side}_$view.sdc
set_propagated_clock [all_clocks]
if {$side eq "flat"} {
    read_spef $build/6_final.spef
}
report_worst_slack -max
report_worst_slack -min

set clock_ports [lsort -unique [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]

# record of this side
# outline XL YL XH YH
# port NAME DIRECTION SETUP HOLD LAYER XL YL XH YH
# clock NAME EDGE MIN MAX
# supply NAME LAYER XL YL XH YH
# obstruction LAYER XL YL XH YH
set record {}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {$side eq "flat"} {
    lappend record [list outline {*}[microns [$block getDieArea] $dbu]]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] {*}[microns $box $dbu]]
            }
        }
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach box $boxes { lappend record [list supply $name {*}$box] }
            continue
        }
        if {[llength $boxes] != 1} {
            error "readback: $name has [llength $boxes] pin shapes"
        }
        set port [get_ports $name]
        set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
        # A port with nothing on its net ends no path, but OpenSTA gives
        # its input delay as a negative slack.
        if {[llength [[$bterm getNet] getITerms]] == 0} {
            set slacks {INF INF}
        }
        # The slacks at a clock port are those of every path in the block.
        if {$name in $clock_ports} {
            set slacks {clock clock}
        }
        lappend record [list port $name [get_property $port direction] {*}$slacks {*}[lindex $boxes 0]]
    }
} else {
    set master [[ord::get_db] findMaster daly_dmc]
    lappend record [list outline 0.000 0.000 {*}[lmap value [list [$master getWidth] [$master getHeight]] {
        format %.3f [expr {double($value) / $dbu}]
    }]]
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] {*}[microns $box $dbu]]
            }
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            foreach box $boxes { lappend record [list supply $name {*}$box] }
            continue
        }
        if {[llength $boxes] != 1} {
            error "readback: LEF pin $name has [llength $boxes] shapes"
        }
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            set slacks {- -}
            set direction [string tolower [$mterm getIoType]]
        } else {
            set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
            set direction [get_property $port direction]
        }
        if {$name in $clock_ports} {
            set slacks {clock clock}
        }
        lappend record [list port $name $direction {*}$slacks {*}[lindex $boxes 0]]
    }
    foreach box [$master getObstructions] {
        lappend record [list obstruction [[$box getTechLayer] getName] {*}[microns $box $dbu]]
    }
}

# Clock insertion: the flat tree against the model's clock tree path arcs,
# which report_clock_latency counts as internal latency.
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 3
set latency [sta::redirect_string_end]
set clock ""
foreach line [split $latency \n] {
    regexp {^Clock (\S+)} $line -> clock
    regexp {^(rise|fall) -> } $line -> edge
    if {[regexp {^\s*(\S+)\s+(\S+) latency$} $line -> early late]} {
        lappend record [list clock $clock $edge $early $late]
    }
}

if {$side eq "flat"} {
    write_text $flat_record [join $record \n]\n
    puts "readback: [llength $record] records of the flat block at $view in $flat_record"
    exit 0
}

# comparison
if {![file exists $flat_record]} {
    error "readback: $flat_record is missing, so the flat side has not run"
}
foreach line [split [string trim [read_text $flat_record]] \n] {
    dict lappend flat [lindex $line 0] [lrange $line 1 end]
}
foreach line $record {
    dict lappend modelled [lindex $line 0] [lrange $line 1 end]
}
foreach kind {outline port clock supply} {
    foreach records [list $flat $modelled] what {flat model} {
        if {![dict exists $records $kind]} {
            error "readback: the $what side has no $kind records"
        }
    }
}

proc by_name {entries} {
    set found [dict create]
    foreach entry $entries { dict set found [lindex $entry 0] [lrange $entry 1 end] }
    return $found
}

# The difference of two slacks, or "" when they cannot be compared
proc difference {flat_slack model_slack} {
    if {$flat_slack eq $model_slack && $flat_slack in {INF clock}} {
        return 0.0
    }
    foreach slack [list $flat_slack $model_slack] {
        if {$slack in {INF clock} || ![string is double -strict $slack]} { return "" }
    }
    return [expr {abs($flat_slack - $model_slack)}]
}

proc shown {value} {
    if {$value eq ""} {
        return "-"
    }
    if {$value in {INF clock} || ![string is double -strict $value]} {
        return $value
    }
    return [format %.2f $value]
}

set failures {}
set flat_ports [by_name [dict get $flat port]]
set model_ports [by_name [dict get $modelled port]]
set liberty_ports {}
set ports [[sta::find_liberty_cell daly_dmc] liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} { lappend liberty_ports [[$members next] name] }
        $members finish
    } else {
        lappend liberty_ports [$port name]
    }
}
$ports finish

# outline and obstructions
set outline [lindex [dict get $flat outline] 0]
lassign $outline die_xl die_yl die_xh die_yh
if {$outline ne [lindex [dict get $modelled outline] 0]} {
    lappend failures "outline: LEF [lindex [dict get $modelled outline] 0], placed $outline"
}
set covered {}
foreach entry [expr {[dict exists $modelled obstruction] ? [dict get $modelled obstruction] : {}}] {
    set layer [lindex $entry 0]
    if {[lrange $entry 1 end] eq $outline} { lappend covered $layer }
    if {$layer eq "M9"} { lappend failures "obstruction on M9 over the supply pins: $entry" }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $covered} { lappend failures "no obstruction over the whole block on $layer" }
}

# supply pins
set flat_supplies [lsort [dict get $flat supply]]
set model_supplies [lsort [dict get $modelled supply]]
if {$flat_supplies ne $model_supplies} {
    lappend failures "supply pins: [llength $model_supplies] shapes in the LEF, [llength $flat_supplies] placed, or shapes differ"
}
foreach name [lsort -unique [lmap entry $flat_supplies { lindex $entry 0 }]] {
    set layers [lsort -unique [lmap entry $flat_supplies { if {[lindex $entry 0] ne $name} continue; lindex $entry 1 }]]
    puts "readback: supply $name, [llength [lsearch -all -index 0 $model_supplies $name]] shapes on $layers in the LEF"
}

# ports
set format "%-22s %-6s %9s %9s %6s %9s %9s %6s  %s"
set table [list \
    "daly_dmc at $view: the flat block against its LEF and timing models in a wrapper, slacks in ps" \
    "func.sdc without drivers, derates and -ignore_clock_latency, budgets from the clock edge at the port" \
    "" \
    [format $format port dir "setup" "" "" "hold" "" "" ""] \
    [format $format "" "" flat model diff flat model diff note]]
set worst {setup {0.0 -} hold {0.0 -}}
foreach name [lsort -dictionary -unique [concat [dict keys $flat_ports] [dict keys $model_ports] $liberty_ports]] {
    set notes {}
    if {![dict exists $flat_ports $name]} { lappend notes "not in the flat block" }
    if {![dict exists $model_ports $name]} { lappend notes "not in the LEF" }
    if {$name ni $liberty_ports} { lappend notes "not in the Liberty" }
    if {[llength $notes]} {
        lappend table [format $format $name - - - - - - - [join $notes ", "]]
        lappend failures "$name: [join $notes {, }]"
        continue
    }

    lassign [dict get $flat_ports $name] direction flat_setup flat_hold
    lassign [dict get $model_ports $name] model_direction model_setup model_hold
    set row {}
    foreach check {setup hold} flat_slack [list $flat_setup $flat_hold] model_slack [list $model_setup $model_hold] {
        set delta [difference $flat_slack $model_slack]
        if {$delta eq ""} {
            lappend notes "$check unmatched"
        } elseif {$delta > $tolerance} {
            lappend notes "$check differs"
        }
        if {$delta ne "" && $delta > [lindex [dict get $worst $check] 0]} {
            dict set worst $check [list $delta $name]
        }
        lappend row [shown $flat_slack] [shown $model_slack] [shown $delta]
    }

    if {$direction ne $model_direction} { lappend notes "LEF direction $model_direction" }
    set placed [lrange [dict get $flat_ports $name] 3 end]
    set abstract [lrange [dict get $model_ports $name] 3 end]
    if {$placed ne $abstract} { lappend notes "LEF pin $abstract, placed $placed" }
    lassign $placed layer xl yl xh yh
    if {$xl != $die_xl && $yl != $die_yl && $xh != $die_xh && $yh != $die_yh} {
        lappend notes "pin off the edge"
    }

    lappend table [format $format $name $direction {*}$row [join $notes ", "]]
    if {[llength $notes]} { lappend failures "$name: [join $notes {, }]" }
}

# clocks
set format "%-10s %-5s %9s %9s %6s %9s %9s %6s  %s"
lappend table "" [format $format clock edge "latency" "min" "" "" "max" "" ""] \
    [format $format "" "" flat model diff flat model diff note]
set flat_clocks [dict get $flat clock]
set model_clocks [dict get $modelled clock]
foreach entry [lsort -unique [concat [lmap entry $flat_clocks { lrange $entry 0 1 }] [lmap entry $model_clocks { lrange $entry 0 1 }]]] {
    set flat_index [lsearch -exact [lmap item $flat_clocks { lrange $item 0 1 }] $entry]
    set model_index [lsearch -exact [lmap item $model_clocks { lrange $item 0 1 }] $entry]
    if {$flat_index < 0 || $model_index < 0} {
        lappend table [format $format {*}$entry - - - - - - "missing on one side"]
        lappend failures "clock $entry: missing on one side"
        continue
    }
    set notes {}
    set row {}
    foreach flat_time [lrange [lindex $flat_clocks $flat_index] 2 3] model_time [lrange [lindex $model_clocks $model_index] 2 3] {
        set delta [difference $flat_time $model_time]
        if {$delta eq "" || $delta > $tolerance} { lappend notes "latency differs" }
        lappend row [shown $flat_time] [shown $model_time] [shown $delta]
    }
    lappend table [format $format {*}$entry {*}$row [join [lsort -unique $notes] ", "]]
    if {[llength $notes]} { lappend failures "clock $entry: latency differs" }
}

set summary [format "readback %s: %d ports, largest setup difference %.2f ps (%s), largest hold difference %.2f ps (%s), %d failed, tolerance %.0f ps" \
    $view [llength [dict keys $flat_ports]] {*}[dict get $worst setup] {*}[dict get $worst hold] [llength $failures] $tolerance]
lappend table "" $summary {*}[lmap failure $failures { string cat "readback: " $failure }]
set verdict [expr {[llength $failures] ? "READBACK FAIL" : "READBACK PASS"}]
lappend table $verdict
set table_file $folder/readback_$view.txt
if {[info exists ::env(READBACK_TABLE)]} {
    set table_file $::env(READBACK_TABLE)
}
write_text $table_file [join $table \n]\n
puts [join $table \n]
exit [expr {[llength $failures] ? 1 : 0}]
