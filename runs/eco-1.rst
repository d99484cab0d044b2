eco-1: dry run of the metal-only ECO stage on release 1.2, SIGNOFF PASS
=======================================================================

The dry run takes a change that keeps the function through the stage, on
release 1.2's final database, in a scratch build folder. Its patch is
runs/eco-1/change.eco and its sign-off configuration
runs/eco-1/hubnerite-eco-1.toml, which includes the project's configuration
and the same locked limits, and names the base's final database in
``[frozen]`` with ``base_layers``, ``pins``, ``outline`` and ``ports`` kept.
The base-layer reference is runs/release-1.2-base.ref, from route-15's
``make handoff``.

This record is the dry run's second run, on the extended stage: the change
file gained declared nets and connections between new cells, new cells map
in rounds, the stage's timing runs one corner a session and writes the map
macros' write data pins at its first and last step, and the hold repair
chooses delay cells by master and can delay a branch of the short path
instead of the failing input. The change gained a chain of two inverters.
The first run's account is kept at the end.

What ran, on 8 threads, on commit 1fc76b6 with the stage's changes in the
working tree: ``make gds`` rebuilt release 1.2 into the base folder, and the
stage's start check found its base layers equal to the reference (126,913
instances, SHA-256 932fa57d...). Its own summary reads the same worst slacks
as route-15 (10.0 ps setup at SS, 6.9 ps hold at FF). Then ``make
eco-dryrun``. The stage passed to its end (``spares: passed``, ``metal-eco:
eco-1 done``), but the make rule stopped on its last line, which printed
the two map tables with ``tail -2`` and two files; that line now reads
``tail -n 2``, and ``make eco-dryrun-checks`` ran on the stage's database.
Its line::

    SIGNOFF PASS hubnerite-eco-1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed against the rows that the first run wrote (17
figures, each within 2%; the worst setup and hold slack, 10.4 and 5.7 ps,
are the recorded ones), so the run needed no ``--record`` and
runs/signoff.csv is unchanged. The shift simulation (``SCAN PASS: 17 chains
shift their exact length``) and the chain list check (17 chains, 9,705 scan
flops, 9,705 listed) passed, and ``eco-dryrun: passed``.

The change
----------

The patch clones two registers into spare flops of their own domain, each
clone taking its register's data net and part of its load, copies one NAND2
into a spare NAND2 that takes one of its loads, and puts two spare
inverters in series between the net ``_14108_`` of the register unit and
one of its loads, through the declared net ``eco_chain``::

    cell chain_a INVx1_ASAP7_75t_R
    cell chain_b INVx1_ASAP7_75t_R
    net eco_chain
    connect chain_a/A _14108_
    connect chain_a/Y eco_chain
    connect chain_b/A eco_chain
    move _71205_/B chain_b/Y

The stage mapped each new cell onto the nearest free spare of the same
Liberty function and domain. Every cell joins a placed pin, so all five
were ready in the first round; ``chain_b`` mapped after ``chain_a`` and
took the place of its spare into account:

.. list-table::
   :header-rows: 1

   * - new cell
     - copies or carries
     - spare, distance to its pins
     - loads moved
   * - ``error_clone``, ``clk_core``
     - ``u_ctrl.error_count_q[2]``
     - ``spare_c04_00_sdfhx1``, 9.9 um
     - ``_71693_/A``, ``_71648_/B``
   * - ``done_clone``, ``clk_reg``
     - ``u_regs.done_count_q[15]``
     - ``spare_r01_00_sdfhx1``, 5.0 um
     - ``_71223_/A``
   * - ``nand_copy``
     - the NAND2 ``_47109_``
     - ``spare_c24_02_nand2x1``, 9.7 um
     - ``_47112_/A2``
   * - ``chain_a``
     - ``_14108_`` inverted, onto ``eco_chain``
     - ``spare_r01_12_invx1``, 2.8 um
     - none
   * - ``chain_b``
     - ``eco_chain`` inverted, onto ``eco_chain_b_Y``
     - ``spare_r01_13_invx1``, 2.2 um
     - ``_71205_/B``

