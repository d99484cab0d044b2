eco-3: release 1.3, the map-saturation interrupt on release 1.2's spares
========================================================================

The map-saturation change of eco/map-saturation/ goes through the metal-only
ECO stage on route-16, the rebuild of release 1.2 on this machine (its base
layers equal to runs/release-1.2-base.ref). All runs are on 8 threads.
eco-2 had stopped twice in the detailed route on markers on the change's
own nets (runs/eco-2.rst).

Routing
-------

Three changes to the stage's inputs took the route through:

- The avoid list gained ``spare_r01_12_invx1``, whose output shorted with
  its neighbour's in eco-2's second run.
- A reroute list (eco/map-saturation/reroute.txt, ``HUB_ECO_REROUTE``)
  names the pin at which the router stopped with ``DRT-1231`` in every
  earlier run (``u_search.g_lane[11].u_lane.negative_q[0]/SI``). Its net
  loses its wires before the first route, so the whole-block restart that
  the stop cost is not spent.
- A keep-out list (eco/map-saturation/keepout.txt, ``HUB_ECO_KEEPOUT``)
  puts a temporary V5 obstruction, 0.1 um round the box of eco-2's V5
  marker, over window bank 3 for the length of the detailed route. The
  stage removes it before it writes the database. A cut marker that a
  marker round finds now also gets such a keep-out for the next route.

Every run of eco-3 then routed in one attempt, and the router's last
iteration reported no marker on any net::

    [INFO DRT-0199]   Number of violations = 0.
    detailed route: 1 attempt(s)
    router markers: 0 on the change's nets and spares, 0 on 0 untouched nets
    keep-outs: 1 removed after routing
    base layers unchanged: 126913 instances, sha256 932fa57d...

Timing of the event flop
------------------------

The first run (05:55) failed the stage's timing at SS, on one endpoint::

    slow  setup WNS  -315.8 ps  TNS    -315.8 ps  hold WNS    19.9 ps
    FAIL metal_eco: 2 endpoints miss setup at SS, which spare cells and wires can't mend

The path starts at the ``rst_core_n`` port (the flow's constraints time it
through the test-mode reset bypass, with 371 ps of input delay against a
1000 ps limit) and reaches the clock gate's enable at 844 ps. Synthesis of
the added logic had put the enable at the bottom of the 29-input event
tree, so six spare gates followed it, and the stage had mapped them in a
zigzag (r05 at y = 62 um, c33 at 123 um, r05 again, then the event flop in
c03 at 16 um, by the control unit that its output feeds). The tree's
flop-fed inputs had 190 ps or more to spare.

Fixes, all in the second run:

- eco/map-saturation/delta.sv forms the flop-fed terms into ``hit`` and
  the reset with it into ``held_n``, both kept, so that the late terms join
  only at the last two gates.
- The enable is tapped in its complement at the AND3 ahead of the clock
  gate's inverter (``_46003_``), so that the gate's INVx1 does not drive
  the new wire, and the core reset one buffer earlier in its tree
  (``net5107``, about 125 ps earlier).
- The stage maps a flop by its input side, and a change's ``first`` cells
  (those on paths from inputs that bindings.txt marks ``late``) ahead of
  all others, so they take the spares next to the late nets.
- ``ECO_PREVIEW=1`` maps the change and reports its setup paths with
  placement parasitics, without routing. Four previews, about two minutes
  each, judged these steps: 5.8 ps with the tree restructured, 19.5 ps
  with the first cells, 94.9 ps with the complemented enable and the
  earlier reset tap.

The second run (06:31) passed the stage: setup at SS 10.4 ps (the block's
own worst path, unchanged) and hold at FF 5.5 ps.

A wrong binding
---------------

