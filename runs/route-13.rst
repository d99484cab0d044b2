route-13: the clean build of release 1.1, SIGNOFF PASS
======================================================

This run is ``make signoff HUB_RUN=route-13`` in a fresh clone of commit
709cd28 with an empty build folder, on 8 threads, with nothing edited while
it ran. It took 70 minutes from synthesis to the end of the project's own
checks. Its flow is route-12's with every stream input buffer aimed at the
hold margin plus 25 ps (``hub_input_hold`` in ``flow/clock_tree_post.tcl``):
132 input buffers became HB4xp67, one HB2xp67 (``m_axis_tready``) and one
HB1xp67 (``s_axis_tvalid``, whose hold at FF at the tree stage rose from
13.0 to 44.0 ps). runs/signoff.csv held route-7's figures. Release 1.1 is
this run.

The sign-off command's own line::

    SIGNOFF PASS hubnerite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed (17 of 17). ``make signoff`` ended ``signoff:
passed``: the floorplan check (7 of 7), the slice check, ``FOUR-STATE PASS:
204 samples``, ``SCAN PASS: 17 chains shift their exact length``, the SLVT
and clock-tree targets (5 of 5) and the checks of the hand-off views all
passed on the same database, and ``make handoff`` wrote the views with
their manifest (run route-13, commit 709cd28).

``signoff run signoff/hubnerite.toml --release`` ran once on this database,
into a folder of its own, and ended ``SIGNOFF PASS hubnerite: 29 passed``.

The flow's own final timing reads +6.3 ps of hold at FF and +10.1 ps of
setup at SS, with no failing endpoint.

Worst slack of each mode at each corner (``scripts/slack_table.py``):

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
     - 10.1
     - ``u_propagate.g_map[1].forward_hit_q$_SDFF_PP0_/QN``
     - ``u_propagate.g_map[1].u_map.u_macro/wdata_in[10]``
   * - func
     - SS
     - hold
     - 23.7
     - ``u_propagate.g_map[0].forward_word_q[2]$_DFF_P_/QN``
     - ``u_propagate.g_map[0].forward_word_q[0]$_DFF_P_/SI``
   * - func
     - TT
     - setup
     - 196.3
     - ``u_propagate.g_map[0].u_map.u_macro/rdata_out[1]``
     - ``u_propagate.g_map[0].u_map.u_macro/wdata_in[1]``
   * - func
     - TT
     - hold
     - 15.5
     - ``u_propagate.g_map[0].forward_word_q[2]$_DFF_P_/QN``
     - ``u_propagate.g_map[0].forward_word_q[0]$_DFF_P_/SI``
   * - func
     - FF
     - setup
     - 280.8
     - ``m_axis_tready``
     - ``u_stream_out.m_axis_tdata[6]$_DFFE_PP_/D``
   * - func
     - FF
     - hold
     - 7.7
     - ``u_search.sums_data[50]$_SDFF_PN0_/QN``
     - ``u_decide.u_sums.u_macro/wdata_in[50]``
   * - shift
     - SS
     - setup
     - 6.2
     - ``rst_core_n``
     - ``u_stream_in.skid_valid_q[1]$_SDFF_PP0_/D``
   * - shift
     - SS
     - hold
     - 23.7
     - ``u_propagate.g_map[0].forward_word_q[2]$_DFF_P_/QN``
     - ``u_propagate.g_map[0].forward_word_q[0]$_DFF_P_/SI``
   * - shift
     - TT
     - setup
     - 260.9
     - ``rst_core_n``
     - ``u_search.reference_sum_q[88]$_SDFFE_PP0P_/D``
   * - shift
     - TT
     - hold
     - 15.5
     - ``u_propagate.g_map[0].forward_word_q[2]$_DFF_P_/QN``
     - ``u_propagate.g_map[0].forward_word_q[0]$_DFF_P_/SI``
   * - shift
     - FF
     - setup
     - 384.9
     - ``rst_core_n``
     - ``u_search.reference_sum_q[88]$_SDFFE_PP0P_/D``
   * - shift
     - FF
     - hold
     - 7.7
     - ``u_search.sums_data[50]$_SDFF_PN0_/QN``
     - ``u_decide.u_sums.u_macro/wdata_in[50]``

Power
-----

``make power-table`` at TT on the workload: 54.845 mW in all, 35.825 mW of
it the macros with the 13.2 mW of estimates. The standard cells draw 19.02
mW, 16.4% under release 1.0's 22.76 mW: clock buffers 4.618 mW (698
cells), clock gates 0.043, registers 9.493, hold buffers 0.006 (635 cells,
the 4 hold patch cells included), combinational logic 4.860. Standard-cell
leakage is 0.026 mW at TT and 0.231 mW at SS (SLVT 0.074 mW in 785 cells,
LVT 0.071 in 3,367, RVT 0.087 in 45,684), against release 1.0's 0.726 mW at
SS. The threshold-voltage recovery moved 13,878 cells one step slower.

Clock tree
----------

``make clock-report``: ``clk_core`` has 709 tree cells in 13 levels and 525
leaf nets (17.9 registers a leaf) on 16,356 um of clock wire. Its registers
lie from 312.3 to 375.1 ps at SS (mean 351.6, skew 62.8) and from 189.0 to
240.6 ps at FF (mean 213.0, skew 51.7); a TT session of the same script
gives a mean of 262.7 ps (233.1 to 287.8). ``clk_reg``'s mean is 108.5,
81.1 and 65.9 ps at SS, TT and FF. Sign-off's clock check gives 43.5 ps of
clock-pin slew at TT (limit 60) and 39.3 ps of port skew (limit 50).

SRAM clock leads on the registers' mean at SS (FF): sums macro 15.1 (18.3)
ps, map macros 28.0 and 28.4 (15.4 and 15.4) ps, window banks 26.3 to 43.4
(13.9 to 27.5) ps, against 40 (24.2) ps. The map macros' write clocks run
24.5 ps after their read clocks at SS and 13.6 ps at FF, against 25 ps at
SS.

``scan_en``
-----------

``make scan-en-report``, in the shift mode: the enable reaches all 9,617
scan flop SE pins, from its input buffer in 134.2 to 532.6 ps at SS
(earliest and latest over both edges and both early and late arrivals) and
76.0 to 310.1 ps at FF. Its worst slack against ``clk_core`` is 5,369.1 ps
of setup and 84.1 ps of hold at SS, and 5,603.9 and 53.7 ps at FF; against
``clk_reg`` 5,026.2 and 133.3 ps at SS, and 5,421.8 and 77.4 ps at FF.

Hold buffers
------------

``scripts/hold_buffers.tcl`` on the final database: map write inputs 14,
sums macro inputs 36, register data 208, scan inputs 49, logic inputs 318,
several groups 6; 631 in all (route-11: 743). Counted with the buffers that
they share with other groups, register data inputs have 212 and logic inputs
323, against release 1.0's 291 and 337. The 134 stream input buffers that
are delay cells are port buffers and are not counted. The logic group
stays over release 1.0's 239 by the count of buffers that serve it alone:
release 1.0 had 93 buffers that served logic and scan inputs together, and
after the re-stitch every scan input has a buffer of its own. No attempt
aimed at that group alone was made.

The block has 49,836 cells and 7,899.4 um2 of cell area, against release
1.0's 52,718 and 8,277.7 um2.
