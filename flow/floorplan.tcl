# Floorplan: 4:1 strip, macros from the data flow, pins by edge, taps

source $::env(PROJECT_DIR)/flow/common.tcl

foreach lef $lefs {
    read_lef $lef
}
read_verilog $build/1_synth.v
link_design daly_dmc
set_project_rc
set block [ord::get_db_block]

# constraints must all match
utl::redirectStringBegin
read_sdc $project/constraints/func.sdc
set sdc_log [utl::redirectStringEnd]
puts $sdc_log
if {[regexp {WARNING STA|ERROR STA} $sdc_log]} {
    error "constraints/func.sdc has unmatched or rejected constraints"
}

# outline from the synthesized area
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# outline
# The core is sized for 52% of the synthesized netlist's footprints and
# macros, as a 4:1 strip (specification, section Sizes and margins): the
# height is that of the strip rounded to whole row pairs of 0.54 um, and the
# width the area over that height, rounded up to whole sites of 0.054 um.
# Sizes are counted in nm so that the rounding is exact. OUTLINE = frozen
# builds the outline of RTL freeze (273.348 x 68.580 um) instead.
set target_utilization 0.52
set row_pair_nm 540
set site_nm 54
set synth_area [expr {$cell_area + $macro_area}]
set needed_area [expr {$synth_area / $target_utilization}]
set outline [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne "" ? $::env(OUTLINE) : "netlist"}]
if {$outline eq "netlist"} {
    set row_pairs [expr {round(sqrt($needed_area / 4.0) * 1000.0 / $row_pair_nm)}]
    set core_height_nm [expr {$row_pairs * $row_pair_nm}]
    set sites [expr {int(ceil($needed_area * 1.0e6 / $core_height_nm / $site_nm - 1.0e-9))}]
    set core_width_nm [expr {$sites * $site_nm}]
} elseif {$outline eq "frozen"} {
    set row_pairs 127
    set core_height_nm [expr {$row_pairs * $row_pair_nm}]
    set sites 5062
    set core_width_nm [expr {$sites * $site_nm}]
} else {
    error "OUTLINE must be netlist or frozen, not $outline"
}
set core_width [expr {$core_width_nm / 1000.0}]
set core_height [expr {$core_height_nm / 1000.0}]
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: outline %s: cells %.1f um2, macros %.1f um2, together %.1f um2, at %.0f%% a core of %.1f um2" \
          $outline $cell_area $macro_area $synth_area [expr {100 * $target_utilization}] $needed_area]
puts [format "floorplan: height sqrt(%.1f / 4) = %.2f um -> %d row pairs = %.3f um; width %.1f / %.3f = %.3f um -> %d sites = %.3f um (%.2f:1)" \
          $needed_area [expr {sqrt($needed_area / 4.0)}] $row_pairs $core_height \
          $needed_area $core_height [expr {$needed_area / $core_height}] $sites $core_width \
          [expr {$core_width / $core_height}]]
puts [format "floorplan: core %.3f x %.3f um (%.1f um2), %.2f%%; die %.3f x %.3f um (%.1f um2)" \
          $core_width $core_height [expr {$core_width * $core_height}] \
          [expr {100.0 * $synth_area / ($core_width * $core_height)}] \
          $die_width $die_height [expr {$die_width * $die_height}]]

# kept with the database for the floorplan check
odb::dbDoubleProperty_create $block synth_area $synth_area
odb::dbStringProperty_create $block outline $outline

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# zones
# The east zone holds both histograms, the statistics unit, the APB bridge
# and cfg_regs. The client slices share the rest of the strip equally.
set east_zone 40.0
set band_right [expr {$core_right - $east_zone}]
set slice_width [expr {($band_right - $core_left) / 8.0}]
set band_middle [expr {$core_left + 4 * $slice_width}]

