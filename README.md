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

![routed chip, release 1.4 (run eco-2)](doc/porthole.png)

## Current release

**Release 1.4 is signed off.** It is release 1.2's routed layout (run eco-1) with a bypass of the
SRAMs' read data for scan test, added as an all-layer ECO (run eco-2, `runs/eco-2.rst`): in test
mode a mux in front of each of the 320 read-data registers takes an XOR fold of the SRAM port's
input nets, so the patterns observe the logic that feeds the SRAMs and load known values into
the read-data registers. Function and the memory test are unchanged, the RTL stays frozen at
`13a3554` with `eco/rmii_tx_reset.patch`, and pins, pad order and outline are release 1.2's. New
stuck-at patterns (run atpg-2, `runs/atpg-2.rst`) reach 98.416% test coverage, below the 99.0%
target. A clean-checkout `make signoff SIGNOFF_FLAGS=--record` at commit `1c9af4a` ended in
SIGNOFF PASS with 30 checks passed and every own check passed (28 of 28), and the release run after it,
`signoff run signoff/porthole_dft.toml --release`, in SIGNOFF PASS with 31 checks passed and none open
(`runs/release-1.4.rst`). The figures below come from those runs. Releases 1.0 to 1.3 are in
`doc/release_notes.rst`.

## Targets and results

Figures come from release 1.4's whole sign-off run (recorded in `runs/signoff.csv` under
`porthole_dft`), its own checks and its release run, unless another source is named. Every
target is met except stuck-at test coverage.

| target (requirements) | limit | result | source |
|---|---|---|---|
| core clock | 115 MHz (8.696 ns) | met in func, shift and bist at slow, typical and fast (sign-off slack 63 of 63): setup +0.710 ns (func, slow), hold +0.052 ns (fast) | release sign-off |
| link, ref, pixel clocks | 100, 50, 96 MHz | met (sign-off slack 63 of 63 over every clock) | release sign-off |
| port budgets, board model, uncertainty, 5% derate | as locked | sign-off sdc 31 of 31, electrical 28 of 28, clocks 27 of 27, constrained 26 of 26, exceptions 3 of 3 | release sign-off |
| clock-domain crossings | a listed scheme each | 18 of 18 | release sign-off |
| uncut 256-byte video packet | at most 106 link cycles | 106 | bench `workload` |
| control packet to link FIFO | at most 12 core cycles | 8 (worst seen; RTL assertion on every packet) | bench `workload` |
| link reset during RMII transmit | a frame that had not begun on the wire is sent after the release | `reset_rmii_window` passes at all 35 points on the RTL and the routed netlist | release sign-off bench and gatesim, `runs/rmii-reset-window.rst` |
| throughput at `DESC_DEPTH` 8 | unchanged | same traffic and figures as at 24 | `make depth-check` in `make signoff` |
| size | about 31,000 cells after scan (estimate) | 24,488 cells after synthesis of the patched RTL (6,712 registers); the bypass adds 642 | release sign-off, `runs/eco-2.rst` |
| die outline, core | at most 7,398,400 um2 and 2,485,556 um2 (goals) | 2,720 x 2,720 um; core 1,951.20 x 1,273.86 um | release sign-off goals 4 of 4 |
| utilization | 52%, core fixed at RTL freeze | 51.84% at the floorplan; 675,661 um2 of cells routed | `make check-targets-final`, release sign-off |
| static IR drop at 1.25 x workload | 2% per rail | typical corner: 0.216% VDD, 0.236% VSS at 1.25 x (sign-off ir 0.189% at the workload); fast corner: 0.217% VDD, 0.237% VSS (estimates) | release sign-off, `make power-maps power-maps-fast` |
| supply EM at 1.25 x workload | half the LEF DC limit (125 C, 15 years) | worst 0.328 of it on typical-corner currents, 0.366 on fast-corner currents (estimates) | `make em em-fast` in `make signoff` |
| power at the workload | | typical corner 60.335 mW, fast corner 73.4 mW (estimates) | release sign-off, `signoff/porthole_dft_fast.toml` |
| clock trunks | 2x width and spacing, Metal4 and Metal5 | core_clk 406 um, link_clk 424 um on the rule | `make trunks` in `make signoff` |
| signal layers | Metal1 to Metal5 | sign-off routing 6 of 6, 0 router markers, no signal wire on TopMetal1 or TopMetal2 | release sign-off |
| LVS | clean | 26 of 26 | release sign-off |
| DRC | clean, no waiver | main, density and extra decks clean (3 of 3); see Pad.fR under open items | whole sign-off |
| bench, coverage, mutants | pass, 90%, 85% and 70% | 12 runs pass; lines 97.6%, branches 95.7%; mutants 28 of 30 (93%) and 20 of 20 | release sign-off |
| BIST on the final netlist | passes, fail shown on `gpio[2]` | gatesim 24 of 24: `bist` passes on `gpio[3]`, `bist_fault` fails on `gpio[2]`; 20 read-data nets each held at 0 and at 1 fail it, 40 of 40 | release sign-off, `make bist-dout` |
| equivalence | proved | final netlist equal to the resynthesized patched RTL (equiv 6 of 6) and to the patched RTL (rtl 6 of 6), `test_mode` held low | release sign-off |
| stuck-at test coverage | at least 99.0% of the collapsed faults less the undetectable (release 1.4); aborted at most 0.1% | 98.416% (98.801% of all faults), not met; 0 aborted; fault coverage 94.978%; 973 patterns, 1,081,143 cycles, 43.2 ms at 25 MHz | run atpg-2 in `make signoff`, `runs/atpg-2.rst` |
| pattern checks | every expected bit on the routed netlist; forced faults; redundancy proofs; SDF sample | 6,554,894 bits, none wrong; a flipped bit fails alone; 200 of 200 forced faults fail where the generator says; 569 of 569 proofs; the SDF sample passes at slow and fast | own checks of `make signoff`, `runs/atpg-2.rst` |
| full scan, 8 chains | shift through every chain | 8 chains of 167 to 1,109 flops shift clean on the final database | `make scan-shift-final` in `make signoff` |
| floorplan and scan targets | as planned | met on the final database; the capture fences hold their registers, the bypass muxes and release 1.1's repair buffers, nothing else | `make check-targets-final` in `make signoff` |

