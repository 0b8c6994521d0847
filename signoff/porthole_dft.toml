include = ["signoff/porthole_common.toml"]
design = "build/eco/design.json"

# release 1.2's patched RTL and its netlist; the bypass is test logic of the layout, which the
# held test_mode of [[inserted]] keeps out of function
[files]
synth = "build/eco/synth/porthole.v"
def = "build/dft/layout/porthole.def"
gds = "build/dft/gds/porthole.gds"

# release 1.2's final database, as make functional_eco builds it, is the start of the bypass ECO;
# added cells need no exception, since no kept item counts them
[frozen]
start = "build/eco/layout/porthole.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]
reason = "the memory bypass for scan test only adds cells, all named dft_bypass_*, and removes, moves and resizes none; no flop is added, so the clock tree keeps its sinks, and no added cell is a change that these items count"

# the transmit reader's view of the PHY's first TX_EN sample (eco/rmii_tx_reset.patch)
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_upstream.u_rmii_tx.count"]
to = ["u_core.u_upstream.u_tx_reader.u_sample_sync.stage"]
reason = "bit 1 of RMII transmit's preamble counter first rises on the REF_CLK edge on which the PHY takes TX_EN high, and the reader samples it through a two-flop synchronizer on the core clock that the link reset leaves alone"