# context macros
# Macro origins sit on the M4 track pitch so that their pins are on track,
# which leaves a top edge up to one pitch under the core edge.
set m4_pitch 0.048
# One per slice, flush with the north edge and centred in its slice. The pin
# edge faces the middle of the strip, where the completion unit reads them.
set context_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        regexp {(\d+)} [$inst getName] -> client
        lappend context_macros [list $client $inst]
    }
}
if {[llength $context_macros] != 8} {
    error "expected 8 fakeregfile_32x46, found [llength $context_macros]"
}
foreach entry [lsort -integer -index 0 $context_macros] {
    lassign $entry client inst
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set x [expr {$core_left + ($client + 0.5) * $slice_width - $width / 2}]
    set y [expr {floor(($core_top - $height) / $m4_pitch) * $m4_pitch}]
    set orient [expr {$client < 4 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# histogram macros
# Flush with the south edge and mirrored about a shared channel that holds
# the statistics unit. The east pin band stays clear of macros.
set hist_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        lappend hist_macros [list [$inst getName] $inst]
    }
}
if {[llength $hist_macros] != 2} {
    error "expected 2 fakeram7_256x32, found [llength $hist_macros]"
}
set east_band 8.0
set channel 12.0
lassign [lsort -index 0 $hist_macros] west_entry east_entry
set west_macro [lindex $west_entry 1]
set east_macro [lindex $east_entry 1]
set hist_width [expr {double([[$east_macro getMaster] getWidth]) / $dbu}]
set east_x [expr {$core_right - $east_band - $hist_width}]
set west_x [expr {$east_x - $channel - $hist_width}]
place_macro -macro_name [$west_macro getName] -location [list $west_x $core_bottom] -orientation MY
place_macro -macro_name [$east_macro getName] -location [list $east_x $core_bottom] -orientation R0

# macros fixed, and none overlapping another
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        lappend macros $inst
    }
}
foreach first $macros {
    foreach second $macros {
        set a [$first getBBox]
        set b [$second getBBox]
        if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            error "[$first getName] overlaps [$second getName]"
        }
    }
}

# halos, taps and rows
set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# pins
# Client ports sit over their own slice in client order. DFI and completion
# flank the clock and reset at the middle of the south edge.
set die_middle [format %.2f $band_middle]
for {set client 0} {$client < 8} {incr client} {
    set names [list "cli_req_valid\[$client\]" "cli_req_ready\[$client\]" "cli_cpl_valid\[$client\]"]
    for {set bit [expr {64 * $client}]} {$bit < 64 * ($client + 1)} {incr bit} {
        lappend names "cli_req_data\[$bit\]"
    }
    for {set bit [expr {16 * $client}]} {$bit < 16 * ($client + 1)} {incr bit} {
        lappend names "cli_cpl_data\[$bit\]"
    }
    set from [expr {$core_left + $client * $slice_width + 0.5}]
    set to [expr {$core_left + ($client + 1) * $slice_width - 0.5}]
    set_io_pin_constraint -pin_names $names -region [format "top:%.2f-%.2f" $from $to]
}

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

set_io_pin_constraint -pin_names [port_names {clk rst_n}] \
    -region [format "bottom:%.2f-%.2f" [expr {$band_middle - 1}] [expr {$band_middle + 1}]]
set_io_pin_constraint -pin_names [port_names {dfi_*}] \
    -region [format "bottom:%.2f-%.2f" [expr {$band_middle - $slice_width}] [expr {$band_middle - 2}]]
set_io_pin_constraint -pin_names [port_names {cpl_*}] \
    -region [format "bottom:%.2f-%.2f" [expr {$band_middle + 2}] [expr {$band_middle + $slice_width}]]
set_io_pin_constraint -pin_names [port_names {apb_* esc_*}] -region right:*
set_io_pin_constraint -pin_names [port_names {scan_*}] -region left:*
place_pins -hor_layers M4 -ver_layers M5

# constant nets
# Repair skips constant nets, so a tie cell, or an ABC buffer behind one,
# could drive pins across the strip unrepaired. Each buffer behind a tie is
# bypassed first, because repair_tie_fanout stops at buffers, and then every
# load gets a tie cell of its own. Buffers that drive a port stay.
set bypassed 0
foreach inst [$block getInsts] {
    if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName] -> level]} continue
    set tie_net [[$inst findITerm [string index $level 0]] getNet]
    if {$tie_net eq "NULL"} continue
    foreach load [$tie_net getITerms] {
        set buffer [$load getInst]
        if {![$load isInputSignal] || ![regexp {^BUF} [[$buffer getMaster] getName]]} continue
        set buffer_net [[$buffer findITerm Y] getNet]
        if {[llength [$buffer_net getBTerms]] > 0} continue
        foreach sink [$buffer_net getITerms] {
            if {[$sink isInputSignal]} {
                $sink disconnect
                $sink connect $tie_net
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
        incr bypassed
    }
}
puts "floorplan: $bypassed buffers behind tie cells bypassed"
set_dont_use $dont_use_cells
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# The new ties stand beside their loads, which for the fixed macros means
# on top of them, so global placement is left to place every tie.
foreach inst [$block getInsts] {
    if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
        $inst setPlacementStatus NONE
    }
}

write_db $build/2_floorplan.odb
