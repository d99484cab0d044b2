route-7: power and area recovery on release 1.0
================================================

This development run took route-6's placed database through a new clock tree
stage, global and detailed routing, the ECO stage and sign-off
(``make signoff HUB_RUN=route-7`` in the working checkout at 8 threads). The
synthesis, floorplan and placement stages ran again because the flow SDC had
gained scan_en's hold budget against ``clk_reg``, and they gave route-6's
placement. Each change aims at one group of the power table (Power in the
specification):

- clock buffers: leaf clusters of 30 registers within 28 um instead of 12
  within 16 um, no dummy loads, each leaf buffer sized to 40 ps of slew at SS
  and each clock gate to 35 ps of output slew;
- hold buffers: the scan chains stitched again in tree order after the tree;
- registers and logic: the ECO stage's threshold-voltage recovery with 10 ps
  of setup margin (``flow/vt_recover.tcl``).

Sign-off ended::

    SIGNOFF FAIL hubnerite (not signed off): 26 passed; failed: crossings, electrical, record

The record check failed because the figures moved, as intended; a ``--record``
run on this database then wrote runs/signoff.csv, with ``electrical`` the only
failure. The other two were real and are fixed for the release run:

- ``crossings``: ``fail unlisted/shift: 776 crossings with no [[crossing]]
  entry: rst_core_n (asynchronous) to u_stream_out.write_pointer_q``. With
  scan_en now timed in the shift mode, the reset pins reach the registers'
  data inputs there through the synchronizers' test bypass. The shift mode
  now lists both resets under a crossing of its own, and ``--only crossings``
  passed on this database.
- ``electrical``: ``fail port_buffers: 1 ports meet logic with no buffer or
  pad between: scan_in[15]``. In release 1.0 every scan input met a hold
  delay cell first. Chain 15's new first flop needed none, so it hung on the
  port directly. The re-stitch now puts a BUFx4 beside every scan input whose
  net reaches a flop directly.

