# Porthole-PSL

Porthole-PSL is the T-packet switch layer of a camera-module bridge chip on IHP SG13G2 at
115 MHz. Downstream it packs a 16-bit camera port, RMII Ethernet, I2S audio and I2C and
GPIO events into T-packets of four classes, queues them in two-port SRAMs and sends them to
the PHY die over a 20-bit, 100 MHz link. A preemptive scheduler lets a control packet cut a
video or Ethernet packet at a word boundary, so that it reaches the link FIFO within 12 core
cycles. Upstream it deframes a 4-bit, 50 MHz link into an Ethernet queue and a control queue,
which drive RMII transmit, an I2C master and the GPIO outputs. The chip is one flat level,
`porthole`: a 90-pad ring, the core logic (`porthole_core`) and six SRAMs.

![routed chip, run route-3](doc/porthole.png)

**Status: not signed off.** The chip is routed to a GDS with seal ring and fill (run route-3,
on the frozen RTL), and the whole sign-off run on it passed every check except four: `grid`
(the I/O supply nets), `electrical` (a fault of the check on bidirectional ports), `drc`
(slits in the TopMetal pad straps) and `record`. Each stands in `signoff/pending` with its figure and
cause. The chip is flat, so the sign-off's timing is its flat timing.

## Targets and results

Figures come from the runs named; route-3 is the layout built at commit `9d39a16` from the RTL frozen at commit `13a3554`, and its sign-off ran with the configuration of commit `716f8ab`. `runs/index.rst` has the
table of runs and a record of each.

| target (requirements) | limit | result | run |
|---|---|---|---|
| core clock | 115 MHz (8.696 ns) | setup and hold met in func, shift and bist at slow, typical and fast (sign-off slack 63 of 63); flow report +1.111 ns setup slow, +0.074 ns hold fast | route-3 sign-off |
| link, ref, pixel clocks | 100, 50, 96 MHz | met; flow report +2.213, +4.183, +3.040 ns setup slow | route-3 sign-off |
| port budgets, uncertainty, 5% derate | as locked | sign-off sdc 31 of 31, clocks 27 of 27 | route-3 sign-off |
| uncut 256-byte video packet | at most 106 link cycles | 106 | bench `workload` |
| control packet to link FIFO | at most 12 core cycles | 8 (worst seen; RTL assertion on every packet) | bench `workload` |
| throughput at `DESC_DEPTH` 8 | unchanged | same traffic and figures as at 24 | `make depth-check` |
| size | about 31,000 cells after scan (estimate) | 24,524 at `DESC_DEPTH` 24; the specification's size is corrected | route-3 synthesis |
| utilization | 52% | 51.9% at the floorplan, 54% routed with repair | route-3 |
| static IR drop at 1.25 x workload | 2% per rail (1.6% locked at the workload) | sign-off ir passes; 0.21% VDD, 0.25% VSS at 1.25 x (typical corner, estimate) | route-3 sign-off |
| supply EM at 1.25 x workload | half the LEF DC limit | worst 0.44 of it (typical-corner currents, estimate) | `make em` on route-3 |
| clock trunks | 2x width and spacing, Metal4 and Metal5 | core_clk 406 um, link_clk 424 um on the rule | route-3 |
| signal layers | Metal1 to Metal5 | sign-off routing 6 of 6 | route-3 sign-off |
| LVS | clean | 25 of 25 | route-3 sign-off |
| DRC | clean, no waiver | 12 slit markers on the TopMetal pad straps; everything else clean | route-3, re-streamed GDS |
| bench, coverage, mutants | pass, 90%, 85% and 70% | 11 runs pass; lines 96.8%, branches 94.8%; mutants 26 of 30 and 20 of 20 | route-3 sign-off |
| BIST on the final netlist | passes | every bench run, `bist` included, passes on the routed netlist (gatesim 22 of 22) | route-3 sign-off |
| equivalence | proved | placed netlist equal to the RTL; sign-off equiv and rtl pass | `make equiv`, route-3 sign-off |
| full scan, 8 chains | shift through every chain | 8 chains of 167 to 1,109 flops shift clean | `make scan-shift` |

## Open items

The rows of `signoff/pending`, each with its figure:

* `grid` `fed/IOVDD` and `fed/IOVSS`: the I/O supplies run only inside the pad cells' ring and
  have no wire in the database on which a feed point could stand.
* `electrical` `capacitance`: a fault of the check (`tool:`). On the six bidirectional ports it
  holds the locked 5 pF board load against the 1.2 pF limit of the locked board driver model,
  which is outside the chip. The pads' own pins carry 5.29 pF inside their delay tables.
* `drc`: 12 markers, all on the grid's TopMetal pad straps, which are 34 to 82 um wide and need
  slits above 30 um (Slt.c.TM1 5, Slt.c.TM2 7). The main, density and extra decks found
  nothing else on route-3's GDS, re-streamed with the fixed fill (DRC run alone, 60 minutes).
* `record`: no whole run has been recorded into `runs/signoff.csv`.

Known weaknesses that no check fails: the bench checks the link output timing as changes
within 4.0 ns of `link_txclk`, stricter than the SDC; a link reset within one REF_CLK cycle
after RMII transmit raises TX_EN drops the next frame instead of resending it (a window of
about 15 ns a frame); four mutants survive (`psl_mbist` wait count, `psl_rmii_rx` overflow
flag, `psl_queue_manager` control free count, the divider reset synchronizer's output), two of
them shown equivalent by reasoning and one touching the divider's phase after reset, which the
specification does not fix.

## Using the repository

The test command is `make ci`, which CI runs through `.ci/run`. It checks the lock, the
design description, every bench run and the mutants with the sign-off command, runs the
reference model's tests and a four-state reset check, takes the chip through synthesis, floorplan,
scan and placement, proves the placed netlist equal to the RTL, runs the early sign-off on the
placed design and checks the floorplan and scan targets and a shift through every chain.

| command | what it does |
|---|---|
| `make ci` | the checks above (about 10 minutes) |
| `make place` | RTL to the placed database in `build/flow/detail_place` |
| `make report_route` | the routed database, the GDS with seal ring and fill, and the routed reports |
| `make signoff_full` | the whole sign-off run on the routed chip (about 90 minutes, most of it DRC) |
| `make em power-maps` | electromigration check and the drop and current maps from the last sign-off run |
| `make model` | the Murphi models of the link protocol (outside CI; needs the `rumur` package) |
| `make depth-check` | the workload at `DESC_DEPTH` 8 and at the chosen depth |

The project needs the machine's `signoff` command, which is the sign-off; only SIGNOFF PASS
signs the chip off. The synthesis, layout, simulation and equivalence tools, their versions and
which step each runs are in `tools/README.rst`. `build/` holds every result and is not committed.

Documents, in `doc/`: `specification.rst` (the design, formats, registers, resets and the
control schedule), `interface.rst` (pins, pin timing, and what happens where requests meet),
`design_review.rst` (review findings and the tests that cover them), `models.rst` (the protocol
models), `floorplan.rst`, `layout.rst` and `power.rst` (with the drop and current maps).

## RTL freeze

The RTL is frozen at commit `13a3554` with `DESC_DEPTH` = 24 and 24,524 cells after synthesis (route-3).
The core outline that 52% utilization gives, 1,951 x 1,206 um, is derived in
`doc/floorplan.rst`. Later RTL changes need a reason from a report, a review finding or a
failing test.
