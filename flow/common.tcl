# Libraries and settings shared by the layout stages (restricted kit, SS corner)

set kit $::env(KIT_DIR)
set build $::env(BUILD_DIR)
set project $::env(PROJECT_DIR)

# slow corner views
source $kit/liberty_suppressions.tcl
foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib* \
                         $kit/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*.lib*]] {
    if {[regexp {DFFHQN[HV]} $lib]} continue
    read_liberty $lib
}
read_liberty $kit/lib/NLDM/fakeregfile_32x46.lib
read_liberty $kit/lib/NLDM/fakeram7_256x32.lib

# physical views
set lefs [list $kit/lef/asap7_tech_1x_201209.lef \
              $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef \
              $kit/lef/fakeregfile_32x46.lef \
              $kit/lef/fakeram7_256x32.lef]

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set dont_use_cells $::env(DONT_USE)

# wire parasitics before routing
proc set_project_rc {} {
    source $::kit/setRC.tcl
}

proc load_stage {odb} {
    read_db $odb
    set_project_rc
    read_sdc $::project/constraints/func.sdc
    set_dont_use $::dont_use_cells
}
