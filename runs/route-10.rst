route-10: the clean build of the mended recovery
================================================

This run is ``make signoff HUB_RUN=route-10`` in a fresh clone of commit
787e854 with an empty build folder, on 8 threads, with nothing edited while
it ran. It took 75 minutes from synthesis to the end of the project's own
checks. Its flow is route-8's with the threshold-voltage recovery mended as
in runs/route-9.rst, and runs/signoff.csv still held route-7's figures.

The sign-off command's own line::

    SIGNOFF FAIL hubnerite (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

with::

    fail pending/hold/func/FF: nothing fails under the pending row hubnerite:slack:hold/func/FF: remove the row
    fail pending/hold/shift/FF: nothing fails under the pending row hubnerite:slack:hold/shift/FF: remove the row

So every timing item passed, and what failed were the two pending rows that
route-8's hold miss had needed; the check asks for a row to go once nothing
fails under it. The record check passed (17 of 17). Every project check
passed on the same database: the floorplan check (7 of 7), the slice check
(2,110 registers, largest distance 0.000 um), ``FOUR-STATE PASS: 204
samples``, ``SCAN PASS: 17 chains shift their exact length``, the SLVT and
clock-tree targets (5 of 5) and the checks of the hand-off views.

Synthesis to detailed routing gave the same database as route-8's, and the
ECO stage the same as route-9's: its recovery moved 14,032 cells one step
slower in three rounds, and sign-off's figures equal route-9's (setup +8.3
ps at SS, hold +1.9 ps at FF at ``s_axis_tvalid``, 54.846 mW). SLVT cells
fell from 4,102 to 761 (1.5%).

The rows were removed in the next commit, and its clean build is route-11
(runs/route-11.rst).
