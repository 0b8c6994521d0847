include = "signoff/porthole.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/porthole.v"
def = "build/flow/final/porthole.def"
gds = "build/flow/final/porthole.gds"

[[mode]]
name = "func"
sdc = ["constraints/porthole_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/porthole_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/porthole_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops and chain stitching are added after the floorplan; chains enter on cam_data[7:0] and leave through the test-mode mux on link_txd[7:0]"
