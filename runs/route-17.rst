route-17: clean make signoff of releases 1.2 and 1.3
====================================================

A fresh clone of commit abc88dd (the commit that holds eco-3's record rows)
ran ``make signoff HUB_RUN=route-17`` with no build folder, on 8 threads,
with nothing edited while it ran (08:10 to 10:23). It rebuilt release 1.2,
signed it off with its project checks, and then ran ``make eco-signoff``:
the patched copy, its synthesis, the change file against the committed one
with its SAT proof, the stage with release 1.3's change, and ``make
eco-checks``. Its last line is ``signoff: passed``.

Release 1.2 part::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS hubnerite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

followed by the floorplan check (7 passed), spares, ``FOUR-STATE PASS``,
``SCAN PASS: 17 chains shift their exact length``, the targets (5 passed)
and the hand-off checks. The base-layer reference of its views equals
runs/release-1.2-base.ref apart from the header line.

Release 1.3 part::

    eco_regs_equiv: passed, 7 registers (before the layout)
    metal_eco: change phase done, 58 spares used, 118 nets rerouted
    eco_regs_equiv: passed, 7 registers (on the ECO's final netlist)
    PASS  record       17 of 17 items passed
    SIGNOFF PASS hubnerite-map-saturation: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eco-checks: passed

The stage's report, the ECO's final netlist and route-17's release 1.2
netlist are byte for byte those of route-16 and eco-3, and the ECO's
abstract LEF, pin order and base-layer reference equal both release 1.2's
views and eco-3's. The GDS files differ in bytes, as each carries its write
date. ``make eco-handoff-compare`` came after this commit, so the comparison
of the views was made by hand (``cmp``) on route-17's build folder.
