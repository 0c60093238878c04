# Release 1.4 of cd_tracker_1g25, written by make eco-base-sums
dcdb47bb772e3fa4dd00ef020454cd8b  build/cd_tracker_1g25/layout/final.def
e4625eee5e915c7e43f10c497dadca3d  build/cd_tracker_1g25/layout/final.gds
b4d1bb9cf42dd3370aba5fcec2c26dae  build/cd_tracker_1g25/layout/final.v
7ce8a02fb73c130ba176edaea1c476e7  build/cd_tracker_1g25/layout/final.spef
e4625eee5e915c7e43f10c497dadca3d  build/cd_tracker_1g25/handoff/cd_tracker_1g25.gds
8eee321bd319904fff8744a263afd72a  build/cd_tracker_1g25/handoff/cd_tracker_1g25.lef
3e13704e4091a7f87b5f39e015ceedc9  build/cd_tracker_1g25/handoff/cd_tracker_1g25_ss.lib
3d3416696d09afe9dbd145dd126477f0  build/cd_tracker_1g25/handoff/cd_tracker_1g25_ff.lib
b4d1bb9cf42dd3370aba5fcec2c26dae  build/cd_tracker_1g25/handoff/cd_tracker_1g25.v
7ce8a02fb73c130ba176edaea1c476e7  build/cd_tracker_1g25/handoff/cd_tracker_1g25.spef
e355f70b8d1ca178a4370fa1078061d7  build/cd_tracker_1g25/handoff/south_pins.txt
afc394e1c726534b5c59894500f701e2  build/cd_tracker_1g25/handoff/sdc/cd_tracker_1g25_func.sdc
8259dc3a58581c430e039231a4c7b7d6  build/cd_tracker_1g25/handoff/sdc/cd_tracker_shift.sdc
fbfc06e82b84ff05017f8d5b630e39a8  build/cd_tracker_1g25/handoff/sdc/cd_tracker_common.sdc
