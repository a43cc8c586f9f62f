# Horizontal route demand and track capacity per 1 um column, by net class
# usage: CUT_ODB=db.odb [CUT_SOURCE=auto|guides|wires|bbox] [CUT_REPORT=columns|cells] [CUT_LAYERS=M2-M7]
#        openroad -exit scripts/route_cut.tcl

set start_time [clock seconds]
set odb_file "$::env(BUILD_DIR)/6_1_global_route.odb"
if {[info exists ::env(CUT_ODB)]} {
    set odb_file $::env(CUT_ODB)
}
set source auto
if {[info exists ::env(CUT_SOURCE)]} {
    set source $::env(CUT_SOURCE)
}
set report columns
if {[info exists ::env(CUT_REPORT)]} {
    set report $::env(CUT_REPORT)
}
if {$source ni {auto guides wires bbox} || $report ni {columns cells}} {
    puts "route_cut: FAIL CUT_SOURCE must be auto, guides, wires or bbox and CUT_REPORT columns or cells"
    exit 1
}

read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts "route_cut: database $odb_file"

# netlist graph
# Cells with a clock pin and macros end a cone. Buffers and inverters are
# ordinary logic here, so a net split by repair or hold buffers takes the
# class of the net it came from. Scan pins are left out of the cones.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![info exists sequential($master_name)]} {
        set sequential($master_name) [$master isBlock]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "CLOCK"} {
                set sequential($master_name) 1
            }
        }
    }
    set id [$inst getId]
    set inst_name($id) [$inst getName]
    set inst_master($id) $master
    set is_sequential($id) $sequential($master_name)
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set mterm [$iterm getMTerm]
        set type [$mterm getSigType]
        if {$type ni {SIGNAL CLOCK}} continue
        set n [$net getId]
        lappend net_insts($n) $id
        if {[$mterm getIoType] eq "OUTPUT"} {
            lappend inst_outputs($id) $n
            if {!$is_sequential($id)} {
                set net_driver($n) $id
            }
        } elseif {$type eq "CLOCK"} {
            lappend clock_pin_nets $n
        } elseif {$is_sequential($id)} {
            if {[$mterm getName] ni {SE SI}} {
                lappend data_inputs($id) $n
            }
        } else {
            lappend inst_inputs($id) $n
            lappend net_sinks($n) $id
        }
    }
}

set signal_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    lappend signal_nets $net
    set n [$net getId]
    set fan_in($n) 0
    set fan_out($n) 0
}

# cone groups
# A start group marks every net in the forward cone of its registers or
# ports, an end group every net in the backward cone of its registers'
# data pins. "elsewhere" holds every other start, so that a net fed only
# from one group can be told apart.
set start_groups {
    stage     {inst {^u_tracker/(u_stage|stage_valid_q|u_queue|lane_)}}
    now       {inst {^u_time_base/now_q}}
    cpl       {port {^cpl_(valid|tag)} net {^cpl_enable$}}
    entry     {inst {^u_tracker/u_entry}}
    hit       {inst {^u_tracker/hit_q}}
    release   {inst {^u_tracker/(capture_|rel_|drop_|cancel_)}}
    drop      {inst {^u_cpl/drop_}}
    miss      {inst {^u_tracker/(miss_q|esc_q)}}
    grant     {inst {^u_tracker/(grant_|last_q|count_q|held_q|pool_used_q)}}
    config    {inst {^u_tracker/(u_bound|cap_q|cfg_)}}
    control   {inst {^u_rst_(clk|apb)/} port {^scan_en$}}
}
set end_groups {
    entry      {^u_tracker/u_entry}
    hit        {^u_tracker/hit_q}
    miss       {^u_tracker/miss_q}
    release    {^u_tracker/(rel_|capture_|drop_|cancel_)}
    grant      {^u_tracker/(grant_|last_q|count_q|held_q|pool_used_q)}
    stage      {^u_tracker/(u_stage|stage_valid_q|u_queue|lane_)}
    escalation {^u_tracker/(esc_q|fault_q|cause_q)}
    config     {^u_tracker/(u_bound|cap_q|cfg_)}
}

