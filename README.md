# Porthole-PSL

Porthole-PSL is the T-packet switch layer of a camera-module bridge chip on IHP SG13G2 at
115 MHz. Downstream it packs a 16-bit camera port, RMII Ethernet, I2S audio and I2C and
GPIO events into T-packets of four classes, queues them in two-port SRAMs and sends them to
the PHY die over a 20-bit, 100 MHz link. A preemptive scheduler lets a control packet cut a
video or Ethernet packet at a word boundary, so that it reaches the link FIFO within 12 core
cycles. Upstream it deframes a 4-bit, 50 MHz link into an Ethernet queue and a control queue,
which drive RMII transmit, an I2C master and the GPIO outputs. The chip is one flat level,
`porthole`: a 90-pad ring with bond pads, the core logic (`porthole_core`) and six SRAMs, on a
2,720 x 2,720 um die.

![routed chip, release 2.1 (run route-8)](doc/porthole.png)

## Current release

**Release 2.1, the test coverage revision, is signed off.** A new layout (run route-8) of
release 2.0's RTL on the same die, pads, pad order and core outline. The scan step shares the
tie cells of the SRAMs' tied pins, puts every net at an SRAM data or control pin into the
bypass fold, and puts each port's bypass select under pattern control. The pattern generator
models the six SRAMs and writes, reads back and captures words over three pulses (run
coverage-1 estimated the layout first). Stuck-at test coverage rises from 98.200% to 99.873%
(run atpg-4), above the 99.0% target. A clean-checkout `make signoff SIGNOFF_FLAGS=--record` at
commit `1dd5674` ended in SIGNOFF PASS (29 checks) with every own check passed (29 of 29) in 82 minutes,
and the release run on it, `signoff run signoff/porthole.toml --release`, in SIGNOFF PASS with 30 checks passed and none open
(`runs/release-2.1.rst`). The figures below come from those runs. Older releases are in
`doc/release_notes.rst` and rebuild with `make release-2.0` and `make release-1.4`.

## Targets and results

