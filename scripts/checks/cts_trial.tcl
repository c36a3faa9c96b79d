# ------------------------------------------------------------------------------
# cts_trial.tcl : quick clock tree on a scratch copy
# ------------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(TRIAL_THREADS)

source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]] end]
    }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_256x256.lib
read_db $::env(TRIAL_ODB)
read_sdc constraints/mullion_fde.sdc

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
detailed_placement

write_db $::env(TRIAL_TREE_ODB)
