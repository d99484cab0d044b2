eco-1: dry run of the metal-only ECO stage on release 1.2, SIGNOFF PASS
=======================================================================

The dry run takes a change that keeps the function through the stage, on
release 1.2's final database (route-15), in a scratch build folder whose
base results are route-15's. Its patch is runs/eco-1/change.eco and its
sign-off configuration runs/eco-1/hubnerite-eco-1.toml, which includes the
project's configuration and the same locked limits, and names route-15's
final database in ``[frozen]`` with ``base_layers``, ``pins``, ``outline``
and ``ports`` kept. The base-layer reference is runs/release-1.2-base.ref,
from route-15's ``make handoff``.

What ran, on 8 threads, at commit 00a6211 for the change phase and 663eb03
for the rest (the only change between them is the 5_route.sdc copy of the
stage's make rule, which the final report's SDC copy needs): ``make
metal-eco ECO=eco-1 ECO_CHANGE=runs/eco-1/change.eco`` up to the end of its
change phase, which passed, then ``make metal-eco-finish ECO=eco-1`` and
``make eco-dryrun-checks``. The sign-off's record check then had no rows of
its own, so ``signoff run runs/eco-1/hubnerite-eco-1.toml -D
results=build/flow/results/asap7/hubnerite/eco-1 --record`` ran once on the
stage's database and runs/signoff.csv holds its rows (``hubnerite-eco-1``);
the release's rows are unchanged. Its line::

    SIGNOFF PASS hubnerite-eco-1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The run before it, with the same database and no rows yet, ended
``SIGNOFF FAIL hubnerite-eco-1 (not signed off): 28 passed; failed:
record``, with every other check as above. The lock check has nothing to
compare in the scratch folder. The shift simulation (``SCAN PASS: 17 chains
shift their exact length``) and the chain list check (17 chains, 9,705 scan
flops, 9,705 listed) passed on the stage's database. A second, whole ``make
eco-dryrun`` ran afterwards in another scratch folder, from a fresh clone of
commit 663eb03 that took the record rows (commit 7c4fcb3) before its checks
began. It wrote the same stage report and the same final netlist, and ended
``SIGNOFF PASS hubnerite-eco-1: 29 passed; not applicable: lock, antenna,
rebuilt, levels, faults`` with the record check passing, then ``SCAN PASS:
17 chains shift their exact length``, ``scan chains: passed`` and
``eco-dryrun: passed``.

The change
----------

The patch clones two registers into spare flops of their own domain, each
clone taking its register's data net and part of its load, and copies one
NAND2 into a spare NAND2 that takes one of its loads. The stage mapped each
onto the nearest free spare of the same Liberty function and domain:

.. list-table::
   :header-rows: 1

   * - new cell
     - copies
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

Cells touched: the three spares (their inputs left their tie nets, and
they are no longer dont_touch), and the four load pins that moved. No cell
was added, removed, moved or resized, and the fill is as it was.

Spares after the change (``make check-spares`` with used spares allowed):
924 in 44 islands, 3 used, 921 left; islands c04, c24 and r01 hold 1 used
and 20 left each, every other island is full. With three islands no longer
full, the worst register distance to a full island of its domain rose to
27.9 um (``clk_core``, ``u_stream_in.pin_q[122]``, to island c29) and 27.6
um (``clk_reg``), over the 25 um that the base layers are built to; the
partly used islands nearer still hold 20 spares each.

Routing
-------

The incremental global route rerouted the 13 nets whose pins changed (the
three tie nets, the data and load nets, the two spare flops' scan outputs
and the new NAND2 output). The detailed router kept every other net's wires.
Its first attempt stopped in its third pass with ``DRT-1231`` at
``u_search.g_lane[11].u_lane.negative_q[0]/SI``, a pin of the untouched
scan net ``_08249_``; that net lost its wires too, and the second attempt
ran all 64 passes in 21 minutes. It left 228 markers, none on the change's
nets or spares: all 228 are metal spacing on M1 and M2 between a clock net
that has the tree's non-default rule (double spacing) and a supply rail or a
clock gate's cell, on 94 nets. The released database already shows markers
of this kind to the router's own checker (``drt::check_drc`` on route-14's
final database without fill reads 468, mostly end-of-line keep-out), while
the kit's deck passes it; sign-off's DRC on the dry run's GDS passed (the
deck's 258 rules on 65 of the die's 322 windows, markers only in the 16
rules that stock blocks break too). The stage's report lists 14 nets
rerouted; sign-off's frozen check counts 137 nets whose wires differ from
the release, since the router also rerouted neighbours of the nets that it
worked on.

Fill, 71,581 cells, went back by name, master, place, orientation and
status, and the base-layer list ended with the release's SHA-256
(932fa57d...). Sign-off's frozen check: base_layers, pins, outline and
ports 0 changes each; cells added, removed, resized and moved 0.

Timing
------

