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

**Release 1.1** is the layout of run route-5, built from a clean checkout by `make signoff` at
commit `5e20dee` (the same layout, byte for byte, as the first clean build at `8065f4f`). It
corrects the board model of the six bidirectional lines in the limits, synthesizes with the cell
views that the layout and the sign-off read, and adds supply currents at the fast corner. The release run is `runs/release-1.1.rst`.

![routed chip, run route-5](doc/porthole.png)

**The chip is signed off at release 1.1.** The release run, `signoff run
signoff/porthole.toml --release` on the layout of that clean-checkout `make signoff`, ended in
SIGNOFF PASS with 30 checks passed and none open, and the whole run before it in SIGNOFF PASS
with 29 passed and every own check of a target passed (12 of 12). `signoff/pending` is empty.
Both runs and their check lines are in `runs/release-1.1.rst`.

## Targets and results

Figures come from release 1.1's whole sign-off run (`make signoff` at commit `5e20dee`,
recorded in `runs/signoff.csv`), its own checks and its release run, on the layout of run
route-5, unless another source is named. The RTL is the one frozen at commit `13a3554`.
`runs/index.rst` has the table of runs and a record of each.

| target (requirements) | limit | result | source |
|---|---|---|---|
| core clock | 115 MHz (8.696 ns) | met in func, shift and bist at slow, typical and fast (sign-off slack 63 of 63): setup +0.710 ns (func, slow), hold +0.052 ns (fast) | release sign-off |
| link, ref, pixel clocks | 100, 50, 96 MHz | met; flow report +2.163, +4.229, +3.163 ns setup at the slow corner | release sign-off, `make report_route` |
| port budgets, board model, uncertainty, 5% derate | as locked | sign-off sdc 31 of 31, electrical 28 of 28, clocks 27 of 27, constrained 26 of 26, exceptions 3 of 3 | release sign-off |
| uncut 256-byte video packet | at most 106 link cycles | 106 | bench `workload` |
| control packet to link FIFO | at most 12 core cycles | 8 (worst seen; RTL assertion on every packet) | bench `workload` |
| throughput at `DESC_DEPTH` 8 | unchanged | same traffic and figures as at 24 | `make depth-check` in `make signoff` |
| size | about 31,000 cells after scan (estimate) | 24,517 cells (6,710 registers) at `DESC_DEPTH` 24; the specification's size is corrected | release sign-off |
| die outline, core | at most 7,398,400 um2 and 2,485,556 um2 (goals) | 2,720 x 2,720 um, 7,398,400 um2; core 1,951.20 x 1,273.86 um, 2,485,556 um2 | release sign-off goals 4 of 4 |
| utilization | 52%, core fixed at RTL freeze | 51.84% at the floorplan in the frozen core; 53.2% routed with repair | `make check-targets-final`, release sign-off |
| static IR drop at 1.25 x workload | 2% per rail (1.6% locked at the workload) | typical corner: 0.22% VDD, 0.24% VSS at 1.25 x (sign-off ir 0.19% at the workload); fast corner: 0.22% VDD, 0.24% VSS (estimates) | release sign-off, `make power-maps power-maps-fast` |
| supply EM at 1.25 x workload | half the LEF DC limit (125 C, 15 years) | worst 0.33 of it on typical-corner currents, 0.37 on fast-corner currents (estimates) | `make em em-fast` in `make signoff` |
| power at the workload | | typical corner 60.29 mW, 33.87 mW of it in the pads; fast corner 73.34 mW, 41.10 mW in the pads (estimates) | release sign-off, `signoff/porthole_fast.toml` |
| clock trunks | 2x width and spacing, Metal4 and Metal5 | core_clk 406 um, link_clk 424 um on the rule | `make trunks` in `make signoff` |
| signal layers | Metal1 to Metal5 | sign-off routing 6 of 6, 0 router markers, no signal wire on TopMetal1 or TopMetal2 | release sign-off |
| LVS | clean | 26 of 26 | release sign-off |
| DRC | clean, no waiver | main, density and extra decks clean (3 of 3); see the note on Pad.fR below | release sign-off |
| bench, coverage, mutants | pass, 90%, 85% and 70% | 12 runs pass; lines 97.6%, branches 95.7%; mutants 28 of 30 (93%) and 20 of 20 | release sign-off |
| BIST on the final netlist | passes, fail shown on `gpio[2]` | every bench run passes on the routed netlist (gatesim 24 of 24): `bist` shows pass on `gpio[3]`, `bist_fault` fail on `gpio[2]` | release sign-off |
| equivalence | proved | placed netlist equal to the RTL; sign-off equiv 6 of 6 and rtl 6 of 6 | `make equiv` in CI, release sign-off |
| full scan, 8 chains | shift through every chain | 8 chains of 167 to 1,109 flops shift clean on the final database | `make scan-shift-final` in `make signoff` |
| floorplan and scan targets | as planned | pad sides, macro rows and orientation, keep-out, layers, chains, outline met on the final database | `make check-targets-final` in `make signoff` |