The bypass ECO's own targets, which the limits don't hold (before is release 1.2, after is
release 1.4):

| ECO target | result | source |
|---|---|---|
| `frozen` against release 1.2's final DEF: ports, pins, pin order, outline, placement, clock tree, TopMetal1 and TopMetal2 with their vias | 10 of 10; cells added 642, removed 0, resized 0, moved 0; nets rerouted 1,645 as the check counts them | release sign-off |
| cells added by kind | 320 `sg13g2_mux2_1`, 234 `sg13g2_xor2_1`, 32 tap buffers, a `test_mode` tree of 56 buffers | `runs/eco-2.rst` |
| worst setup and hold of every mode and corner | setup unchanged within 2 ps in every scene (func and bist slow +0.709, shift slow +2.616 before, +2.614 after); hold at fast +0.052 before, +0.070 (func, bist) and +0.053 (shift) after; the sign-off's worst +0.710 ns setup and +0.052 ns hold before and after | stage timing, `runs/eco-2.rst` |
| each SRAM port's worst read path, slow corner, func and bist | every port keeps at least +1.148 ns on the sign-off's parasitics (Ethernet memory, port A; +1.315 ns before (Ethernet memory, port B)); the mux takes 0.159 to 0.177 ns | `make read-paths`, `runs/eco-2.rst` |
| power at the workload, typical corner | 60.304 mW before, 60.335 mW after; the bypass cells take 13.4 uW (fold gates 7.6, muxes 5.8), the rest is the tapped nets' added load; fast corner 73.36 and 73.4 mW (estimates) | release sign-off, `runs/eco-2.rst` |

## Open items

`signoff/pending` holds release 1.1's erratum, `reset_rmii_window` in `bench` and `gatesim` of
`signoff/porthole.toml`, which release 1.2 fixes, and one own target:

* Stuck-at test coverage is 98.416% against release 1.4's 99.0%. The fold leaves the SRAMs' tied
  pins out, so their 812 tie cells stay unobserved, and the muxes' selects add 734 classes that
  no scan pattern can test while the SRAMs are black boxes (`runs/atpg-2.rst`, design review
  rows T18 and R10). Observing the tied pins, a test point on the test-mode clock and reset
  selects and driving the bidirectional pins in capture would give about 99.02% (model
  estimates); each needs a later release.
* Transition-delay (at-speed) patterns are not made in this repository.
* The kit's recommended rule Pad.fR marks 1,044 places where a bond pad meets its I/O cell. The
  sign-off counts no marker inside the I/O cells and bond pads. A metal neck to a bond pad moved
  7 um out would clear them, but the router's checker takes the neck and the pad's pin for one
  Metal2 wire over the 30 um maximum width.

