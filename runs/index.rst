Runs
====

Each run that decided something has its own record in this folder. Slacks are the worst over the
clocks' own paths at the slow corner (setup) and over both corners (hold), in ns, with the total
negative slack after them. Crossings that no constraint bounds are left out of the figures and
named in the records.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - cells
     - setup WNS, TNS
     - hold WNS, TNS
     - overflow
     - router markers
     - DRC markers (kit decks)
     - area (um2)
   * - place-1
     - detailed placement, ideal clocks
     - 22,675
     - +0.63, 0
     - -0.60, -64.5
     - 0
     - not routed
     - not run
     - not recorded
   * - route-1
     - final database, GDS and sign-off
     - 24,599 (32,454 placed)
     - +0.463, 0
     - +0.064, 0
     - 0
     - 0
     - 451,700 (fill 451,688, slit 12)
     - 1,338,529
   * - route-2
     - final database, GDS and sign-off of layout and timing
     - 24,530 (31,807 placed)
     - +0.397, 0
     - +0.053, 0
     - 0
     - 0
     - 8,033 on the first stream (fill 8,021, slit 12); 12 slit on the second
     - 1,329,787
   * - route-3
     - final database, GDS and sign-off, frozen RTL
     - 24,524 (31,986 placed)
     - +1.111, 0
     - -0.234, -7.39 in shift (func +0.074, 0)
     - 0
     - 0
     - 12 (slit)
     - 1,331,621
   * - route-4
     - final database, ECO stage, GDS with bond pads, whole sign-off
     - 24,530 (32,083 placed)
     - +1.159, 0
     - +0.053, 0 (every mode)
     - 0
     - 0
     - 0 counted (1,044 Pad.fR inside the I/O cells, not counted)
     - 1,320,080
   * - release-1.0
     - release run (``--release``) on route-4's layout: SIGNOFF FAIL on the open ``electrical`` row
     - 24,506 (sign-off's count)
     - +1.160, 0
     - +0.053, 0
     - 0
     - 0
     - 0 counted, extra rules left out at a release
     - 656,822 cells and 663,258 SRAMs
   * - route-5
     - release 1.1's layout: the bidirectional lines' board model, synthesis on the platform's
       cell views, whole sign-off
     - 24,541 (32,256 placed)
     - +0.710, 0
     - +0.052, 0 (every mode)
     - 0
     - 0
     - 0 counted (1,044 Pad.fR inside the I/O cells, not counted)
     - 1,321,630
   * - release-1.1
     - release run (``--release``) on route-5's layout, after a second clean ``make signoff``
       at 5e20dee (same layout): SIGNOFF PASS, 30 checks, none open
     - 24,517 (sign-off's count)
     - +0.710, 0
     - +0.052, 0
     - 0
     - 0
     - 0 counted, extra rules left out at a release
     - 658,371 cells and 663,258 SRAMs
   * - eco-1
     - release 1.2's layout: functional ECO on route-5's database (the fix of T17) with 43
       spare kits, GDS, whole sign-off
     - 24,488 synthesized (544 cells added, 2 removed, none moved)
     - +0.710, 0
     - +0.052, 0 (every mode)
     - not rerun (incremental)
     - 0
     - 0 counted (1,044 Pad.fR inside the I/O cells, not counted)
     - 665,564 cells and 663,258 SRAMs (sign-off)
   * - release-1.2
     - release run (``--release``) of ``signoff/porthole_eco.toml`` on eco-1's layout, after a
       clean ``make signoff`` at f771d90: SIGNOFF PASS, 31 checks, none open
     - 24,488 synthesized (23,336 as ``size`` counts them)
     - +0.710, 0
     - +0.052, 0
     - not rerun
     - 0
     - 0 counted, extra rules left out at a release
     - 665,564 cells and 663,258 SRAMs
   * - eco-2
     - release 1.4's layout: memory bypass for scan test on eco-1's database, all-layer ECO,
       GDS, whole sign-off
     - 24,488 synthesized (642 cells added, none removed, resized or moved)
     - +0.710, 0
     - +0.052, 0 (every mode)
     - not rerun (incremental)
     - 0
     - 0 counted (1,044 Pad.fR inside the I/O cells, not counted)
     - 675,661 cells and 663,258 SRAMs (sign-off)
   * - release-1.4
     - release run (``--release``) of ``signoff/porthole_dft.toml`` on eco-2's layout, after a
       clean ``make signoff`` at 1c9af4a: SIGNOFF PASS, 31 checks, none open
     - 24,488 synthesized
     - +0.710, 0
     - +0.052, 0
     - not rerun
     - 0
     - 0 counted, extra rules left out at a release
     - 675,661 cells and 663,258 SRAMs
   * - rebuild-1.4
     - ``make release-1.4``: releases 1.1, 1.2 and 1.4 and run atpg-2's patterns built again
       from 1c9af4a, final DEFs and STIL equal by sha256 to route-5's, eco-1's, eco-2's and
       atpg-2's; no sign-off
     - not counted (DEFs equal to eco-2's)
     - not timed
     - not timed
     - not recorded
     - not counted
     - not run
     - not measured
   * - power-1
     - pre-RTL power and area estimate of release 2.0 from release 1.4's RTL, workload run and
       sign-off power (no layout): core 15.94 mW estimated against 22.49 mW
     - 24,416 synthesized (release 1.4), 2,791 hold cells out, 97 in (estimate)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 585,647 cells (estimate), core 2,470,805 at 52%
   * - route-6
     - release 2.0's layout from the gated RTL: resized core, bypass in the scan step, spares by
       the floorplan, fold inputs moved after the last hold repair, GDS, whole sign-off
     - 20,667 synthesized (29,375 placed)
     - +0.486, 0
     - +0.050, 0 (every mode)
     - 0
     - 0
     - 0 (sign-off drc 3 of 3)
     - 653,672 cells and 663,258 SRAMs (sign-off)
   * - atpg-3
     - stuck-at patterns of route-6's routed netlist (release 2.0), no layout: 1,003 patterns,
       test coverage 98.200% against 99.0%, 1 class aborted
     - 20,667 synthesized (sign-off's count)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
   * - equiv-2
     - release 2.0's RTL (d7d6824) against release 1.4's patched RTL by equivalence, unit by
       unit, gates as enables: every unit equal but the SRAM wrappers' capture registers (not
       equal, as designed) and the BIST controller (equal with ``wait_count`` cut, from reset);
       no layout
     - not counted
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
   * - rebuild-2.0
     - ``make release-2.0``: release 2.0 and run atpg-3's patterns built again from bedfabb, final
       DEF and STIL equal by sha256 to route-6's and atpg-3's; no sign-off
     - not counted (DEF equal to route-6's)
     - not timed
     - not timed
     - not recorded
     - not counted
     - not run
     - not measured
   * - route-7
     - release 2.1's first layout of release 2.0's RTL: shared ties, leaf buffers, every SRAM
       input net in the fold, selects under pattern control, stitching off the blind places; GDS,
       no sign-off
     - 20,667 synthesized (28,043 placed)
     - +0.890, 0
     - +0.062, 0 (every mode)
     - 0
     - 0
     - not run
     - not measured
   * - coverage-1
     - the pattern generator with its SRAM model on the stitched netlists of route-7 and route-8
       before layout (``make coverage-estimate``): 99.678% and 99.882%, the layout's gate 99.2%
     - 141,185 fault classes (route-8)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
   * - route-8
     - release 2.1's layout: route-7 with each select held high through shift (``scan_en`` OR the
       select flop); GDS and whole sign-off (``runs/release-2.1.rst``)
     - 20,667 synthesized (28,816 placed)
     - +0.442, 0
     - +0.055, 0 (every mode)
     - 0
     - 0
     - see release-2.1
     - see release-2.1
   * - atpg-4
     - stuck-at patterns of route-8's routed netlist (release 2.1), no layout: 1,009 patterns (58
       read-back), test coverage 99.873% against 99.0%, 1 class aborted
     - 20,667 synthesized (sign-off's count)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
   * - release-2.1
     - clean-checkout ``make signoff`` at 1dd5674 on route-8: SIGNOFF PASS, 29 checks, own checks
       29 of 29; release run (``--release``): SIGNOFF PASS, 30 checks, none open
     - 20,667 synthesized (28,816 placed)
     - +0.443, 0
     - +0.055, 0 (every mode)
     - not rerun
     - 0
     - 0 (sign-off drc 3 of 3)
     - 647,799 cells and 663,258 SRAMs (sign-off)
   * - route-9
     - release 2.2's layout: the RTL with seven functional repairs and the SPI bounds on route-8's
       floorplan; GDS and whole sign-off (``runs/release-2.2.rst``)
     - 20,840 synthesized (28,340 placed)
     - +0.737, 0
     - +0.061, 0 (every mode)
     - 0
     - 0
     - see release-2.2
     - see release-2.2
   * - atpg-5
     - stuck-at patterns of route-9's routed netlist (release 2.2) inside the whole run: 1,011
       patterns (53 read-back), test coverage 99.881% against 99.0%, none aborted
       (``runs/release-2.2.rst``)
     - 20,840 synthesized (sign-off's count)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
   * - release-2.2
     - clean-checkout ``make signoff`` at 07b35a8 on route-9: SIGNOFF PASS, 29 checks, own checks
       30 of 32 (pytest missing, known answers of release 2.1's netlist; both mended at 13aa981);
       no release run
     - 20,840 synthesized (28,340 placed)
     - +0.738, 0
     - +0.061, 0 (every mode)
     - not rerun
     - 0
     - 0 (sign-off drc 3 of 3)
     - 647,115 cells and 663,258 SRAMs (sign-off)

Runs that built no layout have records too: atpg-5 in ``release-2.2.rst`` (release 2.2's
stuck-at patterns of route-9's routed netlist: 1,011 patterns, test coverage 99.881%),
``atpg-4.rst`` (release 2.1's stuck-at patterns of
route-8's routed netlist: 1,009 patterns, test coverage 99.873%), ``coverage-1.rst`` (the
estimate before release 2.1's layout), ``atpg-3.rst`` (release 2.0's stuck-at patterns of
route-6's routed netlist: 1,003 patterns, test coverage 98.200%), ``atpg-2.rst`` (release 1.4's stuck-at patterns of
eco-2's routed netlist: 973 patterns, test coverage 98.416%), ``atpg-1.rst`` (release 1.3's stuck-at patterns of
eco-1's routed netlist: 991 patterns, test coverage 97.72%), ``release-1.3.rst`` (release 1.2's
sign-off again with the patterns' checks, and its release run), ``rmii-reset-window.rst`` (the
bench case of erratum T17 on release 1.1's RTL and netlists), ``mutant-proofs.rst`` (the
surviving mutants against their original units) and ``liberty_revisions.rst`` (the cell views
of the flow platform against the kit's).
