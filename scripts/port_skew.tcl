# Clock insertion and spread of each port group's registers against their clock's mean arrival, at SS and FF
# usage: openroad -exit scripts/port_skew.tcl, with LAYOUT_ODB set, LAYOUT_SPEF for a routed database,
# and PROJECT_DIR, BUILD_DIR, KIT_DIR and DONT_USE as for a flow stage

set both_corners 1
source $::env(PROJECT_DIR)/flow/common.tcl

read_db $::env(LAYOUT_ODB)

# parasitics
# Without extracted parasitics the wires are estimated as in the clock tree
# stage, with the clock on M5.
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
    read_spef $::env(LAYOUT_SPEF)
} else {
    set_project_rc
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
report_worst_slack -max

# Bounds
# Every port budget counts from the mean arrival and every minimum delay is
# 0, so at hold the budgets leave the clock only the 10 ps of hold
# uncertainty. With 5% OCV the timer takes the outside's edge early and the
# port register's late, a window of about 27 ps at FF and 50 ps at SS. A
# group further from the mean than that window and the hold uncertainty
# gains nothing at hold and only spends setup, and the registers of one
# group, which serve one budget, must lie within one window of each other.
# The maximum delays do not bind: the tightest, 650 ps on escalation, leaves
# 570 ps of the cycle after the setup uncertainty, and a register at its
# pins needs under 100 ps of it at SS.
set hold_uncertainty 10.0

# port groups: name, clock, direction, ports
set groups {}
for {set client 0} {$client < 8} {incr client} {
    set data {}
    for {set bit [expr {64 * $client}]} {$bit < 64 * $client + 64} {incr bit} {
        lappend data "cli_req_data\[$bit\]"
    }
    lappend groups [list "client $client in" clk in [list "cli_req_valid\[$client\]" {*}$data]]
    set data {}
    for {set bit [expr {16 * $client}]} {$bit < 16 * $client + 16} {incr bit} {
        lappend data "cli_cpl_data\[$bit\]"
    }
    lappend groups [list "client $client out" clk out [list "cli_req_ready\[$client\]" "cli_cpl_valid\[$client\]" {*}$data]]
}
lappend groups {"dfi out" clk out {dfi_cs dfi_address* dfi_atom_valid dfi_atom_tag*}}
lappend groups {"completion in" clk in {cpl_valid cpl_tag* cpl_error}}
lappend groups {"escalation out" clk out {esc_miss* esc_fault}}
lappend groups {"apb in" apb_pclk in {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}}
lappend groups {"apb out" apb_pclk out {apb_prdata* apb_pready apb_pslverr}}

# Early and late clock arrival of a register's rising edge, in ps, at each
# corner: {corner {early late}}
proc arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
            set time [expr {[$path arrival] * 1e12}]
            set ::register_clock($pin) $clock
            if {![dict exists $found $corner $side]} {
                dict set found $corner $side $time
            } elseif {$side eq "min"} {
                dict set found $corner $side [expr {min($time, [dict get $found $corner $side])}]
            } else {
                dict set found $corner $side [expr {max($time, [dict get $found $corner $side])}]
            }
        }
        $paths finish
    }
    set result {}
    dict for {corner sides} $found {
        if {[dict exists $sides min] && [dict exists $sides max]} {
            dict set result $corner [list [dict get $sides min] [dict get $sides max]]
        }
    }
    return $result
}

# every register's clock pin, macros and clock gates left out as the mean
# leaves them out
set corners {slow fast}
set registers {}
set register_of {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [regexp {^ICG} [$master getName]]} continue
    set times [arrivals $pin]
    foreach corner $corners {
        if {![dict exists $times $corner]} {
            puts "port_skew: FAIL no propagated clock arrival at [get_full_name $pin] at $corner"
            exit 1
        }
    }
    set name [get_full_name $pin]
    dict set registers $name $times
    dict set register_of [get_full_name [$pin instance]] $name
}

# each clock's mean arrival, midway between early and late, and its window
set sums {}
set windows {}
set counts {}
foreach {name times} $registers {
    set clock $::register_clock([get_pins $name])
    foreach corner $corners {
        lassign [dict get $times $corner] early late
        dict incr counts $clock,$corner
        dict set sums $clock,$corner [expr {([dict exists $sums $clock,$corner] ? [dict get $sums $clock,$corner] : 0.0) + ($early + $late) / 2}]
        dict set windows $clock,$corner [expr {([dict exists $windows $clock,$corner] ? [dict get $windows $clock,$corner] : 0.0) + $late - $early}]
    }
}
set corner_view(slow) SS
set corner_view(fast) FF
foreach key [dict keys $sums] {
    dict set means $key [expr {[dict get $sums $key] / [dict get $counts $key]}]
    dict set windows $key [expr {[dict get $windows $key] / [dict get $counts $key]}]
    lassign [split $key ,] clock corner
    puts [format "port_skew: %s at %s: mean %.1f ps, window %.1f ps over %d registers" $clock $corner_view($corner) \
              [dict get $means $key] [dict get $windows $key] [dict get $counts $key]]
}

# registers of a group: inputs capture from its ports, outputs launch to them
proc group_registers {direction ports} {
    set found {}
    if {$direction eq "in"} {
        set pins [get_fanout -from [get_ports $ports] -endpoints_only -flat]
    } else {
        set pins [get_fanin -to [get_ports $ports] -startpoints_only -flat]
    }
    foreach pin $pins {
        set inst [$pin instance]
        if {$inst eq "NULL"} continue
        set inst [get_full_name $inst]
        if {[dict exists $::register_of $inst]} {
            dict set found [dict get $::register_of $inst] 1
        }
    }
    return [dict keys $found]
}

# groups against the bounds
set failed 0
puts [format "port_skew: %-15s %-6s %4s %9s %8s %8s %8s %8s  %s" group corner regs insertion offset bound spread bound "earliest and latest register"]
foreach group $groups {
    lassign $group name clock direction ports
    set members [group_registers $direction $ports]
    if {![llength $members]} {
        puts "port_skew: FAIL $name: no register on its ports"
        incr failed
        continue
    }
    foreach corner $corners {
        set sum 0.0
        set earliest ""
        set latest ""
        foreach member $members {
            lassign [dict get $registers $member $corner] early late
            set time [expr {($early + $late) / 2}]
            set sum [expr {$sum + $time}]
            if {$earliest eq "" || $time < $early_time} {
                set earliest $member
                set early_time $time
            }
            if {$latest eq "" || $time > $late_time} {
                set latest $member
                set late_time $time
            }
        }
        set insertion [expr {$sum / [llength $members]}]
        set offset [expr {$insertion - [dict get $means $clock,$corner]}]
        set spread [expr {$late_time - $early_time}]
        set window [dict get $windows $clock,$corner]
        set offset_bound [expr {$window + $hold_uncertainty}]
        set verdict ""
        if {abs($offset) > $offset_bound || $spread > $window} {
            set verdict "  over"
            incr failed
        }
        puts [format "port_skew: %-15s %-6s %4d %9.1f %+8.1f %8.1f %8.1f %8.1f  %s %s%s" $name $corner_view($corner) \
                  [llength $members] $insertion $offset $offset_bound $spread $window $earliest $latest $verdict]
    }
}

if {$failed} {
    puts "port_skew: FAIL $failed group and corner pairs over their bounds"
    exit 1
}
puts "port_skew: PASS every port group within its bounds at SS and FF"
