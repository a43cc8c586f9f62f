# Connectivity of a synthesized netlist or a layout database, as text for the netlist patch

# A synthesized netlist is linked flat, as the floorplan links it, so that
# its instance and net names are those of the layout.
source $::env(PROJECT_DIR)/flow/common.tcl
source $project/flow/patch_common.tcl
set source $::env(DUMP_SOURCE)
if {[file extension $source] eq ".odb"} {
    read_db $source
} else {
    foreach lef $lefs {
        read_lef $lef
    }
    read_verilog $source
    link_design daly_dmc
}
dump_connectivity [ord::get_db_block] $::env(DUMP_OUT)
puts "patch_dump: [llength [[ord::get_db_block] getInsts]] instances of $source"
