# Cells and cell area of a daly_dmc database by class, and hold buffers by
# the group of the endpoints that they delay
# usage: CLASS_ODB=db.odb openroad -exit scripts/cell_classes.tcl
#
# Classes go by master and by the names that the flow's tools give the
# cells they insert: hold* (hold repair), clkbuf*, delaybuf* and clkload*
# (clock tree), input* and output* (port buffers), load_slew*, wire*,
# rebuffer*, split*, max_cap*, max_length* and clone* (electrical and setup
# repair). Every other standard cell is logic from synthesis. A cell whose
# class cannot be told from this fails the script.
#
# A hold buffer belongs to the group of the pins at the end of its chain of
# hold and input port buffers: client port registers (u_client[c].u_port), SRAM macro
# pins, scan inputs (SI) of other flops, or other endpoints. A chain whose
# ends fall in more than one group is counted as mixed.

if {![info exists ::env(CLASS_ODB)]} {
    puts "cell_classes: FAIL CLASS_ODB is not set"
    exit 1
}
read_db $::env(CLASS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "cell_classes: database $::env(CLASS_ODB)"

proc leaf {name} {
    regsub {^.*/} $name {} name
    return $name
}

proc cell_class {inst} {
    set master [$inst getMaster]
    set mname [$master getName]
    set name [leaf [$inst getName]]
    if {[$master isBlock]} { return macro }
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $mname] || [string match DECAP* $mname]} { return fill }
    if {[string match TAPCELL* $mname]} { return tap }
    if {[regexp {^hold[0-9]} $name]} { return hold_buffer }
    if {[regexp {^(clkbuf|delaybuf|clkload)[_0-9]} $name]} { return clock_tree }
    if {[regexp {^(input|output)[0-9]} $name]} { return port_buffer }
    if {[regexp {^(load_slew|wire|rebuffer|split|max_cap|max_length)[0-9]} $name]} { return repair_buffer }
    if {[regexp {^clone[0-9]} $name]} { return repair_clone }
    if {[regexp {^TIE(HI|LO)} $mname]} { return tie }
    if {[regexp {^ICG} $mname]} { return clock_gate }
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $mname]} { return flop }
    if {[$master getType] eq "CORE"} { return logic }
    return unknown
}

set classes {macro fill tap tie flop clock_gate logic port_buffer repair_buffer repair_clone clock_tree hold_buffer unknown}
foreach class $classes {
    set count($class) 0
    set area($class) 0.0
}
set hold_buffers {}
foreach inst [$block getInsts] {
    set class [cell_class $inst]
    set master [$inst getMaster]
    incr count($class)
    set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$class eq "hold_buffer"} {
        lappend hold_buffers $inst
    }
}

set placed 0
set placed_area 0.0
puts [format "%-14s %8s %12s" class cells "area (um2)"]
foreach class $classes {
    puts [format "%-14s %8d %12.1f" $class $count($class) $area($class)]
    if {$class ni {fill macro}} {
        incr placed $count($class)
        set placed_area [expr {$placed_area + $area($class)}]
    }
}
puts [format "cell_classes: %d standard cells without fill, %.1f um2" $placed $placed_area]

# hold buffers by endpoint group
# A chain is followed through hold buffers and input port buffers, which
# sit between a port and its register.
proc is_hold {inst} {
    return [regexp {^(hold|input)[0-9]} [leaf [$inst getName]]]
}
proc end_groups {inst depth} {
    if {$depth > 64} {
        return loop
    }
    set groups {}
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return open
    }
    foreach sink [[$output getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        set load [$sink getInst]
        if {[is_hold $load]} {
            lappend groups {*}[end_groups $load [expr {$depth + 1}]]
        } elseif {[[$load getMaster] isBlock]} {
            lappend groups sram
        } elseif {[regexp {^u_client\\?\[[0-9]\\?\]\.u_port/} [$load getName]]} {
            lappend groups client_port
        } elseif {[[$sink getMTerm] getName] eq "SI"} {
            lappend groups scan_input
        } else {
            lappend groups other
        }
    }
    if {[llength [[$output getNet] getBTerms]] > 0} {
        lappend groups output_port
    }
    return [lsort -unique $groups]
}
foreach group {client_port sram scan_input output_port other mixed open loop} {
    set by_group($group) 0
}
foreach inst $hold_buffers {
    set groups [end_groups $inst 0]
    if {[llength $groups] == 1} {
        incr by_group([lindex $groups 0])
    } elseif {[llength $groups] == 0} {
        incr by_group(open)
    } else {
        incr by_group(mixed)
    }
}
puts "hold buffers by the group of their chain's endpoints"
foreach group {client_port sram scan_input output_port other mixed open loop} {
    puts [format "  %-12s %6d" $group $by_group($group)]
}

if {$count(unknown) > 0 || $by_group(open) > 0 || $by_group(loop) > 0} {
    puts "cell_classes: FAIL $count(unknown) cells of no known class, $by_group(open) hold buffers without a load, $by_group(loop) in a chain over 64 deep"
    exit 1
}
puts "cell_classes: PASS"
