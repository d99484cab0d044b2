route-19: clean build of release 1.4
====================================

A fresh clone of commit 247a809 (the commit with route-18's record rows) ran
``make signoff HUB_RUN=route-19`` with no build folder, on 8 threads. Every
stage up to the routed database (5_3_fillcell.odb) ran once from that clone,
and its tree and global route summaries equal route-18's byte for byte.

The ECO stage then stopped three times in its swap passes, right after the
setup pass, with OpenSTA crashes in the path search (``Signal 6 received``
on an assertion in its edge table twice, then ``Signal 11`` in
``sta::Path::vertex`` with the passes on one thread). route-18 had passed
the same point with the same figures. The cause is in flow/eco.tcl: each
pass read its second path end after the first path's swaps or slack
queries, and OpenSTA's path ends are stale by then. The passes now read the
cells of every path first (commit 873a924; commit 2ee46e0 had tried one
thread before the cause was found). The clone was updated to commit 873a924
with ``git pull`` and ``make signoff`` was run again in it. Only the ECO
stage's key had changed, so the stages before it were kept and the stage
and everything after it ran again.

The run ended ``signoff: passed``::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS hubnerite: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

followed by ``check_slices: 2110 registers checked, 0 problems``,
``FOUR-STATE PASS``, ``SCAN PASS: 17 chains shift their exact length``,
``check_targets: 5 passed``, ``check_sync_flavour: 18 synchronizer stage
flops keep their synthesized flavour``, the damaged copy failing as it must,
and ``handoff checks: passed`` with both delivered SDCs read without the
sign-off installation. The lock check had no locked files to compare in the
folder of this clone, so it was not applicable there; route-18 passed it on
the same tree.

Its final netlist, hand-off netlist, abstract LEF, pin order, scan chain
list, delivered SDCs and base-layer reference equal route-18's byte for
byte, and its sign-off figures are route-18's (setup +10.3 ps at SS, hold
+6.1 ps at FF, 55.05 mW, 310,001 um of wire, 50,989 cells). The ECO stage's
fix therefore changes no result, and route-18's record rows stand.

``signoff run --release`` ran once on route-18's database, whose netlist and
base layers are these, and not on this clone's: ``SIGNOFF PASS hubnerite: 29
passed``, record and lock included.