The spare flops' outputs already carry their scan chains, so the clones'
loads joined those nets (``spare_c04_00_sdfhx1_scan_out`` and
``spare_r01_00_sdfhx1_scan_out``), as in the first run. No cell was added,
removed, moved or resized, and the fill is as it was.

Spares after the change (``make check-spares`` with used spares allowed):
924 in 44 islands, 5 used, 919 left; island r01 holds 3 used and 18 left,
islands c04 and c24 1 used and 20 left each. The worst register distance
to a full island of its domain is 27.9 um (``clk_core``) and 27.6 um
(``clk_reg``), as after the first run.

Routing
-------

The incremental global route rerouted 17 nets, three more than the first
run: ``_14108_``, ``eco_chain`` and ``eco_chain_b_Y``. The detailed
router's first attempt stopped again with ``DRT-1231`` at
``u_search.g_lane[11].u_lane.negative_q[0]/SI`` on the untouched scan net
``_08249_``, which then lost its wires too, and the second attempt ran its
64 passes. It left 228 markers on 94 untouched nets, all of them on nets
with the clock tree's non-default rule, and none on the change's nets or
spares, the same count as in the first run. Fill, 71,581 cells, went back
by name, and the base-layer list ended with the release's SHA-256.
Sign-off's frozen check: base_layers, pins, outline and ports 0 changes
each; cells added, removed, resized and moved 0; 140 nets whose wires
differ from the release (137 in the first run). Its DRC ran the deck's 258
rules on 65 of the die's 322 windows with no marker outside the 16 rules
that stock blocks break too.

Timing
------

The stage's own timing, one corner a session, found no setup miss at SS and
no input under the 5 ps hold margin at FF, so the repair phase did not run:
``fast ... hold WNS 5.7 ps`` and ``slow setup WNS 10.4 ps``. Sign-off's worst
slack before (route-15) and after (both runs), in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - route-15
     - eco-1, first run
     - eco-1, this run
   * - func SS setup
     - 10.0
     - 10.4
     - 10.4
   * - func FF hold
     - 6.9
     - 5.7
     - 5.7
   * - func TT setup / hold
     - 200.4 / 12.4
     - 200.8 / 13.1
     - 201.2 / 13.1
   * - func FF setup
     - not recorded
     - 285.3
     - 284.5
   * - shift SS setup
     - 40.7
     - 41.3
     - 41.5
   * - shift FF hold
     - 6.9
     - 5.7
     - 5.7

The end points are those of the first run: the worst setup at SS is
``u_propagate.u_weight.part[20]``, and the worst hold at FF, in both modes,
is the path from ``u_propagate.g_map[0].odd_part_q[2]`` to the map macro's
``wdata_in[26]``, which the change does not touch.

Setup at SS and hold at FF through the touched pins, in sessions of one
corner each on the flow's SPEF of the rebuilt base and of this run:

.. list-table::
   :header-rows: 1

   * - pin
     - base setup / hold
     - eco-1 setup / hold
   * - ``_71205_/B`` (behind the chain)
     - 4,411.4 / 97.1
     - 4,382.2 / 109.2
   * - ``_71693_/A``
     - 550.4 / 71.0
     - 577.1 / 67.4
   * - ``_71648_/B``
     - 763.0 / 59.2
     - 788.2 / 56.1
   * - ``_71223_/A``
     - 4,557.4 / 122.4
     - 4,601.9 / 110.1
   * - ``_47112_/A2``
     - 560.7 / 118.9
     - 583.7 / 112.5

The chain costs its load 29.2 ps at SS and gives it 12.1 ps more hold at
FF.

Map macro write data pins
-------------------------