## Known weaknesses

No check fails on these. `doc/release_notes.rst` gives the older ones in full.

* The bench checks link output timing within 4.0 ns of `link_txclk`, stricter than the SDC.
* A link reset within about 6 ns of the PHY's first sample of TX_EN (slow corner) can leave a
  preamble without SFD on the wire. The frame is then sent whole after the release, so no frame
  is lost (`eco/README.rst`).
* Two of the 30 mutants survive, and `make mutant-proofs` proves both equivalent at the chip's
  ports (`runs/mutant-proofs.rst`).
* The spare kits take 1.4% of the cell area and 2.1% of the cells, above the 1% planned.
* The structure check takes any pin net that reaches a bond pad as possibly read, so the unread
  `cam_hsync` is not reported.
* The 640 DOUT-net classes count as covered by the memory BIST only for the 20 nets that `make
  bist-dout` holds stuck (all 320 once on release 1.2's netlist), and only while the BIST runs.
  Chain-test detections rest on power-up at all 0 and all 1, the STIL has been read only by
  `atpg/stil.py`, and the redundancy proofs take one frame.
* Drop and electromigration are estimates on abstract SRAM views, at the typical and fast
  corners only, without the pads' own supply current.

## Using the repository

The project needs the machine's `signoff` command, which is the sign-off; only SIGNOFF PASS
signs the chip off. The synthesis, layout, simulation and equivalence tools, their versions and
which step each runs are in `tools/README.rst`. `build/` holds every result and is not committed.

The test command is `make ci`, which CI runs through `.ci/run`. It runs the pattern generator's
tests and the target checks' own tests, and with the sign-off command it checks the lock, the design description, every bench
run, coverage and the mutants of the patched RTL, and release 1.1's RTL on its bench, where only
its erratum may stay open. It runs the reference model's tests and the four-state reset check,
takes release 1.1's chip through synthesis, floorplan, scan and placement, proves the placed
netlist equal to the RTL, and runs the early sign-off, the floorplan and scan target check and a
shift through every chain on the placed design.

The RTL stays frozen at `13a3554`, and later changes are patches in `eco/` (`eco/README.rst`)
applied to a copy, so `make gds` still builds release 1.1 byte for byte, `make
functional_eco` builds release 1.2's layout on it and `make dft_eco` release 1.4's on that.

| command | what it does |
|---|---|
| `make ci` | the checks above (about 7 minutes on a clean clone with an empty HOME) |
| `make place` | RTL to the placed database in `build/flow/detail_place` |
| `make gds` | release 1.1: clock tree, routing, final repair, ECO stage and GDS with bond pads, seal ring and fill |
| `make functional_eco` | release 1.2: the patches of `eco/` applied to release 1.1's routed database, with the spare kits, into `build/eco` (`runs/eco-1.rst`) |
| `make dft_eco` | release 1.4: the memory bypass on release 1.2's routed database, its GDS and pictures, into `build/dft` (`runs/eco-2.rst`) |
| `make atpg` | the stuck-at patterns of release 1.4's routed netlist as STIL, with the fault list and lost faults, into `build/atpg/run` (`ATPG_THREADS`, default 8) |
| `make signoff` | from a clean checkout: the three layouts, the whole sign-off of release 1.4, every own check and the views (87 minutes in release 1.4's run at `FLOW_THREADS=8`); `SIGNOFF_FLAGS=--record` records the figures |
| `make signoff-1.2` | release 1.2's whole sign-off on its own configuration, and its read paths before the bypass |
| `make patterns-1.3` | release 1.3's patterns again on release 1.2's netlist, with their hash against run atpg-1's and every pattern check; its SDF sample needs `make signoff-1.2` first |
| `make release-1.4` | release 1.4 built again from commit `1c9af4a` in `build/release-1.4`, its three final DEFs and run atpg-2's STIL compared with their recorded sha256 (19 minutes at 8 threads, `runs/rebuild-1.4.rst`) |
| `make bist-dout` | 20 SRAM read-data nets (seed 1) each held at 0 and at 1 in the bench's `bist` run on the routed netlist, where the BIST must fail |
| `make read-paths` | each SRAM port's worst read path and bypass mux delay at the slow corner, on the sign-off's parasitics |
| `make report_route` | release 1.1's routed timing by mode and corner, trunks, counts and the layout picture |
| `make views` | release 1.1's hand-off views into `build/views`, each read back; `make -f tools/views.mk FLOW=build/dft VIEWS_DB=build/dft/layout/porthole views` gives release 1.4's |
| `make function-1.1` | release 1.1's RTL on its bench, where its erratum must be the only open row |
| `make mutant-proofs` | the two surviving mutants against their original units (`runs/mutant-proofs.rst`) |
| `make depth-check` | the workload at `DESC_DEPTH` 8 and at the chosen depth, on the patched RTL |
| `make em power-maps` | electromigration check and the drop and current maps from the last sign-off run |
| `make power-fast em-fast power-maps-fast` | the same at the fast corner (`signoff/porthole_dft_fast.toml`) |
| `make pad-currents` | the current of each core supply pad at the typical and fast corners |
| `make pad-order` | `doc/pad_order.rst` from the final layout |
| `make run_pictures RUN=name` | layout, density and congestion pictures of a run into `runs/` |
| `make liberty-revisions` | the standard cells whose views differ between the flow platform's and the kit's revision (`runs/liberty_revisions.rst`) |
| `make model` | the Murphi models of the link protocol (outside CI; needs the `rumur` package) |
| `make test-atpg` | the pattern generator's own tests on small netlists with known answers |
| `make pattern-sim pattern-sim-flip pattern-sim-parallel` | every pattern through the chains of the routed netlist, a copy with one expected bit flipped that must fail, and ten serial loads against parallel ones |
| `make pattern-faults pattern-faults-unforced` | 200 detected faults (seed 1) forced into the simulation, where the patterns must fail as the generator says, and unforced, where they must not |
| `make redundancy-proofs` | every fault called redundant proved equal to the good netlist in a capture and a reset frame |
| `make pattern-sdf` | a sample of the patterns at 25 MHz on the SDF of the last sign-off run, at the slow and fast corners |

Besides the sign-off command, `make signoff` compares release 1.1's and release 1.2's final
DEFs with the ones they were signed off on, and runs the placed and routed reports, the target
and scan checks on the final database with the checks' own tests, the trunk, reset and depth
checks, the pattern generator and every pattern check, the forced read-data check, the read
paths, electromigration, the maps and the pad currents at both corners, release 1.1's
configuration on bench and gatesim, and release 1.4's views. It fails when any of them fails,
when the command's verdict on release 1.4 is neither PASS nor OPEN, or when release 1.1's bench
shows anything open but its erratum.

## Hand-off views

`make signoff` writes these into `build/views/` from release 1.4's database and reads each back
(`build/views/readback.txt`; results in `doc/integration.rst`). Against release 1.2 the netlists,
timing models, SPEF and GDS change, and the LEF (byte for byte) and the pad order do not.

| view | file | corner and mode |
|---|---|---|
| GDS with bond pads, seal ring and fill | `porthole.gds` | |
| chip LEF: outline, bond pad pins, obstructions | `porthole.lef` | |
| timing models | `porthole_func_slow_1p08V_125C.lib`, `porthole_func_typ_1p20V_25C.lib`, `porthole_func_fast_1p32V_m40C.lib` | `func` mode, each corner in a session of its own |
| netlist without and with physical-only cells | `porthole.v`, `porthole_physical.v` | |
| SPEF | `porthole_slow_1p08V_125C.spef`, `porthole_typ_1p20V_25C.spef`, `porthole_fast_1p32V_m40C.spef` | the kit's one rule set; wire capacitance x 1.12 (max RC), x 1 and x 0.88 (min RC) |
| SDC as the timer writes it | `porthole_func.sdc`, `porthole_shift.sdc`, `porthole_bist.sdc`, with the sources in `constraints/` | each mode |

## Documents

In `doc/`: `specification.rst` (the design, formats, registers, resets and the control
schedule), `interface.rst` (pins, pin timing, and what happens where requests meet),
`design_review.rst` (review findings and the tests that cover them), `models.rst` (the protocol
models), `floorplan.rst`, `layout.rst`, `power.rst` (with the drop and current maps),
`integration.rst` (integration notes), `pad_order.rst` (the pads in bonding order, generated
by `flow/pad_order.py`) and `release_notes.rst` (every release, what it changed, its targets,
figures, open items and weaknesses). `runs/index.rst` has the table of runs and a record of
each, `eco/README.rst` the ECO patches and `tools/README.rst` the tools.
