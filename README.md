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

![routed chip, release 2.0 (run route-6)](doc/porthole.png)

## Current release

**Release 2.0, the power recovery revision, is signed off.** A new revision of every layer on the same die,
pads and pad order: the RTL clocks 4,851 of the 6,724 registers through 181 clock gates instead
of hold logic (banks chosen by run power-1), the RMII reset fix of release 1.2 is merged, the scan
step adds release 1.4's memory bypass before placement, the floorplan places spare kits, and the
core is re-sized for 52% (run route-6). Core power at the workload falls from 26.461 to
15.913 mW. A clean-checkout `make signoff SIGNOFF_FLAGS=--record` at commit `204aa33` ended in
SIGNOFF PASS (29 checks) with every own check passed (28 of 28) in 79 minutes, and the release
run on it, `signoff run signoff/porthole.toml --release`, in SIGNOFF PASS with 30 checks and none
open (`runs/release-2.0.rst`). The figures below come from those runs. Stuck-at coverage (run
atpg-3) stays below the 99.0% target. Older releases are in `doc/release_notes.rst` and rebuild
with `make release-1.4`.

## Targets and results

| target | limit | release 2.0 | release 1.4 |
|---|---|---|---|
| core power at the workload, typical corner (total less the pads' own power) | at most 85% of release 1.4's, 22.49 mW | 15.913 mW (60.1%): registers 8.889, clock network 5.272, logic 1.189, SRAMs 0.563 | 26.461 mW: 16.828, 7.752, 1.319, 0.562 |
| total power at the workload (estimates) | | typical 49.784 mW, fast 60.528 mW (core 19.428 mW) | 60.335 mW, 73.4 mW |
| core clock 115 MHz, link, ref and pixel clocks | every mode and corner | met, slack 63 of 63; setup worst +0.486 ns (func and bist, slow), shift +2.448 ns; hold worst +0.050 ns (shift, fast), func +0.055 ns | +0.710 ns, +0.052 ns |
| setup by scene, func/bist and shift (ns) | | slow +0.486/+2.448, typical +3.550/+5.075, fast +4.325/+6.344 | |
| hold by scene, func/bist and shift (ns) | | slow +0.230/+0.221, typical +0.127/+0.112, fast +0.055/+0.050 | |
| clock gate enables | met | 181 of 181; worst setup +1.768 ns (slow), hold +0.253 ns (fast) (`make gating-paths`) | 96 gates |
| registers gated and free, gates, tree buffers | | 4,851 and 1,873 (core 4,271/1,284, pixel 288/81, link 0/167, ref 292/341); 181 gates; 1,405 tree buffers and inverters (`make clock-report`) | 2,592 and 4,120; 96 gates |
| clock latency, skew, slew | skew within a port group; slew 150 ps | latency at most 3.60 ns (ref_clk, slow), port skew at most 0.174 ns (shift), slew 53.7 ps; clocks 27 of 27 | clocks 27 of 27 |
| constraints, crossings, electrical | as locked | sdc 31 of 31, constrained 26 of 26, exceptions 3 of 3, crossings 18 of 18, electrical 28 of 28 | same |
| bench figures | 106 link cycles, 12 core cycles | 106, 8 | 106, 8 |
| bench, coverage, mutants | pass; 90%, 85%, 70% | 12 runs pass; lines 97.60%, branches 95.88%; mutants 27 of 30 and 19 of 20 | 97.62%, 95.69%; 28 of 30, 20 of 20 |
| equivalence, gate-level bench, BIST | proved, pass | equiv 6 of 6, rtl 6 of 6, gatesim 24 of 24; 20 read-data nets stuck at 0 and 1 each fail the BIST (40 of 40) | same |
| die and core | 7,398,400 and 2,485,556 um2 (goals) | 2,720 x 2,720 um; core 1,951.20 x 1,254.96 um, 2,448,678 um2 | core 1,951.20 x 1,273.86 um |
| utilization | 52% at the floorplan | 51.86% with the bypass and spares counted; 653,672 um2 of cells routed | 51.84% before the ECOs |
| cells | about 31,000 after scan (estimate) | 20,667 after synthesis; 29,375 placed: logic 10,930, buffers 7,979, registers 6,724, clock tree 1,420, tie 826, bypass 872, spares 216, delay 204, gates 181, diodes 23 | 24,488 after synthesis |
| spare kits | 1% of the cells | 18 kits, 216 cells, 1.0% of the floorplan's count (0.74% of the placed cells) | 43 kits, 2.1% |
| static drop and EM at 1.25 x workload (estimates) | 2% per rail, half the LEF DC limit | typical 0.148% VDD, 0.178% VSS, EM 0.247 of the limit; fast 0.147%, 0.179%, EM 0.274 | typical 0.216%, 0.236%, EM 0.328 |
| signal layers, DRC, LVS, antennas | Metal1 to Metal5, clean | routing 6 of 6, 0 router markers; drc 3 of 3 (0 violations); lvs 26 of 26; antenna 1 of 1 | same |
| floorplan and scan targets | as planned | met: fences hold registers, 2 gates, muxes; 8 chains (longest 1,111) shift clean; 470 of 470 fold inputs on their macro pins' nets | met |
| stuck-at test coverage | 99.0% of collapsed faults less undetectable; aborted 0.1% | 98.200% (98.539% of all faults), not met; 1 aborted; fault coverage 95.279% (`runs/atpg-3.rst`) | 98.416% |
| pattern checks | every bit, forced faults, proofs | every expected bit matches, the flipped bit fails, 200 of 200 forced faults, 20 known answers and 645 redundancy proofs | same checks passed |

## Open items

* Stuck-at coverage is 98.200% against 99.0% (`tb/pending`). The SRAMs' tied pins stay in their
  shadow as in release 1.4; the fault base lost the hold logic (0.12 points), and the `test_mode`
  tree and the BIST write-data tree, now built by repair, add lost classes (`runs/atpg-3.rst`).
* Transition-delay patterns are not made. Pad.fR marks where bond pads meet their I/O cells (see
  `doc/release_notes.rst`).

## Known weaknesses

* Three of 30 mutants survive: two as in release 1.4, and `scan_en` stuck at 0 on one clock
  gate's test enable, which no function run can see. Of the 20 control mutants, bit 4 of the
  upstream CRC error counter stuck at 0 survives, since no bench run reaches 16 errors. The bench
  is locked for this revision.
* The revision's RTL is proved equal to release 1.4's only where `runs/equiv-2.rst` says; the
  capture registers differ by design.
* The fold observes one macro pin of each input net, so the buffer trees of shared BIST data nets
  stay unobserved.
* The capture banks load on the edge after a read, which rests on the SRAM model holding its read
  data between reads.
* Drop, EM and power are estimates on abstract SRAM views at the typical and fast corners.

## Using the repository

The project needs the machine's `signoff` command, which is the sign-off; only SIGNOFF PASS
signs the chip off. The synthesis, layout, simulation and equivalence tools, their versions and
which step each runs are in `tools/README.rst`. `build/` holds every result and is not committed.

The test command is `make ci`, which CI runs through `.ci/run`. It runs the reference model's,
the pattern generator's and the target checks' own tests; with the sign-off command, the lock,
the design description, every bench run, coverage and mutants; the four-state reset check; then
it takes release 2.0 through synthesis, floorplan, scan with the bypass, and placement, proves
the placed netlist equal to the RTL, and runs the early sign-off, the floorplan and scan target
check and a shift through every chain.

| command | what it does |
|---|---|
| `make ci` | the checks above (about 10 minutes on a clean clone with an empty HOME) |
| `make place` | RTL to the placed database in `build/flow/detail_place` |
| `make gds` | clock tree, routing, final repair, eco stage with the fold inputs moved, and GDS with bond pads, seal ring and fill |
| `make atpg` | the stuck-at patterns of the routed netlist as STIL, with the fault list and lost faults (`ATPG_THREADS`, default 8) |
| `make signoff` | from a clean checkout: the layout, the whole sign-off, every own check and the views; `SIGNOFF_FLAGS=--record` records the figures |
| `make release-1.4` | release 1.4 built again from commit `1c9af4a` in `build/release-1.4`, its three final DEFs and run atpg-2's STIL compared with their recorded sha256 (19 minutes at 8 threads, `runs/rebuild-1.4.rst`) |
| `make power-estimate` | run power-1's bank duties and estimate (reads release 1.4's sign-off run) |
| `make equiv-1.4` | release 2.0's RTL against release 1.4's, unit by unit, clock gates as enables (`runs/equiv-2.rst`) |
| `make core-power` | core power of the last sign-off run against 85% of release 1.4's |
| `make clock-report` | gated and free registers by clock, gates and tree buffers |
| `make gating-paths` | setup and hold of every clock gate's enable in each mode at the slow and fast corners |
| `make bist-dout` | 20 SRAM read-data nets (seed 1) each held at 0 and at 1 in the bench's `bist` run on the routed netlist, where the BIST must fail |
| `make read-paths` | each SRAM port's worst read path and bypass mux delay at the slow corner |
| `make report_route` | routed timing by mode and corner, trunks, counts and the layout picture |
| `make views` | hand-off views into `build/views`, each read back |
| `make mutant-proofs` | the two surviving mutants of release 1.4 against their original units (`runs/mutant-proofs.rst`) |
| `make depth-check` | the workload at `DESC_DEPTH` 8 and at the chosen depth |
| `make em power-maps`, `make power-fast em-fast power-maps-fast`, `make pad-currents` | electromigration, the drop and current maps and the pad currents at the typical and fast corners |
| `make run_pictures RUN=name` | layout, density and congestion pictures of a run |
| `make pattern-sim pattern-sim-flip pattern-sim-parallel pattern-faults pattern-faults-unforced redundancy-proofs pattern-sdf` | the pattern checks of `runs/atpg-3.rst` |

Besides the sign-off command, `make signoff` runs every own check named above and fails when one
fails or when the command's verdict is neither PASS nor OPEN.

## Documents

In `doc/`: `specification.rst` (the design, its clock gates, formats, registers, resets and the
control schedule), `interface.rst`, `design_review.rst`, `models.rst`, `floorplan.rst`,
`layout.rst`, `power.rst`, `integration.rst` (integration notes and the hand-off views),
`pad_order.rst` (generated by `flow/pad_order.py`) and `release_notes.rst`. `runs/index.rst` has
the table of runs and a record of each, and `tools/README.rst` the tools.