| target | limit | release 2.1 | release 2.0 |
|---|---|---|---|
| stuck-at test coverage | 99.0% of collapsed faults less undetectable; aborted 0.1% | 99.873% (99.763% of all faults), met; 1 aborted; fault coverage 97.349%; 140,758 of 140,937 testable classes (`runs/atpg-4.rst`) | 98.200%; 137,937 of 140,466 |
| patterns, test time at 25 MHz | | 1,009: 2 chain test, 941 capture, 58 read-back, 8 reset; 45.1 ms | 1,003; 44.7 ms |
| lost classes by cause | | 179: held by the held pins 80, select-mux inputs 65, shift 15, unconfirmed read-back 10, SRAM clock buffers 6, other 3 | 2,529: SRAM inputs 882, read data 640, held 470, read value 386, other 151 |
| pattern checks | every bit, forced faults, proofs | every expected bit matches (read-back 385,304 bits); the flipped bits of a capture and a read-back pattern fail alone; a read-back pattern breaking an access rule fails at the monitor; 220 of 220 forced faults (23 read-back); 20 known answers and 591 redundancy proofs; SDF sample with 5 read-back patterns at both corners; BIST 40 of 40 (`make bist-dout`) | same checks, no read-back |
| core power at the workload, typical corner (total less the pads' own power) | at most 22.49 mW (release 2.0's goal) | 15.711 mW: registers 8.934, clock network 5.009, logic 1.205, SRAMs 0.562 | 15.913 mW |
| total power at the workload (estimates) | | typical 49.581 mW, fast 60.284 mW | 49.784 mW, 60.528 mW |
| core clock 115 MHz, link, ref and pixel clocks | every mode and corner | met, slack 63 of 63; setup worst +0.443 ns (func and bist, slow), shift +2.595 ns; hold worst +0.055 ns (fast) | +0.486 ns, +0.050 ns |
| setup by scene, func/bist and shift (ns) | | slow +0.443/+2.595, typical +3.426/+5.180, fast +4.189/+6.418 | slow +0.486/+2.448 |
| hold by scene, func/bist and shift (ns) | | slow +0.182/+0.182, typical +0.113/+0.113, fast +0.055/+0.055 | fast +0.055/+0.050 |
| clock gate enables | met | 181 of 181 in every mode; worst setup +3.301 ns (slow), hold +0.290 ns (fast) (`make gating-paths`) | +1.996, +0.269 ns |
| registers gated and free, gates, tree buffers | | 4,851 and 1,885 (core 4,271/1,296, pixel 288/81, link 0/167, ref 292/341); 181 gates; 1,272 tree buffers (`make clock-report`) | 4,851 and 1,873; 1,405 |
| clock latency, skew, slew | skew within a port group; slew 150 ps | latency at most 3.80 ns (ref_clk, slow), port skew 0.169 ns, slew 60.5 ps; clocks 27 of 27; skew 0.294 ns, among `core_clk`'s registers alone 0.224 ns slow, 0.081 ns fast | 3.60 ns, 0.174 ns, 53.7 ps |
| constraints, crossings, electrical | as locked | sdc 31 of 31, constrained 26 of 26, exceptions 3 of 3, crossings 18 of 18, electrical 28 of 28 | same |
| bench figures | 106 link cycles, 12 core cycles | 106, 8 | 106, 8 |
| bench, coverage, mutants | pass; 90%, 85%, 70% | 12 runs pass; lines 97.60%, branches 95.88%; mutants 28 of 30 and 20 of 20 | 27 of 30, 19 of 20 |
| equivalence, gate-level bench | proved, pass | equiv 6 of 6, rtl 6 of 6 (with `test_mode` and `scan_en` low), gatesim 24 of 24 | same |
| die and core | 7,398,400 and 2,485,556 um2 (goals) | 2,720 x 2,720 um; core 1,951.20 x 1,254.96 um, 2,448,678 um2, unchanged | same |
| utilization | 51.5 to 52.5% at the floorplan | 52.21% with the bypass and spares counted; 647,799 um2 of cells routed | 51.86%; 653,672 um2 |
| cells | | 20,667 after synthesis; 28,816 placed, among them 156 tie cells, 1,182 bypass cells (320 muxes, 310 XOR gates, 476 leaf buffers, 76 select cells), 216 spare cells (`runs/route-8.rst`) | 29,375 placed; 826 ties |
| static drop and EM at 1.25 x workload (estimates) | 2% per rail, half the LEF DC limit | typical 0.130% VDD, 0.160% VSS, EM 0.325 of the limit; fast 0.131%, 0.161%, EM 0.361 | 0.148%, 0.178%, 0.247 |
| signal layers, DRC, LVS, antennas | Metal1 to Metal5, clean | routing 6 of 6, 0 router markers; drc 3 of 3 (0 violations); lvs 26 of 26; antenna 1 of 1 | same |
| floorplan and scan targets | as planned | met: fences hold registers, gates, muxes and select cells; 8 chains (longest 1,114) shift clean, none at a blind offset; 630 fold inputs, no SRAM input net unobserved, no signal twice on a bit; 154 shared ties of at most 7 pins | 470 fold inputs |

## Open items

* Transition-delay patterns are not made.
* Pad.fR marks where bond pads meet their I/O cells (see `doc/release_notes.rst`).

## Known weaknesses

* Two of 30 mutants survive, the two of release 1.4 (`runs/mutant-proofs.rst`). The bench's
  shift test of `scan_en` on the clock gates' test enables covers the camera FIFO's eight gates
  only, since only the pixel clock can run while the others stop.
* The revision's RTL is release 2.0's; it is proved equal to release 1.4's only where
  `runs/equiv-2.rst` says.
* The generator's search forces a fault only in the last pulse of a read-back pattern, and the
  fault simulation in every pulse decides; 10 classes whose cubes it did not confirm stay lost.
