# Onomichi-INFL lane partition
include = "signoff/infl_lane.limits.toml"
design = "designs/infl_lane.json"

[[mode]]
name = "func"
sdc = "constraints/infl_lane_func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/infl_lane_shift.sdc"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[files]
synth = "build/infl_lane/synth.v"
odb = "build/infl_lane/final.odb"
gds = "build/infl_lane/final.gds"