## Open items

No check of the sign-off is open: `signoff/pending` has no row. What lies outside the sign-off
follows.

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
* A link reset within one REF_CLK cycle after RMII transmit raises TX_EN drops the next frame
  instead of resending it (a window of about 15 ns a frame).
* Two of the sign-off's 30 mutants survive, both equivalent. In `psl_rmii_rx` the mutated state
  bit changes only the overflow branch, which a preamble flag that is set only in the preamble
  state keeps from acting (a k-induction proof outside the repository agreed). In
  `psl_queue_manager` the control class's free count is only compared with 4, while at most 96
  of its 256 halfwords are ever in use.
* The structure check reads the bond pad cells without a Liberty view and so takes any pin
  net that reaches a bond pad as possibly read; `cam_hsync`, which the packer never reads, is
  therefore no longer reported as an unread input.
* Drop and electromigration are estimates on abstract SRAM views, at the typical and fast
  corners only, and the pads' own supply current in the I/O ring is not analysed.

## Using the repository

The test command is `make ci`, which CI runs through `.ci/run`. It checks the lock, the
design description, every bench run, coverage and the mutants with the sign-off command, runs
the reference model's tests and a four-state reset check, takes the chip through synthesis,
floorplan, scan and placement, proves the placed netlist equal to the RTL, runs the early
sign-off on the placed design and checks the floorplan and scan targets and a shift through
every chain.

| command | what it does |
|---|---|
| `make ci` | the checks above (about 7 minutes) |
| `make place` | RTL to the placed database in `build/flow/detail_place` |
| `make gds` | the clock tree, routing, final repair and ECO stage, and the GDS with bond pads, seal ring and fill |
| `make report_route` | the routed timing by mode and corner, trunks, counts and the layout picture |
| `make signoff` | from a clean checkout: the chip to GDS, the whole sign-off and every own check of a target, the fast-corner supply currents included (51 minutes for release 1.1's run with `FLOW_THREADS=8`, about 2 hours for the first clean run at `8065f4f`; most of it DRC); `SIGNOFF_FLAGS=--record` records the figures |
| `make views` | the hand-off views into `build/views`, each read back |
| `make pad-order` | `doc/pad_order.rst` from the final layout |
| `make run_pictures RUN=name` | layout, density and congestion pictures of a run into `runs/` |
| `make em power-maps` | electromigration check and the drop and current maps from the last sign-off run |
| `make power-fast em-fast power-maps-fast` | the sign-off's power and drop at the fast corner (`signoff/porthole_fast.toml`), then electromigration and the maps on its currents |
| `make pad-currents` | the current of each core supply pad at the typical and fast corners |
| `make liberty-revisions` | the standard cells whose views differ between the flow platform's and the kit's revision (`runs/liberty_revisions.rst`) |
| `make model` | the Murphi models of the link protocol (outside CI; needs the `rumur` package) |
| `make depth-check` | the workload at `DESC_DEPTH` 8 and at the chosen depth |

`make signoff` runs, besides the sign-off command: the placed reports, the floorplan and scan
target check and the shift through every chain on the final database, the clock trunk check,
the four-state reset check, the depth check, the routed reports, and after the command the
electromigration check and the maps, then the same at the fast corner. It fails when any of them fails or the command's verdict is neither PASS nor OPEN.

The project needs the machine's `signoff` command, which is the sign-off; only SIGNOFF PASS
signs the chip off. The synthesis, layout, simulation and equivalence tools, their versions and
which step each runs are in `tools/README.rst`. `build/` holds every result and is not committed.

## Hand-off views

`make views` writes these into `build/views/` from the ECO stage's database and reads each back
(`build/views/readback.txt`; results in `doc/integration.rst`).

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
failing test.

## Documents

In `doc/`: `specification.rst` (the design, formats, registers, resets and the control
schedule), `interface.rst` (pins, pin timing, and what happens where requests meet),
`design_review.rst` (review findings and the tests that cover them), `models.rst` (the protocol
models), `floorplan.rst`, `layout.rst`, `power.rst` (with the drop and current maps),
`integration.rst` (integration notes) and `pad_order.rst` (the pads in bonding order, generated
by `flow/pad_order.py`).
