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

**Release 1.2** is release 1.1's routed layout (run route-5) with one functional ECO, run
eco-1: the fix of erratum T17, in which a link reset just after RMII transmit raised TX_EN
could lose an Ethernet frame, and 43 spare-cell kits for later fixes in metal alone. The fix is
a patch to the frozen RTL (`eco/rmii_tx_reset.patch`), and `make functional_eco` applies it to
release 1.1's routed database without moving a cell. Its figures come from a clean-checkout
`make signoff` at commit `f771d90` and the release run after it (`runs/release-1.2.rst`).

**Release 1.3** is release 1.2's layout, netlist, views and sign-off configuration, unchanged,
with production stuck-at test patterns for its routed netlist (run atpg-1, `runs/atpg-1.rst`):
991 patterns written as STIL by the project's own pattern generator (`atpg/`, `make atpg`),
which reach 97.72% test coverage of the collapsed faults, below the 98% target because the SRAMs
are black boxes to the patterns, and 94.25% fault coverage, with no fault aborted. Its figures
come from a clean-checkout `make signoff SIGNOFF_FLAGS=--record` at commit `bb3a27c` and the
release run after it (`runs/release-1.3.rst`).

![routed chip, release 1.2 (run eco-1)](doc/porthole.png)

**The chip is signed off at release 1.3**, on release 1.2's configuration. The release run,
`signoff run signoff/porthole_eco.toml --release` on the layout of the clean-checkout `make
signoff` at `bb3a27c`, ended in SIGNOFF PASS with 31 checks passed and none open, `lock`,
`frozen` and `record` among them, and the whole run before it in SIGNOFF PASS with 30 passed and
every own check of `make signoff` passed (24 of 24), the pattern generator and the pattern
checks among them. Both runs and their check lines are in `runs/release-1.3.rst`; release
1.2's are in `runs/release-1.2.rst`.

Release 1.1 (run route-5, `runs/release-1.1.rst`) stays as it was signed off. Its configuration,
`signoff/porthole.toml`, still builds it byte for byte, and its bench now fails the new case
`reset_rmii_window`, which `signoff/pending` lists as release 1.1's erratum, fixed in release
1.2.

## Targets and results

Figures come from release 1.3's whole sign-off run (`make signoff` at commit `bb3a27c`,
recorded in `runs/signoff.csv` under `porthole_eco`, where every figure equals release 1.2's
run at `f771d90`), its own checks and its release run, on the layout of run eco-1, unless
another source is named. The RTL is the one frozen at commit
`13a3554` with `eco/rmii_tx_reset.patch` applied. `runs/index.rst` has the table of runs and a
record of each.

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

The ECO's own targets, which the limits don't hold:

| ECO target | result | source |
|---|---|---|
| `frozen`: ports, pins, pin order, outline, placement, clock tree, TopMetal1 and TopMetal2 with their vias, against release 1.1's final DEF | 11 of 11; cells added 544 (28 for the patch, 516 spares), removed 2, resized 0, moved 0; nets rerouted 295 as the check counts them | release sign-off, `runs/eco-1.rst` |
| no mode and corner loses over 20 ps of worst setup or hold slack | setup +0.710 ns (release 1.1 +0.710), hold +0.052 ns (+0.052); every scene within 1 ps | release sign-off, `runs/eco-1.rst` |
| spare kits about every 200 um, one at each SRAM's pin edge, about 1% of the cells | 43 kits on a 200 um grid, six at the SRAM pin edges; 516 cells, 6,866 um2 (1.4% of the cell area, 2.1% of the cells), 80.2 nW | `runs/eco-1.rst` |
| drop and EM at both corners within the requirements | as in the table above, beside release 1.1's in `doc/power.rst` | `make em em-fast power-maps power-maps-fast` |

## Open items

Release 1.2's configuration has no open row. `signoff/pending` holds only release 1.1's
erratum, `reset_rmii_window` in `bench` and `gatesim` of `signoff/porthole.toml`, which release
1.2 fixes. What lies outside the sign-off follows.

