# Release 1.4 of cd_tracker, written by make eco-base-sums
1cc6b16859c8ae596465c0361403fd40  build/cd_tracker/layout/final.def
5b322036a3d7adc437ce06a19cbb89f3  build/cd_tracker/layout/final.gds
a0371160c6504d7618a78f5ced2881fa  build/cd_tracker/layout/final.v
2018293f1207f6eb8ef19714d1c2a5ff  build/cd_tracker/layout/final.spef
5b322036a3d7adc437ce06a19cbb89f3  build/cd_tracker/handoff/cd_tracker.gds
d49d1fb5a9091c7aa8a6fe6d4d1e1c2f  build/cd_tracker/handoff/cd_tracker.lef
11c9a2cd9995158a7dbe199d458c024a  build/cd_tracker/handoff/cd_tracker_ss.lib
ad7c61c0712d773b276fa69c83821fc1  build/cd_tracker/handoff/cd_tracker_ff.lib
a0371160c6504d7618a78f5ced2881fa  build/cd_tracker/handoff/cd_tracker.v
2018293f1207f6eb8ef19714d1c2a5ff  build/cd_tracker/handoff/cd_tracker.spef
e355f70b8d1ca178a4370fa1078061d7  build/cd_tracker/handoff/south_pins.txt
424486c340a6c929902dbdb09b56a0af  build/cd_tracker/handoff/sdc/cd_tracker_func.sdc
8259dc3a58581c430e039231a4c7b7d6  build/cd_tracker/handoff/sdc/cd_tracker_shift.sdc
fbfc06e82b84ff05017f8d5b630e39a8  build/cd_tracker/handoff/sdc/cd_tracker_common.sdc