The stage now writes the write data pins of the two map macros at its first
and last timing step (scripts/map_write_timing.tcl, also ``make
map-write-timing``): FF hold and SS setup for each of the 128 pins, in a
session of its own for each corner. 32 pins are on no timed path. On the
base and on this run:

.. list-table::
   :header-rows: 1

   * - pin
     - base hold FF / setup SS
     - eco-1 hold FF / setup SS
   * - ``g_map[0]`` ``wdata_in[26]``
     - 6.9 / 26.4
     - 5.7 / 26.4
   * - ``g_map[0]`` ``wdata_in[0]``
     - 7.3 / 46.6
     - 6.2 / 46.2
   * - ``g_map[0]`` ``wdata_in[25]``
     - 8.3 / 23.1
     - 7.1 / 23.1
   * - ``g_map[0]`` ``wdata_in[45]``
     - 10.0 / 28.1
     - 8.8 / 28.1
   * - ``g_map[1]`` ``wdata_in[0]`` (worst setup)
     - 11.4 setup
     - 12.9 setup

The worst hold is the same path as before, from
``u_propagate.g_map[0].odd_part_q[2]`` to ``wdata_in[26]`` of the first
map macro. Every one of the 96 timed pins lost between 0 and 2.2 ps of
hold at FF, and their setup at SS moved by -0.4 to +2.4 ps. The change
touches none of these paths, and a shift of all the pins of both macros
alike points at their clocks rather than at the data; we did not trace it.
The repair phase would not reach these pins at the 5 ps margin.

In a session of its own the fast corner reads the same worst hold as the
flow's final summary, which loads both corners (6.9 ps on the base), but
its worst setup at FF is 161.5 ps against 173.3 ps there, which is why
every timing session of the stage now holds one corner.

Hold repair, tried on a scratch copy
------------------------------------

The repair phase had never run on a real database. We ran ``make
metal-eco-finish`` on a scratch copy of the rebuilt base, as if its change
phase had run, in a build folder outside the repository, with
``ECO_HOLD_MARGIN=8.5``, which lists seven inputs at FF. Its first attempt
stopped at the map table, whose first version missed a bracket; the second
went on to the repair.

The timing step wrote, for each, its hold slack at FF, its setup slack at
SS, the delay of each delay kind at SS tried ahead of it (HB3xp67 54 to 95
ps, HB1xp67 23 to 64 ps, BUFx2 21 to 40 ps, the most ahead of a macro
pin), and the inputs of its short path with their setup slack. The repair
planned an HB3xp67 for every one of the seven, the slowest kind first, and
put three of them on a branch, since the three map macro write data pins
have too little setup slack at SS for an HB3xp67 ahead of them (26.4, 46.6
and 23.1 ps against about 100 ps)::

    hold: ...g_map\[0\].u_map.u_macro/wdata_in[26] (6.9 ps at FF, setup 26.4 ps at SS)
        behind spare_c31_18_hb3xp67 (HB3xp67_ASAP7_75t_L), 8.3 um away, on the branch
        from _59377_/Y to _59379_/A2 (setup 396.7 ps at SS against 103.7 ps)
    hold: ...g_map\[0\].u_map.u_macro/wdata_in[0] (7.3 ps at FF, setup 46.6 ps at SS)
        behind spare_c31_17_hb3xp67 ..., on the branch from _59605_/Y to _59612_/A1
    hold: u_decide.multiplier_q\[4\]$_DFFE_PP_/D (7.8 ps at FF, setup 354.6 ps at SS)
        behind spare_c28_17_hb3xp67 ..., ahead of the input (setup 354.6 ps at SS against 64.9 ps)
    hold: ...g_map\[0\].u_map.u_macro/wdata_in[25] (8.3 ps at FF, setup 23.1 ps at SS)
        behind spare_c32_18_hb3xp67 ..., on the branch from _59383_/Y to _59384_/C

