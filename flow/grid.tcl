# Power grid: M1/M2 followpins, M5/M6 mesh, sparse M7, M8/M9 straps

source $::env(PROJECT_DIR)/flow/common.tcl

read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# The block pins are the M9 straps, where the SoC grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 and M6 straps are at twice the platform's 5.4 um pitch. The strip is
# short of horizontal tracks, and each M6 pair takes about 13 of them, while
# each M5 strap's via stacks break the M4 tracks next to every rail.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 21.6 -offset 2.7

# M8 and M9 carry no signals, so they are packed as tight as the wide-metal
# spacing allows. The supply is fed at fixed points on every fourth M9 pair,
# so the M9 offset and width must keep a strap over each of them.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 5.4 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the V6 and V8 cut spacing, so the cuts are
# pitched out by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# context macro grid
# The SRAM supply pins are M4 rails, which M5 straps over each macro pick up.
# The context macros sit at the north edge, where the M6 mesh alone would
# carry their current sideways to M7 straps 21.6 um apart, so two M7 pairs
# over every macro take it straight up to M8.
define_pdn_grid -name context -macro -cells {fakeregfile_32x46} \
    -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid context -layer M5 -width 0.12 -spacing 0.072 -pitch 1.6 -offset 0.8
add_pdn_stripe -grid context -layer M7 -width 0.544 -spacing 0.288 -pitch 3.2 -offset 0.8
add_pdn_connect -grid context -layers {M4 M5}
add_pdn_connect -grid context -layers {M5 M6}
add_pdn_connect -grid context -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid context -layers {M7 M8}

# histogram macro grid
define_pdn_grid -name histogram -macro -cells {fakeram7_256x32} \
    -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid histogram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.6 -offset 0.8
add_pdn_connect -grid histogram -layers {M4 M5}
add_pdn_connect -grid histogram -layers {M5 M6}

# With M6 at 10.8 um the histogram macros and the cells between them would
# reach M7 only through the core straps 21.6 um apart, so they get M7 pairs
# of their own, as the context macros do.
add_pdn_stripe -grid histogram -layer M7 -width 0.544 -spacing 0.288 -pitch 3.2 -offset 0.8
add_pdn_connect -grid histogram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid histogram -layers {M7 M8}

pdngen

# every supply pin on its net, and each net in one piece
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            puts "grid: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr open_pins
        }
    }
}
if {$open_pins > 0} {
    error "$open_pins supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_grid.odb
