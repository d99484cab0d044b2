route-18: development build of release 1.4
==========================================

Release 1.4 carries release 1.3's map-saturation interrupt in its RTL and
base layers and mends three faults of release 1.3. The build ran ``make gds``
and then ``make signoff HUB_RUN=route-18`` with ``--record`` given to the
sign-off command, on 8 threads. Its layout stages ran at commit 6fdc232, and
the tree stage onwards restarted from its own placement after the two fixes
below. When a helper procedure moved out of flow/lib.tcl, the stage keys from
the floorplan to the placement were set back by hand to their earlier
content and dates, so that the unchanged placement was kept. The sign-off
ran at commit 247a809, which holds its record rows. The first hand-off in
that run crashed (below), so ``make handoff-views`` and ``make
handoff-checks`` ran again on the same database at that commit, with only
documents uncommitted. Its ECO stage read stale OpenSTA path ends, as
route-19 later showed, and passed that point by chance; the clean run
route-19 repeats the whole build from a fresh clone with that mended and
gives the same netlist and views.

.. image:: route-18.png
   :alt: routed layout of route-18

Sign-off::

    PASS  slack        36 of 36 items passed
    PASS  crossings    10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    SIGNOFF PASS hubnerite: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record item is not applicable in a ``--record`` run, whose figures are
now the hubnerite rows of runs/signoff.csv. The project's checks on the same
database::

    check_slices: 2110 registers checked, 0 problems, largest distance 0.108 um
    FOUR-STATE PASS: 204 samples, every control output known after reset
    SCAN PASS: 17 chains shift their exact length
    check_targets: 5 passed, 0 failed
    check_sync_flavour: 18 synchronizer stage flops keep their synthesized flavour
    check-sync-flavour-damage: the check failed the damaged copy, as it must
    abstract: passed
    timing model ss: passed, 0 warnings
    timing model ff: passed, 0 warnings
    check_handoff_sdc: func at SS, worst setup 10.3 ps, worst hold 29.1 ps
    check_handoff_sdc: hubnerite_func.sdc reads without the sign-off installation
    check_handoff_sdc: shift at SS, worst setup 63.1 ps, worst hold 19.0 ps
    check_handoff_sdc: hubnerite_shift.sdc reads without the sign-off installation
    scan chains: passed
    handoff checks: passed

The delivered functional SDC gives the same worst setup at SS in a plain
``sta`` session (10.3 ps) as sign-off. Its references are
``u_search.g_lane[14].u_lane.cost_q[8]$_DFF_P_/CLK`` for ``clk_core``
(mean arrival 347.5 ps at SS, 209.5 ps at FF) and
``spare_r02_01_sdfhx1/CLK`` for ``clk_reg`` (109.6 and 66.6 ps).

What the build found
--------------------

- The first gate for ``s_axis_tready`` took the core reset after its
  ``test_mode`` bypass. In shift mode ``rst_core_n`` then reached the output
  through gates alone, and after the tree stage that path missed the shift
  mode's budget by 106 ps (its input delay counts from the reference
  register's arrival, 422 ps at SS, under a 1,000 ps bound). The gate now
  takes the synchronizer's second stage itself, which is the same signal in
  functional use.
- The global route's repair widened two divider slice registers to SDFHx3.
  Slice registers are FIRM, so the legalizer left them over taps and the
  stage stopped with DPL-0033. Holding them dont_touch through the repairs
  stopped the tree stage's hold repair instead (RSZ-3009, no buffer at a
  dont_touch driver). The legalization after each repair now runs with them
  PLACED and fixes them again after it. The largest slice distance is
  0.108 um against the 1 um bound.
- The first hand-off run crashed ``check_timing_flat.tcl``: it read the
  reference pin's arrival before the timing graph existed. The delivered
  SDCs also left the clocks ideal, since the helper had propagated them; a
  plain session then read -2.7 ps of setup. Both are mended and the SDC
  check now fails an ideal clock.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (eco-3)
     - route-18
   * - cells placed and routed, synthesized
     - 50,668 (58 spares used), 49,321
     - 50,989, 49,497
   * - cell area
     - 7,998.6 um2
     - 8,023.3 um2
   * - func setup SS, hold FF
     - +10.4, +5.5 ps
     - +10.3, +6.1 ps
   * - shift setup SS
     - -
     - +44.7 ps
   * - standard-cell power at TT, workload
     - 19.13 mW
     - 19.22 mW
   * - standard-cell leakage at SS
     - -
     - 0.267 mW
   * - IR drop
     - -
     - 1.80%
   * - ``clk_core`` skew SS / FF, clock-pin slew TT, port skew
     - -
     - 60.0 / 39.8 ps, 53.3 ps, 38.7 ps
   * - hold buffers: map write, sums macro, register D, scan, logic, mixed
     - 14, 62, 144, 50, 281, 2 (release 1.2)
     - 16, 24, 186, 51, 352, 8 (637)
   * - SRAM clock leads at SS (target 40 ps): sums, maps, banks
     - 4.2; 22.5, 31.1; 38.6, 35.7, 43.6, 41.3 (release 1.2)
     - 13.3; 24.0, 28.5; 30.1, 29.7, 34.6, 34.3
   * - worst reserved path at SS after the recovery (reserve 35 ps over 10)
     - 11.4 ps (release 1.2)
     - 14.2 ps
   * - SLVT share
     - -
     - 1.9% (956 cells)
   * - wire length
     - 311,100 um
     - 310,001 um
   * - scan chains
     - 588 x 16 and 209 (release 1.1)
     - 592, 593 x 15 and 223; 9,710 flops

The route-18 figures are sign-off's report, ``make power-table``, ``make
clock-report``, scripts/hold_buffers.tcl and the recovery's report on its
database.

Not checked here: the ECO stage was not run on this database, and the
release's timing views were judged by the hand-off checks alone.
