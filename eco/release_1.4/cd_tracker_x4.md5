# Release 1.4 of cd_tracker_x4, written by make eco-base-sums
ebe1fa1248f2666255eb0d7886a50e8e  build/cd_tracker_x4/layout/final.def
2e408405aa8897d06d8a8ea37a39ae8e  build/cd_tracker_x4/layout/final.gds
158aff3786e1d1bcc7a28ed37efe9598  build/cd_tracker_x4/layout/final.v
f4602c4cab012f70d97aa33f6e0e99a2  build/cd_tracker_x4/layout/final.spef
2e408405aa8897d06d8a8ea37a39ae8e  build/cd_tracker_x4/handoff/cd_tracker_x4.gds
0b9efe87b65dc5970e45f78944575f46  build/cd_tracker_x4/handoff/cd_tracker_x4.lef
623039c5b5e3c2950de5edb242055b0c  build/cd_tracker_x4/handoff/cd_tracker_x4_ss.lib
cc8011d3e55805b896cbb4f0391308d1  build/cd_tracker_x4/handoff/cd_tracker_x4_ff.lib
158aff3786e1d1bcc7a28ed37efe9598  build/cd_tracker_x4/handoff/cd_tracker_x4.v
f4602c4cab012f70d97aa33f6e0e99a2  build/cd_tracker_x4/handoff/cd_tracker_x4.spef
e355f70b8d1ca178a4370fa1078061d7  build/cd_tracker_x4/handoff/south_pins.txt
424486c340a6c929902dbdb09b56a0af  build/cd_tracker_x4/handoff/sdc/cd_tracker_func.sdc
8259dc3a58581c430e039231a4c7b7d6  build/cd_tracker_x4/handoff/sdc/cd_tracker_shift.sdc
fbfc06e82b84ff05017f8d5b630e39a8  build/cd_tracker_x4/handoff/sdc/cd_tracker_common.sdc
