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

![routed chip, release 1.2 (run eco-1)](doc/porthole.png)

## Current release

**Release 1.3 is signed off.** It is release 1.2's layout, netlist, views and sign-off
configuration (run eco-1, a functional ECO on release 1.1's routed layout) with production
stuck-at test patterns for the routed netlist (run atpg-1, `runs/atpg-1.rst`). A clean-checkout
`make signoff SIGNOFF_FLAGS=--record` at commit `bb3a27c` ended in SIGNOFF PASS with 30 checks
passed and every own check passed (24 of 24), and the release run after it, `signoff run
signoff/porthole_eco.toml --release`, ended in SIGNOFF PASS with 31 checks passed and none open
(`runs/release-1.3.rst`). The figures below come from those runs at `bb3a27c`. The RTL is the
one frozen at commit `13a3554` with `eco/rmii_tx_reset.patch` applied. Every earlier release,
what it changed and its figures are in `doc/release_notes.rst`.

## Targets and results

Figures come from the current release's whole sign-off run (recorded in `runs/signoff.csv`
under `porthole_eco`), its own checks and its release run, unless another source is named.
Every target is met except stuck-at test coverage.

| target (requirements) | limit | result | source |
|---|---|---|---|
| core clock | 115 MHz (8.696 ns) | met in func, shift and bist at slow, typical and fast (sign-off slack 63 of 63): setup +0.710 ns (func, slow), hold +0.052 ns (fast) | release sign-off |
| link, ref, pixel clocks | 100, 50, 96 MHz | met (sign-off slack 63 of 63 over every clock); release 1.1's flow report gave +2.163, +4.229, +3.163 ns setup at the slow corner, and the ECO moved no clock's worst slack by over 1 ps | release sign-off, `runs/eco-1.rst` |
| port budgets, board model, uncertainty, 5% derate | as locked | sign-off sdc 31 of 31, electrical 28 of 28, clocks 27 of 27, constrained 26 of 26, exceptions 3 of 3 | release sign-off |
| clock-domain crossings | a listed scheme each | 18 of 18, the ECO's new synchronizer among them | release sign-off |
| uncut 256-byte video packet | at most 106 link cycles | 106 | bench `workload` |
| control packet to link FIFO | at most 12 core cycles | 8 (worst seen; RTL assertion on every packet) | bench `workload` |
| link reset during RMII transmit | a frame that had not begun on the wire is sent after the release | `reset_rmii_window` passes at all 35 points from -20.47 to +40.62 ns around the rise of TX_EN, on the RTL and the routed netlist; release 1.1 fails 8 of them | release sign-off bench and gatesim, `runs/rmii-reset-window.rst` |
| throughput at `DESC_DEPTH` 8 | unchanged | same traffic and figures as at 24 | `make depth-check` in `make signoff` |
| size | about 31,000 cells after scan (estimate) | 24,488 cells after synthesis of the patched RTL (6,712 registers), 23,336 as the sign-off counts them without buffers and ties; the specification's size is corrected | release sign-off |
| die outline, core | at most 7,398,400 um2 and 2,485,556 um2 (goals) | 2,720 x 2,720 um, 7,398,400 um2; core 1,951.20 x 1,273.86 um, 2,485,556 um2 | release sign-off goals 4 of 4 |
| utilization | 52%, core fixed at RTL freeze | 51.84% at the floorplan in the frozen core; 665,564 um2 of cells routed (release 1.1: 658,371) | `make check-targets-final`, release sign-off |
| static IR drop at 1.25 x workload | 2% per rail (1.6% locked at the workload) | typical corner: 0.216% VDD, 0.236% VSS at 1.25 x (sign-off ir 0.189% at the workload); fast corner: 0.217% VDD, 0.237% VSS (estimates) | release sign-off, `make power-maps power-maps-fast` |
| supply EM at 1.25 x workload | half the LEF DC limit (125 C, 15 years) | worst 0.328 of it on typical-corner currents, 0.366 on fast-corner currents (estimates) | `make em em-fast` in `make signoff` |
| power at the workload | | typical corner 60.30 mW, 33.87 mW of it in the pads; fast corner 73.36 mW, 41.10 mW in the pads (estimates) | release sign-off, `signoff/porthole_eco_fast.toml` |
| clock trunks | 2x width and spacing, Metal4 and Metal5 | core_clk 406 um, link_clk 424 um on the rule | `make trunks` in `make signoff` |
| signal layers | Metal1 to Metal5 | sign-off routing 6 of 6, 0 router markers, no signal wire on TopMetal1 or TopMetal2 | release sign-off |
| LVS | clean | 26 of 26 | release sign-off |
| DRC | clean, no waiver | main, density and extra decks clean (3 of 3); see the note on Pad.fR below | whole sign-off |
| bench, coverage, mutants | pass, 90%, 85% and 70% | 12 runs pass; lines 97.6%, branches 95.7%; mutants 28 of 30 (93%) and 20 of 20 | release sign-off |
| BIST on the final netlist | passes, fail shown on `gpio[2]` | every bench run passes on the routed netlist (gatesim 24 of 24): `bist` shows pass on `gpio[3]`, `bist_fault` fail on `gpio[2]` | release sign-off |
| equivalence | proved | final netlist equal to the resynthesized patched RTL (equiv 6 of 6, 6,712 registers) and to the patched RTL (rtl 6 of 6); CI proves release 1.1's placed netlist equal to its RTL | release sign-off, `make equiv` in CI |
| stuck-at test coverage | at least 98% of the collapsed faults less the undetectable; aborted at most 0.1% | 97.721% (97.539% of all faults), not met: 2,792 classes lie in the SRAMs' shadow (T18); 0 aborted; fault coverage 94.247%; 991 patterns, 1,101,123 cycles, 44.0 ms at 25 MHz | run atpg-1 in `make signoff`, `runs/atpg-1.rst` |
| pattern checks | every expected bit on the routed netlist; forced faults; redundancy proofs; SDF sample | 6,362,546 bits, none wrong; a flipped bit fails alone; 200 of 200 forced faults fail where the generator says; 549 of 549 proofs; the SDF sample passes at slow and fast | own checks of `make signoff`, `runs/atpg-1.rst` |
| full scan, 8 chains | shift through every chain | 8 chains of 167 to 1,109 flops shift clean on the final database, the ECO's two flops in chains 0 and 5 | `make scan-shift-final` in `make signoff` |
| floorplan and scan targets | as planned | pad sides, macro rows and orientation, keep-out, layers, chains, outline met on the final database; 516 spare cells each tied and open | `make check-targets-final` in `make signoff` |

