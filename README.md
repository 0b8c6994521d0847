# Porthole-PSL

Porthole-PSL is the T-packet switch layer of a camera-module bridge chip on IHP SG13G2 at
115 MHz. Downstream it packs a 16-bit camera port, RMII Ethernet, I2S audio and I2C and
GPIO events into T-packets of four classes, queues them in two-port SRAMs and sends them to
the PHY die over a 20-bit, 100 MHz link. A preemptive scheduler lets a control packet cut a
video or Ethernet packet at a word boundary, so that it reaches the link FIFO within 12 core
cycles while the link runs. Upstream it deframes a 4-bit, 50 MHz link into an Ethernet queue and a control queue,
which drive RMII transmit, an I2C master and the GPIO outputs. The chip is one flat level,
`porthole`: a 90-pad ring with bond pads, the core logic (`porthole_core`) and six SRAMs, on a
2,720 x 2,720 um die.

![routed chip, release 2.2 (run route-9)](doc/porthole.png)

## Current release

**Release 2.2 is signed off by the sign-off command, with two own checks to be run again.** It
repairs seven functional faults found at the chip's ports in release 2.1, each at its cause, with
a bench run that fails on release 2.1's RTL and passes now: RMII receive at a CRS_DV toggle,
upstream packets during the memory test, control packets with `link_clk` stopped, FIFO side
resets between clock edges, a control packet's GPIO state, the audio tag across `audio_en`, and
sequence numbers across a datapath reset. The SPI constraints now bound `spi_sck` and
`spi_miso` from a 10 MHz master's half period. The changes were laid out once as a new layout
(run route-9) on release 2.1's die, pads, pad order, core outline and SRAM rows. No ECO script or
patch is needed or left over. The ECO patch of releases 1.2 to 1.4 is at commit `1c9af4a`
(`eco/README.rst`) and is built by `make release-1.4`.

A clean-checkout `make signoff SIGNOFF_FLAGS=--record` at commit `07b35a8` ended in SIGNOFF PASS
(29 checks). Of its 32 own checks, 30 passed. `test-scripts` failed because the checkout's
python had no pytest. `redundancy-proofs` failed because its known answers named release 2.1's
netlist. Commit `13aa981` brings the known answers to route-9. A second clean-checkout run at
`13aa981` built the same DEF and STIL and passed both checks, the 20 known answers and 563 drawn
redundancy proofs among them. Its sign-off verdict and later checks had not come when these
figures were written (`runs/release-2.2.rst`). The figures below come from the run at `07b35a8` (`runs/release-2.2.rst`), and its
final DEF is the working folder's route-9 byte for byte. Older releases are in
`doc/release_notes.rst`.

## Targets and results