The stage's own timing on its extraction found no setup miss and no input
under the 5 ps hold margin, so the repair phase did not run. Sign-off's
worst slack, before (route-15) and after (eco-1), in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - route-15
     - eco-1
   * - func SS setup
     - 10.0
     - 10.4
   * - func FF hold
     - 6.9
     - 5.7
   * - func TT setup / hold
     - 200.4 / 12.4
     - 200.8 / 13.1
   * - shift SS setup
     - 40.7
     - 41.3
   * - shift FF hold
     - 6.9
     - 5.7

The worst hold path at FF is the same path in both,
``u_propagate.g_map[0].odd_part_q[2]`` to the map macro's
``wdata_in[26]``, which the change does not touch; it lost 1.2 ps to the
rerouting around it.

Worst setup at SS and hold at FF through the touched pins, on sign-off's
SPEF of each database (an OpenSTA session of ``find_timing_paths -through``
each pin):

.. list-table::
   :header-rows: 1

   * - pin
     - route-15 setup / hold
     - eco-1 setup / hold
   * - ``_71693_/A``
     - 558.3 / 71.0
     - 585.4 / 67.3
   * - ``_71648_/B``
     - 763.0 / 59.2
     - 788.5 / 56.0
   * - ``_71223_/A``
     - 4,557.4 / 128.3
     - 4,602.3 / 115.8
   * - ``_47112_/A2``
     - 560.7 / 118.9
     - 583.8 / 112.4
   * - ``u_ctrl.error_count_q[2]/D``
     - 400.5 / 51.0
     - 375.1 / 57.2
   * - ``u_regs.done_count_q[15]/D``
     - 508.3 / 59.7
     - 501.1 / 59.6
   * - ``spare_c04_00_sdfhx1/D`` (error_clone)
     - unused
     - 383.9 / 51.7
   * - ``spare_r01_00_sdfhx1/D`` (done_clone)
     - unused
     - 505.0 / 59.3
   * - ``spare_c24_02_nand2x1/Y`` (nand_copy)
     - unused
     - 583.8 / 112.4

Worst slack of each mode at each corner on the dry run's database
(``scripts/slack_table.py`` on its sign-off run):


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
     - 10.4
     - ``u_propagate.u_weight.fraction_x_q[1]$_DFF_P_/QN``
     - ``u_propagate.u_weight.part[20]$_DFF_P_/D``
   * - func
     - SS
     - hold
     - 19.1
     - ``u_ctrl.exec_job[39]$_DFFE_PP_/QN``
     - ``u_decide.multiplier_q[4]$_DFFE_PP_/D``
   * - func
     - TT
     - setup
     - 200.8
     - ``m_axis_tready``
     - ``u_stream_out.m_axis_tdata[11]$_DFFE_PP_/D``
   * - func
     - TT
     - hold
     - 13.1
     - ``u_ctrl.exec_job[39]$_DFFE_PP_/QN``
     - ``u_decide.multiplier_q[4]$_DFFE_PP_/D``
   * - func
     - FF
     - setup
     - 285.3
     - ``m_axis_tready``
     - ``u_stream_out.m_axis_tdata[11]$_DFFE_PP_/D``
   * - func
     - FF
     - hold
     - 5.7
     - ``u_propagate.g_map[0].odd_part_q[2]$_DFFE_PP_/QN``
     - ``u_propagate.g_map[0].u_map.u_macro/wdata_in[26]``
   * - shift
     - SS
     - setup
     - 41.3
     - ``rst_core_n``
     - ``u_search.search_pairs_done[4]$_SDFFE_PP0P_/D``
   * - shift
     - SS
     - hold
     - 19.1
     - ``u_ctrl.exec_job[39]$_DFFE_PP_/QN``
     - ``u_decide.multiplier_q[4]$_DFFE_PP_/D``
   * - shift
     - TT
     - setup
     - 304.8
     - ``rst_core_n``
     - ``u_search.reference_sum_q[88]$_SDFFE_PP0P_/D``
   * - shift
     - TT
     - hold
     - 13.1
     - ``u_ctrl.exec_job[39]$_DFFE_PP_/QN``
     - ``u_decide.multiplier_q[4]$_DFFE_PP_/D``
   * - shift
     - FF
     - setup
     - 444.8
     - ``rst_core_n``
     - ``u_search.reference_sum_q[88]$_SDFFE_PP0P_/D``
   * - shift
     - FF
     - hold
     - 5.7
     - ``u_propagate.g_map[0].odd_part_q[2]$_DFFE_PP_/QN``
     - ``u_propagate.g_map[0].u_map.u_macro/wdata_in[26]``

Checks of the stage not yet seen failing
----------------------------------------

The stage's checks before routing, its end compare of the base layers and
its split of the router's markers were seen failing on bad inputs
(runs/checks.rst). These were not: the limit of four router attempts after
``DRT-1231``, a ``DRT-1231`` pin that names no net, a fill count that
disagrees with the base-layer list, the timing step's setup miss, a hold
miss at a port, and the repair phase as a whole (no input fell under the
hold margin in this dry run, so no spare delay cell was used), with its
missing delay cell and its final hold check.