## Open items

Every check of the sign-off passes on the current release. `signoff/pending` holds only release
1.1's erratum, `reset_rmii_window` in `bench` and `gatesim` of `signoff/porthole.toml`, which
release 1.2 fixes. Open outside the sign-off:

* Stuck-at test coverage is 97.721%, below the 98% target, because the SRAMs are black boxes to
  the patterns (`runs/atpg-1.rst`, design review rows T18 to T21). An observation of the SRAM
  inputs and a bypass of their read data in test mode would bring it to about 99.60% (an
  estimate of the generator's model), and that change needs a new layout.
* Transition-delay (at-speed) patterns are not made in this repository.
* The kit's recommended rule Pad.fR marks 1,044 places where a bond pad meets its I/O cell. The
  sign-off counts no marker inside the I/O cells and bond pads. A metal neck to a bond pad moved
  7 um out would clear them, but the router's checker takes the neck and the pad's pin for one
  Metal2 wire over the 30 um maximum width.

## Known weaknesses

No check fails on these. `doc/release_notes.rst` gives each in full.

* The bench checks link output timing within 4.0 ns of `link_txclk`, stricter than the SDC.
* A link reset within about 6 ns of the PHY's first sample of TX_EN (slow corner) can leave a
  preamble without SFD on the wire. The frame is then sent whole after the release, so no frame
  is lost (`eco/README.rst`).
* Two of the 30 mutants survive, and `make mutant-proofs` proves both equivalent at the chip's
  ports (`runs/mutant-proofs.rst`).
* The spare kits take 1.4% of the cell area and 2.1% of the cells, above the 1% planned.
* The structure check takes any pin net that reaches a bond pad as possibly read, so the unread
  `cam_hsync` is not reported.
* The patterns leave the SRAMs' shadow logic, the trees that held pins keep constant, the input
  side of the bidirectional pins and 441 scan-enable faults uncovered. Chain-test detections
  rest on power-up at all 0 and all 1, the STIL has been read only by `atpg/stil.py`, and the
  redundancy proofs take one frame.
* Drop and electromigration are estimates on abstract SRAM views, at the typical and fast
  corners only, without the pads' own supply current.

## Using the repository

The project needs the machine's `signoff` command, which is the sign-off; only SIGNOFF PASS
signs the chip off. The synthesis, layout, simulation and equivalence tools, their versions and
which step each runs are in `tools/README.rst`. `build/` holds every result and is not committed.

The test command is `make ci`, which CI runs through `.ci/run`. It runs the pattern generator's
tests, and with the sign-off command it checks the lock, the design description, every bench
run, coverage and the mutants of the patched RTL, and release 1.1's RTL on its bench, where only
its erratum may stay open. It runs the reference model's tests and the four-state reset check,
takes release 1.1's chip through synthesis, floorplan, scan and placement, proves the placed
netlist equal to the RTL, and runs the early sign-off, the floorplan and scan target check and a
shift through every chain on the placed design.

The RTL stays frozen at `13a3554`, and later changes are patches in `eco/` (`eco/README.rst`)
applied to a copy, so `make gds` still builds release 1.1 byte for byte and `make
functional_eco` builds release 1.2's layout on it.

| command | what it does |
|---|---|
| `make ci` | the checks above (about 7 minutes on a clean clone with an empty HOME) |
| `make place` | RTL to the placed database in `build/flow/detail_place` |
| `make gds` | release 1.1: clock tree, routing, final repair, ECO stage and GDS with bond pads, seal ring and fill |
| `make functional_eco` | release 1.2: the patches of `eco/` applied to release 1.1's routed database, with the spare kits, into `build/eco` (`runs/eco-1.rst`) |
| `make atpg` | release 1.3: the stuck-at patterns of the routed netlist as STIL, with the fault list and lost faults, into `build/atpg/run` (`ATPG_THREADS`, default 8) |
| `make signoff` | from a clean checkout: both layouts, the whole sign-off, every own check and the views (107 minutes at `FLOW_THREADS=8` in release 1.3's run); `SIGNOFF_FLAGS=--record` records the figures |
| `make report_route` | release 1.1's routed timing by mode and corner, trunks, counts and the layout picture |
| `make views` | release 1.1's hand-off views into `build/views`, each read back; `make -f tools/views.mk FLOW=build/eco VIEWS_DB=build/eco/layout/porthole views` gives release 1.2's |
| `make function-1.1` | release 1.1's RTL on its bench, where its erratum must be the only open row |
| `make mutant-proofs` | the two surviving mutants against their original units (`runs/mutant-proofs.rst`) |
| `make depth-check` | the workload at `DESC_DEPTH` 8 and at the chosen depth, on the patched RTL |
| `make em power-maps` | electromigration check and the drop and current maps from the last sign-off run |
| `make power-fast em-fast power-maps-fast` | the same at the fast corner (`signoff/porthole_eco_fast.toml`) |
| `make pad-currents` | the current of each core supply pad at the typical and fast corners |
| `make pad-order` | `doc/pad_order.rst` from release 1.2's layout |
| `make run_pictures RUN=name` | layout, density and congestion pictures of a run into `runs/` |
| `make liberty-revisions` | the standard cells whose views differ between the flow platform's and the kit's revision (`runs/liberty_revisions.rst`) |
| `make model` | the Murphi models of the link protocol (outside CI; needs the `rumur` package) |
| `make test-atpg` | the pattern generator's own tests on small netlists with known answers |
| `make pattern-sim pattern-sim-flip pattern-sim-parallel` | every pattern through the chains of the routed netlist, a copy with one expected bit flipped that must fail, and ten serial loads against parallel ones |
| `make pattern-faults pattern-faults-unforced` | 200 detected faults (seed 1) forced into the simulation, where the patterns must fail as the generator says, and unforced, where they must not |
| `make redundancy-proofs` | every fault called redundant proved equal to the good netlist in a capture and a reset frame |
| `make pattern-sdf` | a sample of the patterns at 25 MHz on the SDF of the last sign-off run, at the slow and fast corners |

Besides the sign-off command, `make signoff` compares release 1.1's final DEF with the one it
was signed off on, and runs the placed and routed reports, the target and scan checks on the
final database, the trunk, reset and depth checks, the pattern generator and every pattern
check, electromigration and the maps at both corners, release 1.1's configuration on bench and
gatesim, and the views. It fails when any of them fails, when the command's verdict on release
1.2 is neither PASS nor OPEN, or when release 1.1's bench shows anything open but its erratum.

## Hand-off views

`make signoff` writes these into `build/views/` from release 1.2's database and reads each back
(`build/views/readback.txt`; results in `doc/integration.rst`). Against release 1.1 the netlists,
timing models, SPEF and GDS change, and the LEF, pins and pad order do not.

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