The other three are ``u_propagate.u_divider.g_stage[0].quotient_q[2]/D``,
``u_propagate.g_map[0].forward_word_q[18]/SI`` and the sums macro's
``wdata_in[39]``, each ahead of the input. The cost set against the setup
slack is the delay at SS plus 1.1 ps for each micron to the spare. On
``wdata_in[26]`` the branch taken is the second input back from the pin:
the last gate's input ``_59842_/A2`` carries the pin's long path (26.4 ps,
the pin's own slack), while ``_59379_/A2`` has 396.7 ps.

The repair's report lines above come from a second copy of the same start
and hold list, stopped once the plan was written; the plan does not depend
on the route. The first copy's detailed route started from 485 markers (the
dry run's started from 270) and was at 456 after two passes when the
kernel's out-of-memory killer stopped it in its fourth pass (exit 137),
with the dry run's sign-off and other sessions running beside it. The
repaired block was therefore neither routed to its end nor timed on its
extraction, and its final timing step, GDS and spare check did not run; the
route has to be tried again on a machine with the memory to itself.

To see what the plan does to timing, we applied it to the base in memory,
in one session for each corner on the base's SPEF, with the new nets
carrying pin loads only; without their wires the figures lean a little
towards setup and against hold:

.. list-table::
   :header-rows: 1

   * - input
     - hold at FF, before / after
     - setup at SS, before / after
   * - ``g_map[0]`` ``wdata_in[26]`` (branch)
     - 6.9 / 14.4
     - 26.4 / 26.4
   * - ``g_map[0]`` ``wdata_in[0]`` (branch)
     - 7.3 / 16.2
     - 46.6 / 46.6
   * - ``g_map[0]`` ``wdata_in[25]`` (branch)
     - 8.3 / 11.7
     - 23.1 / 23.1
   * - ``u_decide.multiplier_q[4]/D``
     - 7.8 / 32.9
     - 354.6 / 297.5
   * - ``u_divider.g_stage[0].quotient_q[2]/D``
     - 7.8 / 31.7
     - 826.9 / 780.8
   * - ``g_map[0].forward_word_q[18]/SI``
     - 8.0 / 32.0
     - 864.7 / 816.2
   * - sums macro ``wdata_in[39]``
     - 8.0 / 31.1
     - 684.6 / 636.9

On the branches the delay reaches the short path and leaves each pin's
setup slack as it was, where a cell ahead of the pin would have cost it 40
to 95 ps that it does not have. The block's worst setup at SS stays 10.0 ps,
and its worst hold at FF becomes 8.5 ps, the next input at the margin.

Checks of the stage not yet seen failing
----------------------------------------

The checks of the change file, of the hold list and of the timing step were
seen failing on bad inputs (Project checks and their failing inputs), the
new ones included. These were not: the limit of four router attempts after
``DRT-1231``, a ``DRT-1231`` pin that names no net, a fill count that
disagrees with the base-layer list, the timing step's setup miss at SS, its
stops for a missing spare delay kind, a trial delay that reads 0 ps, a pin
of the fast session that the slow one can't find and a hold path that does
not pass its startpoint, and the map table's stops for a block without map
macros and a pin without a slack. A branch that two hold misses share,
which the repair delays once, has not come up. The repair phase has not yet
been routed to its end on a real block (above).

The first run
-------------

The first run (commit 00a6211 for the change phase and 663eb03 for the
rest, on route-15's own database) had the three cells above without the
chain. It rerouted 14 nets, needed the same second router attempt, left the
same 228 markers, and ended ``SIGNOFF PASS hubnerite-eco-1: 28 passed; not
applicable: lock, antenna, rebuilt, levels, faults, record`` once its record
rows had been written with ``--record``; a whole ``make eco-dryrun`` from a
fresh clone then passed with the record check (29 passed). Its shift
simulation (17 chains) and chain list check (9,705 scan flops) passed.
Sign-off's frozen check counted 137 nets whose wires differ from the
release, since the router also reroutes neighbours of the nets that it
works on.
