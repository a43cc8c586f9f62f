# Scan flop swap: every plain flop becomes its SDFH/SDFL twin, SE on scan_en

# The flop keeps its instance name and its D, CLK and QN nets. SI stays
# open until the chains are stitched by placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_([LR])$} $master_name -> edge drive vt]} {
        continue
    }
    set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$vt"]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}__plain"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan_swap: $swapped flops swapped to scan flops"
