# Constraints of one mode at one corner with the port budgets resolved, for
# a parent flow without the sign-off tool's helper

set kit $::env(KIT_DIR)
set build $::env(BUILD_DIR)
set project $::env(PROJECT_DIR)
set view $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)

source $kit/liberty_suppressions.tcl
foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_LVT_${view}_nldm_*.lib* \
                         $kit/lib/NLDM/asap7sc7p5t_*_RVT_${view}_nldm_*.lib*]] {
    if {[regexp {DFFHQN[HV]|_250407} $lib]} continue
    read_liberty $lib
}
read_liberty $kit/lib/NLDM/fakeregfile_32x46.lib
read_liberty $kit/lib/NLDM/fakeram7_256x32.lib

read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc $project/constraints/$mode.sdc

# The budgets count from the mean clock arrival at this corner, which
# write_sdc gives as numbers.
write_sdc -no_timestamp $build/daly_dmc_${mode}_$view.sdc
