route-12: stream input buffers as delay cells, SIGNOFF FAIL on one hold endpoint
================================================================================

This run is ``make signoff HUB_RUN=route-12`` in a fresh clone of commit
70950dc with an empty build folder, on 8 threads, with nothing edited while
it ran (70 minutes from synthesis to the end of the project's own checks). Its flow is route-11's with one
change aimed at the hold buffers at register data inputs: before the tree
stage's repair, each stream input buffer whose output missed the 10 ps hold
margin took the master of the largest delay cell whose delay its path still
needed (``hub_input_hold`` in ``flow/clock_tree_post.tcl``, runs/route-11.rst
for the scratch runs that led to it). 131 input buffers became HB4xp67, one
HB3xp67 and one HB1xp67.

The sign-off command's own line::

    SIGNOFF FAIL hubnerite (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

with::

    fail hold/func/FF: -0.002476 ns (at least 0), s_axis_tvalid to u_stream_in.pin_valid_q$_SDFF_PP0_/D; 1 of 20099 endpoints miss, by 0.002476 ns in all
    fail hold/shift/FF: -0.002476 ns (at least 0), s_axis_tvalid to u_stream_in.pin_valid_q$_SDFF_PP0_/D; 1 of 29716 endpoints miss, by 0.002476 ns in all

The record check passed (17 of 17), and every project check passed on the
same database (floorplan 7 of 7, slices, four-state, scan shift, targets 5
of 5, the checks of the views).

What it gained
--------------

``scripts/hold_buffers.tcl`` on the final database: map write inputs 14,
sums macro inputs 36, register data 208, scan inputs 49, logic inputs 319,
several groups 6; 632 in all, against route-11's 743. The register data
group is under release 1.0's 271. The block has 49,837 cells and 7,899.5
um2 of cell area, against route-11's 49,948 and 7,906.9, and sign-off's
power is 54.849 mW (route-11: 54.846). The 133 input buffers that became
delay cells are counted with the port buffers, not with the hold buffers.

What failed
-----------

The endpoint is the one that route-8 missed. Its path is ``s_axis_tvalid``,
its input buffer and one AND2. It had 13.0 ps of hold at FF at the tree
stage, over the margin, so its input buffer was left alone and no delay cell
went on it. Once routed, the AND2 is 8 ps faster than the placement's
estimate, and the register that the port budgets count from lands 8.5 ps
earlier against ``pin_valid_q``'s clock, so sign-off read -2.5 ps. The
swap-only ECO can't mend it, since every cell on the path is already RVT.
The next commit (709cd28) aims every stream input buffer at the margin plus
25 ps and takes the delay cell nearest that goal; its clean build is
route-13.

Worst slack of each mode at each corner, sign-off's: func setup +10.2 /
+187.6 / +273.5 ps at SS / TT / FF, hold +19.8 / +7.5 / -2.5 ps; shift setup
+7.8 / +264.1 / +389.2 ps, hold +19.8 / +7.5 / -2.5 ps.