* The access monitor judges BIST_EN changes only between edges from the last shift edge to the
  last capture pulse, and only on the SRAMs that a pattern relies on.
* The skew among `core_clk`'s registers alone is 0.224 ns at the slow corner against the tree
  step's 0.15 ns bound (`make clock-report`); the sign-off's clocks check passes.
* Drop, EM and power are estimates on abstract SRAM views at the typical and fast corners.

## Using the repository

The project needs the machine's `signoff` command, which is the sign-off; only SIGNOFF PASS
signs the chip off. The synthesis, layout, simulation and equivalence tools, their versions and
which step each runs are in `tools/README.rst`. `build/` holds every result and is not committed.

The test command is `make ci`, which CI runs through `.ci/run`. It runs the reference model's,
the pattern generator's and the target checks' own tests; with the sign-off command, the lock,
the design description, every bench run, coverage and mutants; the four-state reset check; then
it takes the chip through synthesis, floorplan, scan with the bypass, and placement, proves the
placed netlist equal to the RTL, and runs the early sign-off, the floorplan and scan target
check and a shift through every chain.

| command | what it does |
|---|---|
| `make ci` | the checks above (6 minutes on a clean clone with an empty HOME at `00e7965`) |
| `make place` | RTL to the placed database in `build/flow/detail_place` |
| `make gds` | clock tree, routing, final repair, eco stage with the fold kept whole, and GDS with bond pads, seal ring and fill |
| `make coverage-estimate` | the pattern generator on the stitched netlist before layout (run coverage-1) |
| `make atpg` | the stuck-at patterns of the routed netlist as STIL, with the fault list and lost faults (`ATPG_THREADS`, default 8) |
| `make signoff` | from a clean checkout: the layout, the whole sign-off, every own check and the views; `SIGNOFF_FLAGS=--record` records the figures |
| `make release-2.0`, `make release-1.4` | an earlier release built again from its commit in `build/release-N`, its final DEFs and STIL compared with their recorded sha256 (`runs/rebuild-2.0.rst`, `runs/rebuild-1.4.rst`) |
| `make pattern-sim pattern-sim-flip pattern-sim-access pattern-sim-parallel pattern-faults pattern-faults-unforced redundancy-proofs pattern-sdf` | the pattern checks of `runs/atpg-4.rst` |
| `make bist-dout` | 20 SRAM read-data nets (seed 1) each held at 0 and at 1 in the bench's `bist` run on the routed netlist, where the BIST must fail |
| `make core-power`, `make clock-report`, `make gating-paths`, `make read-paths` | core power against release 2.0's goal; registers, gates, tree buffers and each clock's register skew; clock gate enables in every mode; each SRAM port's read path |
| `make report_route`, `make run_pictures RUN=name` | routed timing by mode and corner, trunks and counts; layout, density and congestion pictures |
| `make views`, `make equiv-1.4`, `make power-estimate`, `make mutant-proofs`, `make depth-check` | hand-off views; the earlier revisions' checks (`runs/equiv-2.rst`, `runs/power-1.rst`, `runs/mutant-proofs.rst`) |
| `make em power-maps`, `make power-fast em-fast power-maps-fast`, `make pad-currents` | electromigration, the drop and current maps and the pad currents at the typical and fast corners |

Besides the sign-off command, `make signoff` runs every own check named above and fails when one
fails or when the command's verdict is neither PASS nor OPEN.

## Documents

In `doc/`: `specification.rst` (the design, its clock gates, formats, registers, resets and the
control schedule), `interface.rst`, `design_review.rst`, `models.rst`, `floorplan.rst`,
`layout.rst`, `power.rst`, `integration.rst` (integration notes, the test protocol and the
hand-off views), `pad_order.rst` (generated by `flow/pad_order.py`) and `release_notes.rst`.
`runs/index.rst` has the table of runs and a record of each, and `tools/README.rst` the tools.
