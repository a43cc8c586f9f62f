# Deliberate bad input for scripts/cell_classes.tcl: one hold buffer's output left without a net
# usage: openroad -exit tests/cases/open_hold_buffer.tcl, with CLASS_ODB and BROKEN_ODB set

read_db $::env(CLASS_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]} [$inst getName]]} {
        [$inst findITerm Y] disconnect
        puts "open_hold_buffer: [$inst getName]/Y disconnected"
        break
    }
}
write_db $::env(BROKEN_ODB)
