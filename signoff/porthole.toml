include = ["signoff/porthole_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/porthole.v"
def = "build/flow/eco/porthole.def"
gds = "build/flow/gds/porthole.gds"
