# Deliberate bad input for scripts/port_skew.tcl: one client input register moved to a late leaf of its own
# usage: openroad -exit tests/cases/late_port_leaf.tcl, with LAYOUT_ODB and BROKEN_ODB set

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# client 3's request word bit 0, five buffers below its own leaf
set register [$block findInst {u_client\[3\].u_port/word0_q\[0\]$_DFF_P_}]
set clock [$register findITerm CLK]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set net [$clock getNet]
lassign [$register getLocation] x y
foreach stage {1 2 3 4 5} {
    set buffer [odb::dbInst_create $block $master late_leaf_$stage]
    set output [odb::dbNet_create $block late_leaf_${stage}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
}
$clock disconnect
$clock connect $net
puts "late_port_leaf: [$register getName] clocked through late_leaf_1 to late_leaf_5"

write_db $::env(BROKEN_ODB)
