# Libraries and settings shared by the layout stages, all from the restricted kit

set kit $::env(KIT_DIR)
set build $::env(BUILD_DIR)
set project $::env(PROJECT_DIR)

# timing views
# Stages up to placement time the slow corner alone. From the clock tree on
# a stage sets both_corners first, so that hold is also repaired at FF. The
# SRAMs have one view, which serves both corners.
source $kit/liberty_suppressions.tcl
if {[info exists both_corners] && $both_corners} {
    define_corners slow fast
    set corner_views {slow SS fast FF}
} else {
    set corner_views {{} SS}
}
foreach {corner view} $corner_views {
    set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_LVT_${view}_nldm_*.lib* \
                             $kit/lib/NLDM/asap7sc7p5t_*_RVT_${view}_nldm_*.lib*]] {
        # the 250407 SIMPLE view repeats the 211120 cells
        if {[regexp {DFFHQN[HV]|_250407} $lib]} continue
        read_liberty {*}$corner_option $lib
    }
    read_liberty {*}$corner_option $kit/lib/NLDM/fakeregfile_32x46.lib
    read_liberty {*}$corner_option $kit/lib/NLDM/fakeram7_256x32.lib
}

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
