route-11: the clean build of release 1.1's first candidate, SIGNOFF PASS
========================================================================

This run is ``make signoff HUB_RUN=route-11`` in a fresh clone of commit
61581d5 with an empty build folder, on 8 threads, with nothing edited while
it ran. It took 77 minutes from synthesis to the end of the project's own
checks. Its flow and design are route-10's; the commit only removed the
pending rows that route-10's sign-off asked to remove. runs/signoff.csv held
route-7's figures.

The sign-off command's own line::

    SIGNOFF PASS hubnerite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed (17 of 17), so every recorded figure lies within 2%
of route-7's. ``make signoff`` ended ``signoff: passed``: the floorplan
check (7 of 7), the slice check (2,110 registers, largest distance 0.000
um), ``FOUR-STATE PASS: 204 samples``, ``SCAN PASS: 17 chains shift their
exact length``, the SLVT and clock-tree targets (5 of 5), and the checks of
the hand-off views (abstract, both timing models, 17 chains traced, 9,617
scan flops listed) all passed on the same database, and ``make handoff``
wrote the views with their manifest (run route-11, commit 61581d5).

``signoff run signoff/hubnerite.toml --release`` ran once on this database,
into a folder of its own, and ended ``SIGNOFF PASS hubnerite: 29 passed``.
Route-13, not this run, is release 1.1 (runs/route-13.rst).

The flow's own final timing (``6_final_summary.txt``) reads -3.7 ps of
hold at FF at one endpoint, where sign-off, with its own extraction, reads
+1.9 ps at ``s_axis_tvalid``. Sign-off is the judge; the two were not
reconciled further.

Worst slack of each mode at each corner (``scripts/slack_table.py``); the
figures equal route-10's:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - slack (ps)
     - start point
     - end point
   * - func
     - SS
     - setup
     - 8.3
     - ``u_propagate.g_map[0].u_map.u_macro/rdata_out[25]``
     - ``u_propagate.g_map[0].u_map.u_macro/wdata_in[43]``
   * - func
     - SS
     - hold
     - 23.5
     - ``u_propagate.g_map[0].forward_word_q[2]$_DFF_P_/QN``
     - ``u_propagate.g_map[0].forward_word_q[0]$_DFF_P_/SI``
   * - func
     - TT
     - setup
     - 178.1
     - ``m_axis_tready``
     - ``u_stream_out.m_axis_tdata[6]$_DFFE_PP_/D``
   * - func
     - TT
     - hold
     - 8.2
     - ``s_axis_tvalid``
     - ``u_stream_in.pin_valid_q$_SDFF_PP0_/D``
   * - func
     - FF
     - setup
     - 264.9
     - ``m_axis_tready``
     - ``u_stream_out.m_axis_tdata[6]$_DFFE_PP_/D``
   * - func
     - FF
     - hold
     - 1.9
     - ``s_axis_tvalid``
     - ``u_stream_in.pin_valid_q$_SDFF_PP0_/D``
   * - shift
     - SS
     - setup
     - 9.0
     - ``rst_core_n``
     - ``u_stream_in.skid_valid_q[1]$_SDFF_PP0_/D``
   * - shift
     - SS
     - hold
     - 23.5
     - ``u_propagate.g_map[0].forward_word_q[2]$_DFF_P_/QN``
     - ``u_propagate.g_map[0].forward_word_q[0]$_DFF_P_/SI``
   * - shift
     - TT
     - setup
     - 267.8
     - ``rst_core_n``
     - ``u_search.reference_sum_q[88]$_SDFFE_PP0P_/D``
   * - shift
     - TT
     - hold
     - 8.2
     - ``s_axis_tvalid``
     - ``u_stream_in.pin_valid_q$_SDFF_PP0_/D``
   * - shift
     - FF
     - setup
     - 392.7
     - ``rst_core_n``
     - ``u_search.reference_sum_q[88]$_SDFFE_PP0P_/D``
   * - shift
     - FF
     - hold
     - 1.9
     - ``s_axis_tvalid``
     - ``u_stream_in.pin_valid_q$_SDFF_PP0_/D``

Power
-----

``make power-table`` on this run, at TT on the workload, in mW:

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - internal
     - switching
     - leakage
     - total
     - leakage at SS
   * - macros, with the 13.2 mW of estimates
     - 7
     - 21.594
     - 0.129
     - 0.902
     - 35.825
     - 0.902
   * - clock buffers
     - 698
     - 1.862
     - 2.755
     - 0.002
     - 4.618
     - 0.020
   * - clock gates
     - 22
     - 0.022
     - 0.020
     - 0.000
     - 0.043
     - 0.000
   * - registers
     - 9,617
     - 8.373
     - 1.115
     - 0.006
     - 9.494
     - 0.056
   * - hold buffers
     - 747
     - 0.004
     - 0.003
     - 0.000
     - 0.008
     - 0.000
   * - combinational logic
     - 38,864
     - 2.655
     - 2.186
     - 0.018
     - 4.859
     - 0.153
   * - total
     - 49,955 and 76,325 fillers, taps and decaps
     - 34.510
     - 6.208
     - 0.928
     - 54.846
     - 1.131