Release 1.3's stuck-at test coverage, 97.721%, is below the 98% target, and the cause is the
design's structure: the SRAMs are black boxes to the patterns, so the logic that only feeds
their inputs can't be observed and the logic fed only by their read data can't be controlled.
`runs/atpg-1.rst` lists every class of lost faults with its count, its cause and the change
that would recover it, and the design review table has rows T18 to T21 for them; an
observation of the SRAM inputs and a bypass of their read data in test mode would bring the
coverage to about 99.60% (an estimate of the generator's model). That change needs a new
layout and is left for a later release. Transition-delay (at-speed) patterns are not made in
this repository: they are open.

The kit's recommended rule Pad.fR (7 um of metal leaving a bond pad) marks 1,044 places where a
bond pad meets its I/O cell, because the cell's own pin strip is 3 um deep before a gap to its
I/O ring. The sign-off counts no marker inside the I/O cells and bond pads. A neck of metal
between a bond pad moved 7 um out and its cell would clear them; it was begun and left out of the
layout, because the router's checker takes a Metal2 neck and the bond pad's pin for one wire over
Metal2's 30 um maximum width.

Release 1.0 listed `electrical` `capacitance` on the six bidirectional ports (`gpio[3:0]`,
`i2c_scl`, `i2c_sda`) as a fault of the check, in a `tool:` row. That was wrong: the check was
right, and the fault was in the limits' board model, which gave those lines the 5 pF load and
the `sg13g2_buf_4` driver of every other port, a load that the line's own board driver cannot
drive. The limits now give them a `sg13g2_buf_16` and 4 pF, the board constraints follow in
every mode, and the row is gone. The pads' own pins drove 5.29 pF within their delay tables in
release 1.0 and drive 4.29 pF now (`runs/route-5.rst`).

Known weaknesses that no check fails:

* The bench checks the link output timing as changes within 4.0 ns of `link_txclk`, stricter
  than the SDC.
* A link reset whose core clock edge falls within about 6 ns of the PHY's first sample of
  TX_EN (slow corner; 2.2 ns at the fast corner) can find the sample taken but the reader's
  synchronizer not yet set. The frame then follows a preamble with no SFD, which the PHY
  discards, and is sent whole after the release; no frame is lost (`eco/README.rst`).
* Two of the sign-off's 30 mutants survive, the same two on release 1.1's RTL and on release
  1.2's, in units that the patch leaves alone. `make mutant-proofs`
  (`runs/mutant-proofs.rst`) proves both equivalent at the chip's ports, each beside a control
  mutant that it refutes. In `psl_rmii_rx` the mutated state bit makes `overflow` take the
  preamble branch in the finish state, and that branch holds it because `preamble_seen` is set
  only in the preamble state; the equivalence checker proves the mutant equal to the unit at
  every output from reset. In `psl_queue_manager` the mutant changes the control class's
  `free_words` at the unit's own ports. Its only reader, the event sampler, compares it with 4,
  and at most 96 of the 256 halfwords are ever in use; sby proves the queue manager with the
  event ingress equal to the original from reset by k-induction at depth 1, on five proved
  invariants. That the event sampler is its only reader rests on reading `porthole_core`.
* The spare kits stand 200 um apart, as planned, and so take 1.4% of the patched netlist's cell
  area and 2.1% of its cells, above the 1% planned for them; a 1% share would allow kits only
  about 330 um apart.
* The structure check reads the bond pad cells without a Liberty view and so takes any pin
  net that reaches a bond pad as possibly read; `cam_hsync`, which the packer never reads, is
  therefore no longer reported as an unread input.
* The patterns cannot cover the faults of the SRAMs' shadow logic (2,792 collapsed classes),
  the functional side of the test-mode clock and reset selects and the trees that the held
  pins keep constant (145), the input side of the six bidirectional pins, which the tester
  never drives, and 441 scan-enable faults that the chain test can't see (`runs/atpg-1.rst`,
  T18 to T21). The SRAMs themselves are tested by the memory BIST, not by the patterns.
* Of the faults that the chain test detects, 3,894 classes (2,073 away from the clock network)
  count as detected because the chain test fails both with every flop starting at 0 and with
  every one at 1 after power-up; other power-up states were not simulated.
* The STIL has been read back only by the project's own reader (`atpg/stil.py`), which the
  pattern simulation uses; no tester's reader has read it.
* The redundancy proofs take one capture frame and one reset frame; a fault redundant in a
  frame is not shown redundant over several.
* Drop and electromigration are estimates on abstract SRAM views, at the typical and fast
  corners only, and the pads' own supply current in the I/O ring is not analysed.

## Using the repository

The test command is `make ci`, which CI runs through `.ci/run`. It runs the pattern generator's
own tests, and it checks the lock, the
design description, every bench run, coverage and the mutants of release 1.2's patched RTL with
the sign-off command, and release 1.1's RTL on its bench, where only its erratum may stay open.
It runs the reference model's tests and a four-state reset check, takes release 1.1's chip
through synthesis, floorplan, scan and placement, proves the placed netlist equal to the RTL,
runs the early sign-off on the placed design and checks the floorplan and scan targets and a
shift through every chain.

