include = ["signoff/porthole_common.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/porthole.v"
def = "build/eco/layout/porthole.def"
gds = "build/eco/gds/porthole.gds"

# release 1.1's routed database, as make route builds it, is the start of the functional ECO
[frozen]
start = "build/flow/eco/porthole.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]
except = ["spare_*", "eco_clock_buffer_*", "_23309_", "_35641_", "u_core.u_upstream.u_tx_reader.u_sample_sync.stage[*]$_DFF_PP0_"]
reason = "the patch removes the two gates of the old started logic (_23309_, _35641_) and adds the two synchronizer flops to the core clock tree behind a new leaf buffer (eco_clock_buffer_*), since the leaves near them already drive the fanout limit of 8; spare_* are the spare-cell kits in free sites"

# the transmit reader's view of the PHY's first TX_EN sample (eco/rmii_tx_reset.patch)
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_upstream.u_rmii_tx.count"]
to = ["u_core.u_upstream.u_tx_reader.u_sample_sync.stage"]
reason = "bit 1 of RMII transmit's preamble counter first rises on the REF_CLK edge on which the PHY takes TX_EN high, and the reader samples it through a two-flop synchronizer on the core clock that the link reset leaves alone"