The standard cells draw 19.02 mW, 16.4% under release 1.0's 22.76 mW
(target: at most 21.6). Their leakage at SS is 0.229 mW (SLVT 0.071 in 761
cells, LVT 0.071 in 3,379, RVT 0.087 in 45,808), against release 1.0's
0.726 mW. The threshold-voltage recovery moved 14,032 cells one step slower,
as in route-10. The power table counts the tree stage's 4 hold patch cells
(``hold_patch*``) with the hold buffers, and ``scripts/hold_buffers.tcl``
leaves them out.

Clock tree
----------

``make clock-report`` on this run: ``clk_core`` has 709 tree cells in 13
levels and 525 leaf nets (17.9 registers a leaf) on 16,345 um of clock wire.
Its registers lie from 312.0 to 374.5 ps at SS (mean 351.3, skew 62.5) and
from 188.8 to 240.2 ps at FF (mean 212.9, skew 51.4). Sign-off's clock
check gives 43.3 ps of clock-pin slew at TT (limit 60) and 39.3 ps of port
skew (limit 50). The latest register at FF is a stream input register,
``u_stream_in.pin_q[38]``.

SRAM clock leads on the registers' mean at SS (FF): sums macro 14.0 (17.5)
ps, map macros 27.7 and 28.0 (15.3 and 15.1) ps, window banks 25.9 to 43.1
(13.6 to 27.3) ps, against 40 (24.2) ps. The map macros' write clocks run
24.5 ps after their read clocks at SS and 13.7 and 13.6 ps at FF, against
25 ps at SS.

``scan_en``
-----------

``scripts/scan_en_report.tcl`` on this run, in the shift mode: the enable
reaches all 9,617 scan flop SE pins, from its input buffer in 134.1 to 532.7
ps at SS (earliest and latest over both edges and both early and late
arrivals) and 75.3 to 308.4 ps at FF. Its worst slack against ``clk_core``
is 5,371.5 ps of setup and 95.0 ps of hold at SS, and 5,605.4 and 56.1 ps
at FF; against ``clk_reg`` 5,026.3 and 153.1 ps at SS, and 5,423.6 and 83.0
ps at FF.

Hold buffers
------------

``scripts/hold_buffers.tcl`` on the final database: map write inputs 14,
sums macro inputs 36, register data 319, scan inputs 49, logic inputs 319,
several groups 6; 743 in all. Counted with the buffers that they share with
other groups, register data inputs have 323 and logic inputs 327, against
release 1.0's 291 and 337.

Of the 319 at register data inputs, 258 serve the 132 stream input
registers (``u_stream_in.pin_q``), almost all of them two delay cells an
input, one on each side of the input buffer. That count was the same in
release 1.0 (261). The stream budgets count from the register that the
sign-off helper's ``at_mean_arrival`` names, the one nearest the tree's mean
at every corner; no register sits at the mean at both SS and FF, and the
chosen one lands about 16 ps before the FF mean. The stream input
registers, on the ungated leaves along the west edge below one branch net
of 150 um, land late at FF, where wire delay counts for more than at SS.
The rest of the rise against release 1.0 came at the global-route stage: 36
of its BUFx2 repairs went to stream input registers, against 6 in
release 1.0.

Attempts on the register data group
-----------------------------------

Each attempt ran in a scratch copy from route-8's placement (the same
database as route-10's and route-11's) through the tree stage and, where
named, global routing, on 3 or 4 threads. The unchanged flow on 4 threads
gave route-8's tree exactly (672 hold buffers, 283 at register data
inputs). Counts are ``scripts/hold_buffers.tcl``'s on the stage's database.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - change
     - register data / all
     - what else moved
   * - release 1.1's tree (route-8, route-10, route-11)
     - 283 / 672 after the tree, 319 / 743 after global route
     -
   * - ungated leaves more than 12 ps after the mean on a BUFx16f of their
       own at their centroid, fed from their branch buffer's input
     - 283 / 629 after the tree
     - the west leaves 7.4 ps earlier at SS; the gated subtrees follow the
       port registers' middle, so the tree's mean moved 12 ps earlier
   * - the same, with the early port registers delayed to 25 ps of the
       latest in place of 40
     - 265 / 622 after the tree, 265 / 643 after global route
     - sums macro inputs 48 against release 1.0's 42; the SRAM leads fell
       to 8.6 to 28.9 ps at SS against 40, since the tree's mean moved
       earlier than the SRAM feeds can lead it
   * - the same leaves, with the gated subtrees aimed at the ``s_axis``
       registers' mean
     - 283 / 621 after the tree
     - the stream input registers at the mean at SS, still 15.3 ps after
       it at FF
   * - the stream input registers' leaves on a BUFx16f fed from the tree
       net that brings them nearest the tree's mean at FF
     - 283 / 657 after the tree
     - their mean 11.3 ps earlier at FF (247.2 to 235.9 ps against 226.7);
       the next net up puts them 34.8 ps before the mean at SS. Two delay
       cells an input were still needed
   * - stream input buffers that miss the hold margin take a delay cell's
       master before the repair
     - 177 / 565 after the tree, 192 / 612 after global route
     - 131 input buffers became HB4xp67, one HB3xp67, one HB1xp67; cells
       49,816 at global route; setup and hold at global route as in route-8
       (+0.1 ps at SS, +10.0 ps at FF)

The last change is in commit 70950dc (``hub_input_hold`` in
``flow/clock_tree_post.tcl``), and its clean build is route-12. A variant of
the fifth row that took the earliest net within 25 ps of the mean at both
corners took no net at all, although the net of the fifth row was within
that window; the cause was not found, and the variant was dropped.
