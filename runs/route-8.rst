route-8: the clean build of release 1.1, SIGNOFF FAIL on one hold endpoint
==========================================================================

This run is ``make signoff HUB_RUN=route-8`` in a fresh clone of commit
8ea52f4 with an empty build folder, on 8 threads, with nothing edited while
it ran. It took 73 minutes from synthesis to the end of the project's own
checks. Its flow is route-7's with a buffer at every scan input and the
shift mode's reset crossing listed, and runs/signoff.csv held route-7's
figures, recorded by a ``--record`` run on route-7's database.

The sign-off command's own line::

    SIGNOFF FAIL hubnerite (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

with::

    fail hold/func/FF: -0.001842 ns (at least 0), s_axis_tvalid to u_stream_in.pin_valid_q$_SDFF_PP0_/D; 1 of 20099 endpoints miss, by 0.001842 ns in all
    fail hold/shift/FF: -0.001842 ns (at least 0), s_axis_tvalid to u_stream_in.pin_valid_q$_SDFF_PP0_/D; 1 of 29716 endpoints miss, by 0.001842 ns in all

The record check passed, so every recorded figure lies within 2% of
route-7's. Every project check passed on the same database: the floorplan
check (7 of 7), the slice check, ``FOUR-STATE PASS: 204 samples``, ``SCAN
PASS: 17 chains shift their exact length``, the SLVT and clock-tree targets
(5 of 5), and the checks of the hand-off views (abstract, both timing models
within 1.3 ps, 17 chains traced). ``make handoff`` wrote the views with
their manifest (run route-8, commit 8ea52f4).

``signoff run signoff/hubnerite.toml --release`` ran once on this database
(into a folder of its own) and ended with the same verdict,
``SIGNOFF FAIL``, failing ``slack`` as above.

What failed
-----------

The hold miss is at the stream input ``s_axis_tvalid``. Its register's clock
arrives about 40 ps after the tree's mean at FF, where the port budget
counts from, and the path is the input buffer and one AND2, both RVT. In
route-7 the same endpoint passed sign-off. The flow's own timing at the ECO
stage put it at -10.5 ps at FF, and the ECO's hold pass took it to -7.5 ps
with four swaps but can't go further, since the ECO only swaps flavours and
every cell on the path is already the slowest.

The ECO's threshold-voltage recovery did nothing in this run. Its log::

    vt_recover: figures before, 1 setup and 3 hold endpoints already under the margins (88 s)
    vt_recover: round 1, 15805 cells one step slower (97 s)
    vt_recover: round 1 pass 5, 4 paths under a margin, 14054 swaps undone (149 s)
    vt_recover: round 1: 15805 cells one step slower, 15805 of them undone, round withdrawn, setup WNS 9.9 ps, hold WNS -10.5 ps (161 s)

In pass 5 a path under its margin had no swapped cell on or beside it, and
the recovery then withdraws the whole round. A rerun with debug lines on a
copy found the path: the map macro's accumulate path to
``u_propagate.g_map[0].u_map.u_macro/wdata_in[43]``, at 9.9 ps before the
round and so already under the 10 ps margin, lost 1.57 ps through the load
of swapped flops on the clock tree. In route-7 the block had 15.1 ps of
setup before the recovery, and the same step swapped 13,988 cells. The
mended recovery and its effect on this block are in runs/route-9.rst. The ECO's summary after the stage also
printed a setup WNS of -1,138.9 ps with no failing setup endpoint, which
sign-off's setup (+9.9 ps at SS) does not bear out; the session's timing
after the undone round was not looked into further.

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-6 (1.0)
     - route-8 (1.1)
   * - cells, placed and routed
     - 52,718
     - 49,948
   * - cell area
     - 8,277.7 um2
     - 7,906.9 um2
   * - standard-cell power at TT, workload
     - 22.76 mW
     - 19.58 mW (-14.0%)
   * - clock buffers / registers / logic / hold buffers / gates
     - 7.72 / 9.83 / 5.01 / 0.16 / 0.04 mW
     - 4.66 / 9.87 / 5.00 / 0.01 / 0.04 mW
   * - standard-cell leakage at SS, 100 C
     - 0.726 mW
     - 0.685 mW
   * - block power at TT, with the macros' 35.8 mW
     - 58.6 mW
     - 55.4 mW
   * - hold buffers
     - 2,710 and 7 patch cells
     - 743 and 4 patch cells
   * - hold buffers at scan inputs
     - 2,019
     - 49
   * - ``clk_core`` insertion at SS, mean and latest
     - 351.8, 387.5 ps
     - 351.6, 374.9 ps
   * - ``clk_core`` insertion at FF, mean and latest
     - 213.2, 234.1 ps
     - 213.1, 240.6 ps
   * - ``clk_core`` skew at SS / FF
     - 53.2 / 36.2 ps
     - 62.9 / 51.7 ps
   * - clock-pin slew at TT (sign-off)
     - 21.9 ps
     - 43.7 ps
   * - port skew (sign-off)
     - 20.9 ps
     - 39.6 ps
   * - IR drop, VDD / VSS
     - 1.81% / 1.73%
     - 1.80% / 1.73%

Hold buffers of the final block by group (``scripts/hold_buffers.tcl``):
map write inputs 14, sums macro inputs 36, register data 319, scan inputs 49,
logic and other inputs 319, several groups 6.

SRAM clock leads on the registers' mean at SS (FF): sums macro 14.3 (17.7) ps,
map macros 28.0 and 28.3 (15.5 and 15.3) ps, window banks 26.2 to 43.5 (13.9
to 27.5) ps, against 40 (24.2) ps. The map macros' write clocks run 24.5 ps
after their read clocks at SS and 13.6 to 13.7 ps at FF, against 25 ps at SS.

The standard cells' power target (at most 21.6 mW) and the cell and area
targets are met by the tree and the re-stitched chains alone. The release
misses sign-off's hold by 1.8 ps at one endpoint, and it does not carry the
threshold-voltage recovery. Both stand in the pending list. Route-9 took
this run's routed block through the mended ECO stage, and sign-off's slack
check then passed (hold +1.9 ps at FF).
