route-6: the clean build, SIGNOFF PASS
======================================

This run is ``make signoff HUB_RUN=route-6`` in a fresh clone of commit
edbe36e with an empty build folder, on 8 threads, with nothing edited while
it ran. It took 64.5 minutes from synthesis to the end of the project's own
checks. Its flow is route-5's with the hold patch after the tree.

The sign-off command's own line::

    SIGNOFF PASS hubnerite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check passed on the same database: the floorplan check (7 of
7), the slice check, the four-state simulation, the shift through all 17
chains, the SLVT and clock-tree targets, and the checks of the hand-off
views (abstract, both timing models, scan chains), and the target ended
``signoff: passed``. A second run on the same database with ``--record``
wrote runs/signoff.csv, and a third with ``--release`` is recorded below.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - cells
   * - after the tree, before repair
     - -45.3 ps
     - -58.7 ps
     - 49,981
   * - after the tree's repair and the hold patch
     - -0.5 ps (1 endpoint)
     - +1.5 ps
     - 52,594
   * - global route
     - +0.2 ps
     - +5.5 ps
     - 52,718
   * - detailed route, ECO, final
     - +9.5 ps
     - +0.3 ps
     - 52,718

The repair after the tree printed ``RSZ-0064`` and left four endpoints below
0 ps at FF, the map macros' write data, as in route-5. The patch then
mended them::

    Hold patch: round 1, 4 delay cells on 4 paths
    Hold patch: round 2, 2 delay cells on 2 paths
    Hold patch: round 3, 1 delay cells on 1 paths
    Hold patch: 7 delay cells, 0 endpoints still below 0 ps of hold slack

``RSZ-0064`` itself still appears, since the repair aims at 10 ps of hold
margin and some endpoints end between 0 and 10 ps. The tree stage leaves no
hold endpoint below 0 ps. Detailed routing ended with 0 markers, and the ECO
stage had nothing to repair.

Hold buffers: 2,606 after the tree (scripts/hold_buffers.tcl, the same table
as route-5's), 7 patch cells, and 2,710 in the final block (14 at the map
write inputs, 42 at the sums macro, 271 at register data inputs, 2,019 at
scan inputs, 239 at logic inputs, 125 serving more than one group). Of the
final block's repair cells, 2,600 are HB4xp67 from the tree stage, 112 are
BUFx2 from the global-route stage, where the hold cells stay barred, and 5
are the patch's HB2xp67 and HB3xp67. Against route-3's 4,451 BUFx2 the
count fell by 39%, and the cells' area from 324 to 274 um2. At the scan
inputs one HB4xp67 now serves each endpoint (1,934 cells for 1,929 after the
tree), where route-3 placed 2,692 BUFx2 for 1,954. The hold cells therefore
stay freed for the tree stage's repair.

Clock-pin slew, largest at each corner:

.. list-table::
   :header-rows: 1

   * - corner
     - slew
     - register
     - net
   * - SS
     - 29.5 ps
     - ``u_decide.beat_q[10]``
     - ``clknet_leaf_33_u_decide.gated_clk``
   * - TT (sign-off, limit 60 ps)
     - 21.9 ps
     - ``u_decide.beat_q[10]``
     - the same
   * - FF
     - 18.2 ps
     - ``u_decide.beat_q[10]``
     - the same

SS and FF come from a session of each corner alone on the final database and
its SPEF.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-3
     - route-6
   * - setup at SS, func
     - +2.2 ps
     - +11.3 ps (map macro 0, ``rdata_out[25]`` to ``wdata_in[24]``)
   * - hold at FF
     - +1.3 ps
     - +0.3 ps
   * - clock slew at TT
     - 64.8 ps (fail)
     - 21.9 ps
   * - rtl check
     - 2,481 next states not matched (pending)
     - passed, 3 of 30,051 points on random simulation
   * - cells placed and routed
     - 55,054
     - 52,718
   * - hold buffers
     - 4,451
     - 2,710 and 7 patch cells
   * - IR drop, VDD / VSS
     - 1.80% / 1.73%
     - 1.81% / 1.73%
   * - power at TT, workload
     - 58.6 mW
     - 58.6 mW
   * - SLVT share
     - 7.2%
     - 8.1%

Release run
-----------

``signoff run signoff/hubnerite.toml --release`` ran once on route-6's
database, after the ``--record`` run had written runs/signoff.csv, and ended::

    SIGNOFF PASS hubnerite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its notes are those of the sign-off run: four surviving mutants, which
doc/plan.rst (Verification) reads as unable to change an output, 3 of
30,051 compare points of the rtl check on random simulation, and the
estimates that rest on the SRAMs' typical-only views.