The second run's sign-off (07:03) failed ``equiv`` and ``rtl``: the two new
register-unit flops, ``u_regs.irq_status_q[5]`` and ``irq_enable_q[5]``,
found no partner, and the next states of ``reg_irq`` and ``reg_rdata[5]``
differed. A ``[[retimed]]`` entry for the two changed nothing. A new
project check, scripts/eco_regs_equiv.py, cuts both netlists at their
registers, pairs the spares with the RTL's registers through the stage's
mapping, and proves each register's next state with Yosys's SAT solver. It
refuted ``irq_status_q[5]`` with a counterexample: a command write served
while the queue has no credit. The register unit's reset was bound to
``_45178_``, an OA21 that is ``~reg_reset`` and also falls in that cycle.
scripts/eco_nets.py had passed it on 4,096 random patterns, which never
met the case. The gate-level bench (sign-off's ``gatesim``) passed too,
since no bench run refuses a command while bit 5 is set.

The binding now takes ``net5117``, a buffer of the register unit's reset
tree, and ``make eco-change`` proves the seven changed registers against
the patched RTL's synthesized netlist before any layout (the change applied
to route-16's netlist by scripts/eco_apply.py), and ``make eco-checks``
proves them again on the ECO's final netlist.

The third run (07:30), with the binding mended, mapped the same way apart
from the register unit (``gate_5`` and ``status_q`` moved to r00, by
``net5117``), routed with no marker, and passed the stage with the same
slacks (setup at SS 10.4 ps, hold at FF 5.5 ps, no input under the hold
margin, so no repair).

Sign-off and checks
-------------------

``make eco-checks ECO_SIGNOFF_ARGS=--record`` on the third run's
database::

    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS hubnerite-map-saturation: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

runs/signoff.csv holds its 15 rows. The bench and its 12 runs ran on the
patched copy with the ``map_saturation`` run's new step (command writes
accepted and refused for want of a credit while bit 5 is set). The
project's checks on the same database all passed: the crossing entry
against the mapping (``snapshot_saturated_q is on spare_c34_01_sdfhx1``),
the proof of the seven registers, the floorplan check (7 passed), slices,
spares with the used ones allowed, ``FOUR-STATE PASS``, ``SCAN PASS: 17
chains shift their exact length``, the chain list, the targets (5 passed),
the power table and the hand-off views with their checks (abstract, both
timing models, scan chains). The abstract LEF, the pin order and the
base-layer reference of the views equal route-16's (``make
eco-handoff-compare``, added after this run and run on its views).

.. list-table:: Before (route-16) and after (eco-3)
   :header-rows: 1

   * - figure
     - route-16
     - eco-3
   * - func setup SS, hold FF (sign-off)
     - +10.0, +6.9 ps
     - +10.4, +5.5 ps
   * - worst setup SS / hold FF through a tapped net (flow parasitics)
     - 168.0 / 17.6 ps
     - 135.2 / 28.1 ps
   * - map write pins, worst hold FF / setup SS
     - 6.9 / 11.4 ps
     - 5.5 / 12.5 ps
   * - power at TT, workload (with 13.2 mW of macro estimates)
     - 54.949 mW
     - 54.954 mW
   * - spares used / left
     - 0 / 924
     - 58 / 866
   * - wire length
     - 308,909 um
     - 311,100 um

The used spares' share of the power is 0.004 mW (the workload saturates no
map, so the event logic hardly switches). The tapped-net tables of both
databases are runs/eco-3/taps_*.tsv, the write-pin tables
runs/eco-3/map_write_*.txt, the stage's report runs/eco-3/eco.txt and the
spare table runs/eco-3/spares.txt. The worst write pin's hold,
``g_map[0].odd_part_q[2]`` to ``wdata_in[26]``, lost 1.4 ps to the rerouted
neighbours and keeps the stage's 5 ps margin.

.. image:: eco-3.png

The picture draws the used spares where the release's picture draws the
slice registers (``make eco-picture``).

The sign-off's record check compared nothing on this run, which wrote the
rows. ``signoff run signoff/hubnerite-map-saturation.toml --release``, run
once on the same database afterwards, compared them::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS hubnerite-map-saturation: 30 passed; not applicable: antenna, rebuilt, levels, faults