| command | what it does |
|---|---|
| `make ci` | the checks above (about 7 minutes on a clean clone with an empty HOME) |
| `make place` | RTL to the placed database in `build/flow/detail_place` |
| `make gds` | release 1.1: the clock tree, routing, final repair and ECO stage, and the GDS with bond pads, seal ring and fill |
| `make functional_eco` | release 1.2: the patches of `eco/` on a copy of the RTL, its synthesis, the changed cones and the spare kits in release 1.1's routed database, and the GDS, into `build/eco` (`runs/eco-1.rst`) |
| `make report_route` | release 1.1's routed timing by mode and corner, trunks, counts and the layout picture |
| `make signoff` | from a clean checkout: both releases' layouts, the whole sign-off of release 1.2 and every own check of a target on it, the pattern generator and the pattern checks, the fast-corner supply currents included, release 1.1's configuration on bench and gatesim, and release 1.2's views (107 minutes at `FLOW_THREADS=8` for release 1.3's run, most of it DRC and the pattern checks); `SIGNOFF_FLAGS=--record` records the figures |
| `make function-1.1` | release 1.1's RTL on its bench, where its erratum must be the only open row |
| `make mutant-proofs` | the two surviving mutants against their original units, each beside a mutant that must fail (`runs/mutant-proofs.rst`) |
| `make views` | release 1.1's hand-off views into `build/views`, each read back; `make -f tools/views.mk FLOW=build/eco VIEWS_DB=build/eco/layout/porthole views` gives release 1.2's, as `make signoff` does |
| `make pad-order` | `doc/pad_order.rst` from release 1.2's layout |
| `make run_pictures RUN=name` | layout, density and congestion pictures of a run into `runs/` |
| `make em power-maps` | electromigration check and the drop and current maps from release 1.2's last sign-off run |
| `make power-fast em-fast power-maps-fast` | the sign-off's power and drop at the fast corner (`signoff/porthole_eco_fast.toml`), then electromigration and the maps on its currents |
| `make pad-currents` | the current of each core supply pad at the typical and fast corners |
| `make liberty-revisions` | the standard cells whose views differ between the flow platform's and the kit's revision (`runs/liberty_revisions.rst`) |
| `make model` | the Murphi models of the link protocol (outside CI; needs the `rumur` package) |
| `make depth-check` | the workload at `DESC_DEPTH` 8 and at the chosen depth, on release 1.2's patched RTL |
| `make atpg` | release 1.3: the stuck-at patterns of release 1.2's routed netlist, as STIL, with the fault list, its classes and the lost faults by cause, into `build/atpg/run` (`ATPG_THREADS`, default 8; `runs/atpg-1.rst`) |
| `make test-atpg` | the pattern generator's own tests on small netlists with known answers, a planted fault-simulator error among them |
| `make pattern-sim pattern-sim-flip pattern-sim-parallel` | every pattern through the chains of the routed netlist with the kit's cell models, a copy of the STIL with one expected bit flipped, which must fail, and ten serial loads against parallel ones |
| `make pattern-faults pattern-faults-unforced` | 200 detected faults drawn at random (seed 1) and forced into the simulation, where the patterns must fail as the generator says, and the same faults unforced, where they must not |
| `make redundancy-proofs` | every fault the generator calls redundant proved equal to the good netlist in a capture and a reset frame by the equivalence checker, beside two detected controls that must differ |
| `make pattern-sdf` | a sample of the patterns at 25 MHz on the SDF of the last sign-off run's parasitics, at the slow and the fast corner |

`make signoff` runs, besides the sign-off command: a comparison of release 1.1's final DEF with
the one that it was signed off on, the placed reports, the floorplan and scan target check and
the shift through every chain on release 1.2's database, the clock trunk check, the four-state
reset check and the depth check on the patched RTL, release 1.1's routed reports, the pattern
generator's tests, the generator and the pattern checks above, and after the command the
patterns on its SDF, the electromigration check and the maps, then the same at the fast corner, release 1.1's
configuration on bench and gatesim, and release 1.2's views. It fails when any of them fails,
when the command's verdict on release 1.2 is neither PASS nor OPEN, or when release 1.1's bench
shows anything open but its erratum.

The project needs the machine's `signoff` command, which is the sign-off; only SIGNOFF PASS
signs the chip off. The synthesis, layout, simulation and equivalence tools, their versions and
which step each runs are in `tools/README.rst`. `build/` holds every result and is not committed.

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

## Outline and RTL freeze

The RTL is frozen at commit `13a3554` with `DESC_DEPTH` = 24 (24,524 cells after synthesis in
route-3, 24,530 in route-4 and 24,541 in route-5, which synthesizes with the platform's cell
views). The outline is fixed with it, as constants of
`flow/floorplan.py`: a die of 2,720 x 2,720 um (7.40 mm2) and a core of 1,951.20 x 1,273.86 um
(2.49 mm2) at (384.00, 721.98) um, which the frozen netlist fills to 51.84%. The floorplan
chapter derives both. Later RTL changes need a reason from a report, a review finding or a
failing test, and are made as patches in `eco/` on a copy of the frozen RTL, so that `rtl/` and
the flow still build release 1.1 byte for byte. The one patch so far, `eco/rmii_tx_reset.patch`,
fixes erratum T17 and is release 1.2; `eco/README.rst` gives its cause, failing case and fix.

## Documents

In `doc/`: `specification.rst` (the design, formats, registers, resets and the control
schedule), `interface.rst` (pins, pin timing, and what happens where requests meet),
`design_review.rst` (review findings and the tests that cover them), `models.rst` (the protocol
models), `floorplan.rst`, `layout.rst`, `power.rst` (with the drop and current maps),
`integration.rst` (integration notes) and `pad_order.rst` (the pads in bonding order, generated
by `flow/pad_order.py`).