proc spread_forward {bit seeds} {
    upvar #0 fan_in fan_in net_sinks net_sinks inst_outputs inst_outputs
    set queue $seeds
    for {set i 0} {$i < [llength $queue]} {incr i} {
        set n [lindex $queue $i]
        if {![info exists fan_in($n)] || $fan_in($n) & $bit} continue
        set fan_in($n) [expr {$fan_in($n) | $bit}]
        if {![info exists net_sinks($n)]} continue
        foreach id $net_sinks($n) {
            if {[info exists inst_outputs($id)]} {
                lappend queue {*}$inst_outputs($id)
            }
        }
    }
}

proc spread_backward {bit seeds} {
    upvar #0 fan_out fan_out net_driver net_driver inst_inputs inst_inputs
    set queue $seeds
    for {set i 0} {$i < [llength $queue]} {incr i} {
        set n [lindex $queue $i]
        if {![info exists fan_out($n)] || $fan_out($n) & $bit} continue
        set fan_out($n) [expr {$fan_out($n) | $bit}]
        if {[info exists net_driver($n)] && [info exists inst_inputs($net_driver($n))]} {
            lappend queue {*}$inst_inputs($net_driver($n))
        }
    }
}

# start groups
set bit 1
set claimed_ports {}
foreach {group patterns} $start_groups {
    set in_bit($group) $bit
    set seeds {}
    foreach {kind pattern} $patterns {
        switch $kind {
            inst {
                foreach id [array names is_sequential] {
                    if {$is_sequential($id) && [regexp $pattern $inst_name($id)] && [info exists inst_outputs($id)]} {
                        lappend seeds {*}$inst_outputs($id)
                        set claimed($id) 1
                    }
                }
            }
            port {
                foreach bterm [$block getBTerms] {
                    if {[regexp $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
                        lappend seeds [[$bterm getNet] getId]
                        lappend claimed_ports [$bterm getName]
                    }
                }
            }
            net {
                foreach net $signal_nets {
                    if {[regexp $pattern [$net getName]]} {
                        lappend seeds [$net getId]
                    }
                }
            }
        }
    }
    if {![llength $seeds]} {
        puts "route_cut: FAIL start group $group matches nothing in the netlist"
        exit 1
    }
    spread_forward $bit $seeds
    set bit [expr {$bit << 1}]
}

set in_bit(elsewhere) $bit
set seeds {}
foreach id [array names is_sequential] {
    if {$is_sequential($id) && [info exists inst_outputs($id)] && ![info exists claimed($id)]} {
        lappend seeds {*}$inst_outputs($id)
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" && [$bterm getName] ni $claimed_ports} {
        lappend seeds [[$bterm getNet] getId]
    }
}
spread_forward $bit $seeds

# end groups
set bit 1
foreach {group pattern} $end_groups {
    set out_bit($group) $bit
    set seeds {}
    foreach id [array names data_inputs] {
        if {[regexp $pattern $inst_name($id)]} {
            lappend seeds {*}$data_inputs($id)
        }
    }
    if {![llength $seeds]} {
        puts "route_cut: FAIL end group $group matches nothing in the netlist"
        exit 1
    }
    spread_backward $bit $seeds
    set bit [expr {$bit << 1}]
}
set out_bit(clock) $bit
spread_backward $bit $clock_pin_nets

# tracker membership
# A net is in the tracker when a tracker cell sits on it, directly or
# through flow buffers and inverters at the top level.
foreach net $signal_nets {
    set n [$net getId]
    set in_tracker($n) 0
    if {![info exists net_insts($n)]} continue
    foreach id $net_insts($n) {
        if {[string match u_tracker/* $inst_name($id)]} {
            set in_tracker($n) 1
            break
        }
    }
}
set repeaters {}
foreach id [array names inst_inputs] {
    if {[info exists inst_outputs($id)] && [llength $inst_inputs($id)] == 1 && [llength $inst_outputs($id)] == 1
        && [regexp {^(BUF|INV|HB|CKINV)} [$inst_master($id) getName]]} {
        lappend repeaters $id
    }
}
set changed 1
while {$changed} {
    set changed 0
    foreach id $repeaters {
        set a [lindex $inst_inputs($id) 0]
        set b [lindex $inst_outputs($id) 0]
        if {$in_tracker($a) != $in_tracker($b)} {
            set in_tracker($a) 1
            set in_tracker($b) 1
            set changed 1
        }
    }
}

# net classes, first match wins
set classes {
    admission   "admission lanes: forward cone of the deadline stage, queue and lane registers"
    time_base   "time base: fed by now_q alone (now bus and its buffers)"
    miss        "miss reduction: backward cone of miss_q (entry compare, entry_late, entry_client)"
    cpl_key     "completion key: cpl_valid/cpl_tag/cpl_enable into hit_q or the entries, and the entry match"
    release     "release read-out: from or into hit_q, capture_*, rel_*, drop_*, and the address-error drop"
    grant       "grant and free: into or from grant_*, last_q, count_q, held_q, pool_used_q"
    throttle    "throttle and escalation: from miss_q/esc_q, or into esc_q, fault_q, cause_q"
    adm_setup   "admission setup: ports, bounds and class into the deadline stage and queue registers"
    config      "configuration and status: from or into bound, cap and cfg_rdata registers"
    control     "reset and scan enable trees"
    tracker     "other tracker nets"
    clock       "clock nets"
    outside     "nets not in the tracker"
}
foreach {class text} $classes {
    lappend class_names $class
}

foreach net $signal_nets {
    set n [$net getId]
    set f $fan_in($n)
    set e $fan_out($n)
    if {$e & $out_bit(clock)} {
        set class clock
    } elseif {$f != 0 && ($f & ~$in_bit(control)) == 0} {
        set class control
    } elseif {$f & $in_bit(stage)} {
        set class admission
    } elseif {$f == $in_bit(now)} {
        set class time_base
    } elseif {$e & $out_bit(miss)} {
        set class miss
    } elseif {(($f & $in_bit(cpl)) && ($e & ($out_bit(hit) | $out_bit(entry)))) || (($e & $out_bit(hit)) && !($f & $in_bit(drop)))} {
        set class cpl_key
    } elseif {$f & ($in_bit(hit) | $in_bit(release) | $in_bit(drop)) || ($e & $out_bit(release))} {
        set class release
    } elseif {($f & $in_bit(grant)) || ($e & $out_bit(grant))} {
        set class grant
    } elseif {($f & $in_bit(miss)) || ($e & $out_bit(escalation))} {
        set class throttle
    } elseif {$e & $out_bit(stage)} {
        set class adm_setup
    } elseif {($f & $in_bit(config)) || ($e & $out_bit(config))} {
        set class config
    } elseif {$in_tracker($n)} {
        set class tracker
    } else {
        set class outside
    }
    set net_class($n) $class
    incr class_nets($class)
}

puts "route_cut: net classes (signal nets per class)"
foreach {class text} $classes {
    set count [expr {[info exists class_nets($class)] ? $class_nets($class) : 0}]
    puts [format "  %-10s %6d  %s" $class $count $text]
}

# cell classes
# Every cell takes the class of the net on its first output, so a register
# counts with what its output feeds and a clock gate with the clock.
if {$report eq "cells"} {
    foreach id [array names inst_name] {
        set master $inst_master($id)
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
        set name $inst_name($id)
        if {[string match u_tracker/* $name]} {
            set place inside
        } elseif {![string match u_* $name] && [info exists inst_outputs($id)] && $in_tracker([lindex $inst_outputs($id) 0])} {
            set place buffer
        } else {
            continue
        }
        if {[info exists inst_outputs($id)]} {
            set class $net_class([lindex $inst_outputs($id) 0])
        } else {
            set class unconnected
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr cells($place,$class)
        set cell_area($place,$class) [expr {[info exists cell_area($place,$class)] ? $cell_area($place,$class) + $area : $area}]
        if {$is_sequential($id)} {
            incr registers($place,$class)
        }
    }

    set total_cells 0
    set total_area 0.0
    foreach key [array names cells] {
        incr total_cells $cells($key)
        set total_area [expr {$total_area + $cell_area($key)}]
    }
    puts "route_cut: tracker cells by class (u_tracker cells and the top-level flow buffers on tracker nets)"
    puts [format "  %-10s %8s %8s %10s %8s %10s %7s" class cells flops "area um2" buffers "buf um2" "area %"]
    foreach class [concat $class_names unconnected] {
        set row_cells 0
        set row_area 0.0
        foreach place {inside buffer} {
            if {[info exists cells($place,$class)]} {
                incr row_cells $cells($place,$class)
                set row_area [expr {$row_area + $cell_area($place,$class)}]
            }
        }
        if {$row_cells == 0} continue
        set flops [expr {[info exists registers(inside,$class)] ? $registers(inside,$class) : 0}]
        set buffers [expr {[info exists cells(buffer,$class)] ? $cells(buffer,$class) : 0}]
        set buffer_area [expr {[info exists cell_area(buffer,$class)] ? $cell_area(buffer,$class) : 0.0}]
        puts [format "  %-10s %8d %8d %10.1f %8d %10.1f %7.1f" $class $row_cells $flops $row_area $buffers $buffer_area [expr {100.0 * $row_area / $total_area}]]
    }
    puts [format "  %-10s %8d %8s %10.1f" total $total_cells "" $total_area]
    puts "route_cut: runtime [expr {[clock seconds] - $start_time}] s"
    exit 0
}

# route source
set guided 0
set wired 0
foreach net $signal_nets {
    if {[llength [$net getGuides]]} {
        incr guided
    }
    if {[$net getWire] ne "NULL"} {
        incr wired
    }
}
puts "route_cut: $guided signal nets with guides, $wired with wires, of [llength $signal_nets]"
if {$source eq "auto"} {
    if {$guided} {
        set source guides
    } elseif {$wired} {
        set source wires
    } else {
        puts "route_cut: FAIL $odb_file holds neither global-route guides nor routed wires"
        exit 1
    }
}
if {($source eq "guides" && !$guided) || ($source eq "wires" && !$wired)} {
    puts "route_cut: FAIL $odb_file holds no $source"
    exit 1
}
if {$source eq "bbox"} {
    puts "route_cut: ESTIMATE from net bounding boxes, one horizontal wire per net across its pin span, no layer"
}

# horizontal layers
# The placed database carries no routing layer range, so the signal layers
# of the route stage are the default.
set layer_range M2-M7
if {[info exists ::env(CUT_LAYERS)]} {
    set layer_range $::env(CUT_LAYERS)
}
lassign [split $layer_range -] bottom_layer top_layer
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set horizontal_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    puts [format "route_cut: layer %s %s pitch %.3f width %.3f spacing %.3f" [$layer getName] [$layer getDirection] \
              [expr {double([$layer getPitch]) / $dbu}] [expr {double([$layer getWidth]) / $dbu}] [expr {double([$layer getSpacing]) / $dbu}]]
    if {$level >= $bottom_level && $level <= $top_level && [$layer getDirection] eq "HORIZONTAL"} {
        lappend horizontal_layers [$layer getName]
    }
}
puts "route_cut: horizontal signal layers $horizontal_layers"

# columns
set first_column [expr {int(floor(double([$core xMin]) / $dbu))}]
set last_column [expr {int(ceil(double([$core xMax]) / $dbu)) - 1}]
set layer_keys $horizontal_layers
if {$source eq "bbox"} {
    set layer_keys bbox
}

# A span runs from a to b in database units and crosses column k when the
# column's centre line lies strictly inside it.
proc add_span {class layer a b} {
    upvar #0 demand_step step dbu dbu first_column first_column last_column last_column
    set half [expr {$dbu / 2}]
    set first [expr {max($first_column, int(floor(double($a - $half) / $dbu)) + 1)}]
    set last [expr {min($last_column, int(ceil(double($b - $half) / $dbu)) - 1)}]
    if {$last < $first} return
    set key $class,$layer
    if {[info exists step($key,$first)]} {
        incr step($key,$first)
    } else {
        set step($key,$first) 1
    }
    incr last
    if {[info exists step($key,$last)]} {
        incr step($key,$last) -1
    } else {
        set step($key,$last) -1
    }
}

# A net's spans on one layer and track are merged first, so that the
# overlapping guide boxes of one segment count once.
proc add_merged {class layer spans} {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span a b
        if {[llength $merged] && $a <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($b, [lindex $merged end 1])}]
        } else {
            lappend merged [list $a $b]
        }
    }
    foreach span $merged {
        add_span $class $layer {*}$span
    }
}

# demand
# A guide box covers whole gcells and its segment joins the centres of its
# end gcells, so half a gcell is taken off each end.
set odd_guides 0
set bbox_nets 0
if {$source eq "guides"} {
    set gcell_grid [$block getGCellGrid]
    if {$gcell_grid eq "NULL"} {
        puts "route_cut: FAIL $odb_file has guides but no gcell grid"
        exit 1
    }
    set grid_x [$gcell_grid getGridX]
    set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    set half_gcell [expr {$gcell / 2}]
    puts "route_cut: gcell [expr {double($gcell) / $dbu}] um"
}
if {$source eq "wires"} {
    set decoder [odb::dbWireDecoder]
}
foreach net $signal_nets {
    set class $net_class([$net getId])
    array unset spans
    switch $source {
        guides {
            foreach guide [$net getGuides] {
                set layer [[$guide getLayer] getName]
                if {$layer ni $horizontal_layers} continue
                set box [$guide getBox]
                set x0 [$box xMin]
                set x1 [$box xMax]
                if {$x1 - $x0 <= $gcell} continue
                if {[$box yMax] - [$box yMin] > $gcell} {
                    incr odd_guides
                }
                lappend spans($layer,[$box yMin]) [list [expr {$x0 + $half_gcell}] [expr {$x1 - $half_gcell}]]
            }
        }
        wires {
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            $decoder begin $wire
            set previous {}
            while {1} {
                set opcode [$decoder next]
                if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
                switch $opcode \
                    $::odb::dbWireDecoder_PATH - \
                    $::odb::dbWireDecoder_VWIRE {
                        set previous {}
                    } \
                    $::odb::dbWireDecoder_JUNCTION - \
                    $::odb::dbWireDecoder_SHORT {
                        set junction [$decoder getJunctionValue]
                        set previous [expr {[info exists point($junction)] ? $point($junction) : {}}]
                    } \
                    $::odb::dbWireDecoder_POINT - \
                    $::odb::dbWireDecoder_POINT_EXT {
                        lassign [$decoder getPoint] x y
                        set layer [[$decoder getLayer] getName]
                        if {[llength $previous]} {
                            lassign $previous px py
                            if {$py == $y && $px != $x && $layer in $horizontal_layers} {
                                lappend spans($layer,$y) [list [expr {min($px, $x)}] [expr {max($px, $x)}]]
                            }
                        }
                        set previous [list $x $y]
                        set point([$decoder getJunctionId]) $previous
                    } \
                    $::odb::dbWireDecoder_VIA - \
                    $::odb::dbWireDecoder_TECH_VIA {
                        set point([$decoder getJunctionId]) $previous
                    }
            }
            array unset point
        }
        bbox {
            set xs {}
            foreach iterm [$net getITerms] {
                lassign [$iterm getAvgXY] found x y
                if {$found} {
                    lappend xs $x
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            }
            if {[llength $xs] > 1} {
                lappend spans(bbox,0) [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
                incr bbox_nets
            }
        }
    }
    set all_spans {}
    foreach key [array names spans] {
        add_merged $class [lindex [split $key ,] 0] $spans($key)
        lappend all_spans {*}$spans($key)
    }
    if {[llength $all_spans]} {
        add_merged $class nets $all_spans
    }
}
if {$odd_guides} {
    puts "route_cut: $odd_guides horizontal guide boxes span more than one gcell row and count once"
}

foreach class $class_names {
    foreach layer [concat $layer_keys nets] {
        set running 0
        for {set k $first_column} {$k <= $last_column} {incr k} {
            if {[info exists demand_step($class,$layer,$k)]} {
                incr running $demand_step($class,$layer,$k)
            }
            set demand($class,$layer,$k) $running
        }
    }
}

# track capacity
# A track is lost in a column when a supply shape or a macro obstruction on
# its layer comes within the layer's minimum spacing of a minimum-width
# wire on it anywhere across the column. Straps are the horizontal supply
# wires alone, the via pads of the supply stacks are counted apart.
set shapes {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                lassign [$box getViaXY] vx vy
                foreach cut [$via getBoxes] {
                    set layer [$cut getTechLayer]
                    if {$layer eq "NULL" || [$layer getName] ni $horizontal_layers} continue
                    lappend shapes [list [$layer getName] via [expr {$vx + [$cut xMin]}] [expr {$vy + [$cut yMin]}] \
                                        [expr {$vx + [$cut xMax]}] [expr {$vy + [$cut yMax]}]]
                }
            } else {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $horizontal_layers} continue
                set kind [expr {[$box getDX] > [$box getDY] ? "strap" : "via"}]
                lappend shapes [list $layer $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set bounds [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} {
        puts "route_cut: FAIL macro [$inst getName] has orientation $orient"
        exit 1
    }
    set boxes {}
    foreach box [$master getObstructions] {
        lappend boxes $box
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $horizontal_layers} continue
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        lappend shapes [list [$layer getName] macro [expr {[$bounds xMin] + $x0}] [expr {[$bounds yMin] + $y0}] \
                            [expr {[$bounds xMin] + $x1}] [expr {[$bounds yMin] + $y1}]]
    }
}

foreach layer $horizontal_layers {
    set tech_layer [$tech findLayer $layer]
    set tracks {}
    foreach y [[$block findTrackGrid $tech_layer] getGridY] {
        if {$y >= [$core yMin] && $y <= [$core yMax]} {
            lappend tracks $y
        }
    }
    set track_list($layer) [lsort -integer $tracks]
    set spacing($layer) [$tech_layer getSpacing]
    set reach($layer) [expr {[$tech_layer getWidth] / 2 + [$tech_layer getSpacing]}]
    for {set k $first_column} {$k <= $last_column} {incr k} {
        set lost_strap($layer,$k) 0
        set lost_any($layer,$k) 0
    }
}
foreach shape $shapes {
    lassign $shape layer kind x0 y0 x1 y1
    set tracks $track_list($layer)
    set low [expr {$y0 - $reach($layer)}]
    set high [expr {$y1 + $reach($layer)}]
    set t [expr {[lsearch -sorted -integer -bisect $tracks $low] + 1}]
    set first [expr {max($first_column, int(floor(double($x0 - $spacing($layer)) / $dbu)))}]
    set last [expr {min($last_column, int(ceil(double($x1 + $spacing($layer)) / $dbu)) - 1)}]
    for {} {$t < [llength $tracks] && [lindex $tracks $t] < $high} {incr t} {
        if {[lindex $tracks $t] <= $low} continue
        for {set k $first} {$k <= $last} {incr k} {
            if {![info exists blocked($layer,$k,$t)]} {
                set blocked($layer,$k,$t) 1
                incr lost_any($layer,$k)
            }
            if {$kind eq "strap" && ![info exists strapped($layer,$k,$t)]} {
                set strapped($layer,$k,$t) 1
                incr lost_strap($layer,$k)
            }
        }
    }
}

# global router map
# The global route stores a capacity and a usage per gcell over the whole
# die. Its usage also counts the tracks that blockages and its own layer
# adjustments take, so it is printed beside the cut, not added to it.
set gcell_grid [$block getGCellGrid]
set router_map 0
if {$gcell_grid ne "NULL"} {
    set grid_x [$gcell_grid getGridX]
    set rows [llength [$gcell_grid getGridY]]
    foreach layer $horizontal_layers {
        set tech_layer [$tech findLayer $layer]
        for {set k $first_column} {$k <= $last_column} {incr k} {
            set i [lsearch -sorted -integer -bisect $grid_x [expr {$k * $dbu + $dbu / 2}]]
            set capacity 0.0
            set usage 0.0
            for {set j 0} {$j < $rows} {incr j} {
                set capacity [expr {$capacity + [$gcell_grid getCapacity $tech_layer $i $j]}]
                set usage [expr {$usage + [$gcell_grid getUsage $tech_layer $i $j]}]
            }
            set router_capacity($layer,$k) [expr {round($capacity)}]
            set router_usage($layer,$k) [expr {round($usage)}]
            if {$capacity > 0} {
                set router_map 1
            }
        }
    }
}

# column tables
puts "route_cut: cut by layer, wires crossing the centre line of each 1 um column (x in um), free tracks after supply shapes and macros"
set header [format "%6s %6s" x wires]
foreach layer $layer_keys {
    append header [format " %6s" $layer]
}
foreach layer $horizontal_layers {
    append header [format " %7s" free_$layer]
}
append header [format " %7s" free]
if {$router_map} {
    append header [format " %9s %9s" grt_cap grt_use]
}
puts $header
for {set k $first_column} {$k <= $last_column} {incr k} {
    set total 0
    set cells_text ""
    foreach layer $layer_keys {
        set sum 0
        foreach class $class_names {
            incr sum $demand($class,$layer,$k)
        }
        set layer_demand($layer,$k) $sum
        incr total $sum
        append cells_text [format " %6d" $sum]
    }
    set column_total($k) $total
    set free_total 0
    set router_capacity_total 0
    set router_usage_total 0
    foreach layer $horizontal_layers {
        set free($layer,$k) [expr {[llength $track_list($layer)] - $lost_any($layer,$k)}]
        incr free_total $free($layer,$k)
        append cells_text [format " %7d" $free($layer,$k)]
        if {$router_map} {
            incr router_capacity_total $router_capacity($layer,$k)
            incr router_usage_total $router_usage($layer,$k)
        }
    }
    set column_free($k) $free_total
    append cells_text [format " %7d" $free_total]
    if {$router_map} {
        append cells_text [format " %9d %9d" $router_capacity_total $router_usage_total]
    }
    puts "[format {%6.1f %6d} [expr {$k + 0.5}] $total]$cells_text"
}

puts "route_cut: cut by class, wires crossing the centre line of each 1 um column (x in um), all horizontal layers"
set header [format "%6s" x]
foreach class $class_names {
    append header [format " %9s" $class]
}
puts $header
for {set k $first_column} {$k <= $last_column} {incr k} {
    set line [format "%6.1f" [expr {$k + 0.5}]]
    foreach class $class_names {
        set sum 0
        foreach layer $layer_keys {
            incr sum $demand($class,$layer,$k)
        }
        set class_demand($class,$k) $sum
        append line [format " %9d" $sum]
    }
    puts $line
}

# peaks
set peak_column $first_column
for {set k $first_column} {$k <= $last_column} {incr k} {
    if {$column_total($k) > $column_total($peak_column)} {
        set peak_column $k
    }
}
puts "route_cut: peak column per class, with its layer split and nets, and the class's wires and nets at the overall peak"
puts [format "  %-10s %6s %6s %-24s %6s %8s %6s" class peak "x um" layers nets "at peak" nets]
foreach class $class_names {
    set best $first_column
    for {set k $first_column} {$k <= $last_column} {incr k} {
        if {$class_demand($class,$k) > $class_demand($class,$best)} {
            set best $k
        }
    }
    set split {}
    foreach layer $layer_keys {
        lappend split "$layer $demand($class,$layer,$best)"
    }
    puts [format "  %-10s %6d %6.1f %-24s %6d %8d %6d" $class $class_demand($class,$best) [expr {$best + 0.5}] [join $split ", "] \
              $demand($class,nets,$best) $class_demand($class,$peak_column) $demand($class,nets,$peak_column)]
}
set split {}
foreach layer $layer_keys {
    lappend split "$layer $layer_demand($layer,$peak_column)"
}
puts [format "route_cut: overall peak %d wires at x = %.1f um (%s), %d free tracks there" $column_total($peak_column) \
          [expr {$peak_column + 0.5}] [join $split ", "] $column_free($peak_column)]

# capacity summary
puts "route_cut: horizontal capacity across the core height ([expr {double([$core dy]) / $dbu}] um)"
puts [format "  %-5s %7s %9s %11s %9s %7s %9s %9s" layer tracks "straps" "after strap" "min free" "at x" "peak use" "peak free"]
foreach layer $horizontal_layers {
    set tracks [llength $track_list($layer)]
    set most_strapped 0
    set fewest $first_column
    for {set k $first_column} {$k <= $last_column} {incr k} {
        set most_strapped [expr {max($most_strapped, $lost_strap($layer,$k))}]
        if {$free($layer,$k) < $free($layer,$fewest)} {
            set fewest $k
        }
    }
    set use [expr {$source eq "bbox" ? "-" : $layer_demand($layer,$peak_column)}]
    puts [format "  %-5s %7d %9d %11d %9d %7.1f %9s %9d" $layer $tracks $most_strapped [expr {$tracks - $most_strapped}] \
              $free($layer,$fewest) [expr {$fewest + 0.5}] $use $free($layer,$peak_column)]
}
if {$router_map} {
    puts "route_cut: global router map at the overall peak column"
    foreach layer $horizontal_layers {
        puts [format "  %-5s capacity %5d usage %5d" $layer $router_capacity($layer,$peak_column) $router_usage($layer,$peak_column)]
    }
}
if {$source eq "bbox"} {
    puts "route_cut: ESTIMATE $bbox_nets nets counted by bounding box"
}
puts "route_cut: source $source, runtime [expr {[clock seconds] - $start_time}] s"
