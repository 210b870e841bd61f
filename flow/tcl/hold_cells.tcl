# hold delay cells at the top
# The platform bars every xp cell, the HB delay cells among them. On a trial
# tree of the top they repaired 1.8 times the hold slack of the flow's
# buffers for 1.16 times the area (run 2026-12-23-ufd_pool-hold-trial), so
# the top's hold repair may use the RVT ones. The tile keeps the flow's
# buffers, since its hold share is small.
if {$level eq "ufd_pool"} {
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
}