| target | limit | release 2.2 | release 2.1 |
|---|---|---|---|
| stuck-at test coverage | 99.0% of collapsed faults less undetectable; aborted 0.1% | 99.881% (99.795% of all faults), met; none aborted; fault coverage 97.400% (run atpg-5) | 99.873%, 1 aborted |
| patterns, test time at 25 MHz | | 1,011: 2 chain test, 949 capture, 53 read-back, 7 reset; 45.3 ms | 1,009; 45.1 ms |
| pattern checks | every bit, forced faults, proofs | every expected bit matches; flipped bits and a broken access rule fail alone; forced faults fail where the generator says; 20 known answers and 563 redundancy proofs (run at `13aa981`); SDF sample at both corners; BIST 40 of 40 | same, 591 redundancy proofs |
| core power at the workload, typical corner | at most 22.49 mW (release 2.0's goal) | 15.999 mW: registers 9.032, clock network 5.173, logic 1.231, SRAMs 0.563 | 15.711 mW |
| total power at the workload (estimates) | | typical 49.868 mW, fast 60.631 mW | 49.581 mW, 60.284 mW |
| core clock 115 MHz, link, ref and pixel clocks | every mode and corner | met, slack 63 of 63; setup worst +0.738 ns (func and bist, slow), shift +2.511 ns; hold worst +0.061 ns (fast) | +0.443 ns, +0.055 ns |
| SPI pin timing | MISO valid within a 10 MHz master's half period | `spi_sck` to its synchronizer at most 5 ns, `spi_miso` from its register at most 8 ns, both met; MISO valid at most 40 ns after the falling SCK edge | bounds of 16 ns each |
| clock gate enables | met | 181 of 181 in every mode; worst setup +3.280 ns (slow), hold +0.284 ns (fast) | +3.301, +0.290 ns |
| clock latency, skew, slew | skew within a port group; slew 150 ps | latency at most 3.40 ns, port skew 0.230 ns, slew 62.7 ps; clocks 27 of 27; skew 0.332 ns, all of it among `core_clk`'s registers at the slow corner, 0.118 ns at the fast | 3.80 ns, 0.169 ns, 60.5 ps; 0.294 ns |
| constraints, crossings, electrical | as locked | sdc 31 of 31, constrained 26 of 26, exceptions 3 of 3, crossings 21 of 21, electrical 28 of 28 | crossings 18 of 18 |
| bench figures | 106 link cycles, 12 core cycles | 106, 8 | 106, 8 |
| bench, coverage, mutants | pass; 90%, 85%, 70% | 12 runs pass (45.0 s); lines 97.65%, branches 95.96%; mutants 28 of 30 and 20 of 20 | 97.60%, 95.88%, same mutants |
| FIFO side resets | on the receiving clock's edge | `make fifo-reset-check`: 10 resets from the other side in each of the five FIFOs, each at an edge of its own clock; fails on release 2.1 | not checked |
| equivalence, gate-level bench | proved, pass | equiv 6 of 6, rtl 6 of 6 (with `test_mode` and `scan_en` low), gatesim 24 of 24 | same |
| die and core | 7,398,400 and 2,485,556 um2 (goals) | 2,720 x 2,720 um; core 1,951.20 x 1,254.96 um, unchanged | same |
| utilization | 51.5 to 52.5% at the floorplan | 52.34% with the bypass and spares counted; 647,115 um2 of cells routed | 52.21%; 647,799 um2 |
| cells | | 20,840 after synthesis (6,749 registers); 28,340 placed | 20,667; 28,816 |
| static drop and EM at 1.25 x workload (estimates) | 2% per rail, half the LEF DC limit | typical 0.149% VDD, 0.161% VSS, EM 0.251 of the limit; fast 0.149%, 0.160%, EM 0.280 | 0.130%, 0.160%, 0.325 |
| signal layers, DRC, LVS, antennas | Metal1 to Metal5, clean | routing 6 of 6, 0 router markers; drc 3 of 3 (0 violations); lvs 26 of 26; antenna 1 of 1 | same |
| floorplan and scan targets | as planned | met: 8 chains (longest 1,117) shift clean, none at a blind offset; 630 fold inputs, none unobserved | same, longest 1,114 |

## Open items

* No single clean-checkout run has passed every own check: the run at `07b35a8` failed two, and
  the run at `13aa981`, which passed those two and the 17 before its sign-off, had not ended when
  these figures were written (`runs/release-2.2.rst`).
* The release run (`--release`) was not run on release 2.2.
* Transition-delay patterns are not made.
* Pad.fR marks where bond pads meet their I/O cells (see `doc/release_notes.rst`).

## Known weaknesses

* Each FIFO side leaves reset only after its acknowledge flag shows the other side in reset, and
  that flag must reach the other side no later than the write pointer. The flag clears one
  register ahead of the pointer and both pass two flops, but no constraint bounds the
  difference of their routes, and the margin on the layout was not measured.
* The skew among `core_clk`'s registers alone is 0.332 ns at the slow corner against the tree
  step's 0.15 ns bound (`make clock-report`, release 2.1: 0.224 ns); the sign-off's clocks check
  passes.
* The bench's item for a datapath reset during RMII transmit checks the pins only; the FIFO
  reset check runs in a build of its own, because the sign-off bench refuses bound modules, and
  covers the FIFO side resets, not the domain resets themselves.
* Two of 30 mutants survive, the two of release 1.4 (`runs/mutant-proofs.rst`). The bench's
  shift test of `scan_en` covers the camera FIFO's eight clock gates only.
* The generator's search forces a fault only in the last pulse of a read-back pattern; 10
  classes whose cubes it did not confirm stay lost. The access monitor judges BIST_EN changes
  only from the last shift edge to the last capture pulse, on the SRAMs that a pattern relies on.
* Drop, EM and power are estimates on abstract SRAM views at the typical and fast corners.

## Using the repository

The project needs the machine's `signoff` command, which is the sign-off; only SIGNOFF PASS
signs the chip off. The synthesis, layout, simulation and equivalence tools, their versions and
which step each runs are in `tools/README.rst`. `build/` holds every result and is not committed.

The test command is `make ci`, which CI runs through `.ci/run`. It runs the reference model's,
the pattern generator's and the target checks' own tests; with the sign-off command, the lock,
the design description, every bench run, coverage and mutants; the four-state reset check and
the FIFO reset check; then
it takes the chip through synthesis, floorplan, scan with the bypass, and placement, proves the
placed netlist equal to the RTL, and runs the early sign-off, the floorplan and scan target
check and a shift through every chain.

| command | what it does |
|---|---|
| `make ci` | the checks above (13 minutes on a clean clone with an empty HOME at `07b35a8`, beside a whole sign-off run) |
| `make place` | RTL to the placed database in `build/flow/detail_place` |
| `make gds` | clock tree, routing, final repair, eco stage with the fold kept whole, and GDS with bond pads, seal ring and fill |
| `make coverage-estimate` | the pattern generator on the stitched netlist before layout (run coverage-1) |
| `make atpg` | the stuck-at patterns of the routed netlist as STIL, with the fault list and lost faults (`ATPG_THREADS`, default 8) |
| `make signoff` | from a clean checkout: the layout, the whole sign-off, every own check and the views; `SIGNOFF_FLAGS=--record` records the figures |
| `make release-2.0`, `make release-1.4` | an earlier release built again from its commit in `build/release-N`, its final DEFs and STIL compared with their recorded sha256 (`runs/rebuild-2.0.rst`, `runs/rebuild-1.4.rst`) |
| `make pattern-sim pattern-sim-flip pattern-sim-access pattern-sim-parallel pattern-faults pattern-faults-unforced redundancy-proofs pattern-sdf` | the pattern checks of `runs/release-2.2.rst` (run atpg-5) |
| `make fifo-reset-check`, `make fifo-reset-check-2.1` | the bench with a checker bound into every FIFO, which requires a side reset from the other clock domain to fall at an edge of the side's own clock; the second must fail on release 2.1's RTL |
| `make bist-dout` | 20 SRAM read-data nets (seed 1) each held at 0 and at 1 in the bench's `bist` run on the routed netlist, where the BIST must fail |
| `make core-power`, `make clock-report`, `make gating-paths`, `make read-paths` | core power against release 2.0's goal; registers, gates, tree buffers and each clock's register skew; clock gate enables in every mode; each SRAM port's read path |
| `make report_route`, `make run_pictures RUN=name` | routed timing by mode and corner, trunks and counts; layout, density and congestion pictures |
| `make views`, `make equiv-1.4`, `make power-estimate`, `make mutant-proofs`, `make depth-check` | hand-off views; the earlier revisions' checks (`runs/equiv-2.rst`, `runs/power-1.rst`, `runs/mutant-proofs.rst`) |
| `make em power-maps`, `make power-fast em-fast power-maps-fast`, `make pad-currents` | electromigration, the drop and current maps and the pad currents at the typical and fast corners |

Besides the sign-off command, `make signoff` runs every own check named above and fails when one
fails or when the command's verdict is neither PASS nor OPEN. It needs the Python packages that `.ci/run`
installs (pytest, numpy, python-sat).

## Documents

In `doc/`: `specification.rst` (the design, its clock gates, formats, registers, resets and the
control schedule), `interface.rst`, `design_review.rst`, `models.rst`, `floorplan.rst`,
`layout.rst`, `power.rst`, `integration.rst` (integration notes, the test protocol and the
hand-off views), `pad_order.rst` (generated by `flow/pad_order.py`) and `release_notes.rst`.
`runs/index.rst` has the table of runs and a record of each, and `tools/README.rst` the tools.