The project checks passed on this database (floorplan 7 of 7, slices, the
SLVT and clock-tree targets, the views' abstract, timing models and chains).
The four-state and shift simulations first failed to compile, because the
gates are now ICGx2 and the simulation models had only ICGx1. With models for
every size (tests/gate/icg_models.v) both passed: ``FOUR-STATE PASS: 204
samples`` and ``SCAN PASS: 17 chains shift their exact length``.

Power
-----

From ``make power-table`` on sign-off's instance table, at TT on the workload
(mW; route-6 is release 1.0):

.. list-table::
   :header-rows: 1

   * - group
     - route-6 cells
     - route-6 total
     - route-7 cells
     - route-7 total
   * - clock buffers
     - 1,527
     - 7.722
     - 698
     - 4.622
   * - clock gates
     - 22
     - 0.039
     - 22
     - 0.043
   * - registers
     - 9,617
     - 9.828
     - 9,617
     - 9.490
   * - hold buffers
     - 2,717
     - 0.158
     - 753
     - 0.008
   * - combinational logic
     - 38,835
     - 5.013
     - 38,853
     - 4.858
   * - standard cells
     - 52,718
     - 22.760
     - 49,943
     - 19.021
   * - block, with the macros' 35.825
     -
     - 58.584
     -
     - 54.845

The standard cells draw 16.4% less. Leakage of the standard cells at SS
(100 C) fell from 0.726 to 0.233 mW, with SLVT cells from 4,282 to 812 and
LVT from 13,204 to 3,330. Cell area fell from 8,277.7 to 7,906.6 um2.

The ECO's recovery report (``5_5_vt_recover.txt``) on this block, with the
ECO's extraction and the previous sign-off's activity, which leaves the new
buffers at default activity:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells LVT / RVT / SLVT
     - 12,665 / 33,142 / 4,136
     - 3,330 / 45,801 / 812
   * - standard-cell leakage at SS, 100 C
     - 685.0 uW
     - 233.2 uW
   * - internal power of the 13,988 swapped cells at TT
     - 8,159 uW
     - 7,728 uW
   * - setup WNS at SS
     - 15.1 ps
     - 10.1 ps
   * - hold WNS at FF
     - -11.2 ps
     - -4.4 ps

The ECO's own timing showed two hold misses that its swaps could not mend,
``s_axis_tvalid`` to ``u_stream_in.pin_valid_q`` (-4.4 ps at FF) and
``scan_in[15]`` to chain 15's first flop (-3.0 ps at SS), where every cell
was already RVT. Sign-off, which counts the port budgets from its own mean
arrival, passed hold at +1.8 ps at FF.

Clock tree
----------

From ``make clock-report`` on sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - route-6
     - route-7
   * - tree cells, ``clk_core``
     - 1,111 and 411 dummy loads
     - 709 (22 gates, 65 of the flow's buffers)
   * - tree cells by size
     - BUFx8 619, BUFx12f 312, BUFx16f 135, BUFx2 23, ICGx1 22
     - BUFx4f 251, BUFx6f 64, BUFx8 179, BUFx12f 56, BUFx16f 88, BUFx2 49,
       ICGx2 22
   * - levels from the port to a register
     - 13
     - 13
   * - leaf nets, registers a leaf
     - 885, 10.6
     - 525, 17.9
   * - clock wire, ``clk_core``
     - 18,170 um
     - 16,361 um
   * - insertion at SS, mean and latest
     - 351.8, 387.5 ps
     - 350.5, 374.6 ps
   * - insertion at FF, mean and latest
     - 213.2, 234.1 ps
     - 212.3, 242.2 ps
   * - skew at SS / FF
     - 53.2 / 36.2 ps
     - 64.0 / 54.5 ps
   * - clock-pin slew (sign-off, TT)
     - 21.9 ps
     - 45.7 ps

The clock buffers' power fell from 7.72 to 4.62 mW, internal power from 4.13
to 1.86 mW and switching from 3.58 to 2.76 mW. The leaf step changed 237 of the lanes' BUFx12f leaves and 15 others to
BUFx4f and 65 to BUFx6f. Every gate became an ICGx2, which took the decision
unit's registers from the latest of the tree (387.5 ps) to within it. The
latest register is now an ungated one behind the builder's seven latency
buffers, so the insertion is still set by balancing the ungated registers
against the gated subtrees. The skew rose by 11 ps at SS and stays under the
specification's 80 ps.

SRAM clocks (review row R5-5), lead on the registers' mean and the map
macros' write-clock offset, against 40 ps at SS (24.2 ps at FF) and 25 ps:

.. list-table::
   :header-rows: 1

   * - macro clock
     - lead at SS
     - lead at FF
   * - sums macro
     - 15.5
     - 18.9
   * - map macro 0 / 1
     - 27.3 / 26.1
     - 14.9 / 13.9
   * - window banks 0 to 3
     - 25.6, 30.3, 42.8, 39.9
     - 13.4, 17.4, 27.1, 23.9
   * - map write offsets
     - 24.5 / 24.6
     - 13.6 / 13.6

Every macro clock still leads the registers. The sums macro's chain hangs
below its unit's gate and can't reach the lead (it was -2.1 ps in route-6),
and the write-clock offset is a figure at SS only, as the specification
sets it.

Scan chains and hold buffers
----------------------------

The re-stitch walks each clock's tree from its first scan input and cuts the
order into 16 chains of 588 and one of 209. Leaf crossings are counted on
this run's tree, for the placement order and the new one:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - neighbouring pairs on different leaf nets
     - 4,895
     - 530
   * - scan wire (QN to SI, half-perimeter)
     - 25,061 um
     - 20,053 um
   * - port wire (scan pins to chain ends)
     - 3,583 um
     - 5,092 um

Per chain, crossings went from 210 to 446 down to 19 to 67. The chain ends now
lie where the cuts fall, so the port wires grew, and 36 buffers were added on
long wires.

Hold buffers of the final block by the endpoints they serve
(``scripts/hold_buffers.tcl``; "with shared" adds the buffers that also serve
another group):

.. list-table::
   :header-rows: 1

   * - group
     - route-6
     - route-6 with shared
     - route-7
     - route-7 with shared
   * - map write inputs
     - 14
     - 14
     - 14
     - 14
   * - sums macro inputs
     - 42
     - 58
     - 36
     - 41
   * - register data (D)
     - 271
     - 291
     - 317
     - 321
   * - scan inputs (SI)
     - 2,019
     - 2,140
     - 54
     - 56
   * - logic and other inputs
     - 239
     - 337
     - 322
     - 327
   * - serving several groups
     - 125
     -
     - 6
     -
   * - total
     - 2,710
     -
     - 749
     -

The scan-input target (at most 500) and the total (at most 1,200) are met.
Register data inputs took more than in release 1.0, 317 against 271, because
the leaner tree's skew is larger, and that miss is listed in the pending
list. Logic inputs took 322 against 239 alone, but fewer than release 1.0
when the shared buffers are counted.

A first attempt that failed
---------------------------

The tree stage first ended with ``repair_timing -recover_power 100
-setup_margin 20`` to size cells down before routing. On route-6's tree
database it had moved 0.48 mW in an estimate at TT, mostly by taking
registers to RVT. In this run it left the stage at -4.3 ps of setup
(69 endpoints) with 2,398 slew and 6 capacitance limits missed, since it
does not respect the flow's slew margin, and the global-route repair was
still at -26.6 ps with 2,466 failing endpoints after 650 iterations. The run
was stopped there (its global-route log was overwritten by the next
attempt), and the step was taken out. Size and threshold voltage are
recovered on the routed block instead, where the swaps keep the footprint.

Not checked in this run: the shift simulation and four-state simulation ran
by hand on the final database after the models were added, not inside
``make signoff``.
