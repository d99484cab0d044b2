route-14: the development build of release 1.2, SIGNOFF PASS
============================================================

This run is the development build of release 1.2: the spare islands, the
slew repair after the global route's setup repair, the sized delay buffers of
the stream port registers and the recovery's setup reserve. It ran in a
scratch copy of the checkout on 8 threads, with route-13's synthesis results
copied in (same inputs) and every later stage run afresh. Its stage inputs are
those of commit 446921b. The sign-off command then ran once with
``--record`` on its database, and runs/signoff.csv holds its figures::

    SIGNOFF PASS hubnerite: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in the scratch copy. The floorplan
check (7 of 7), the spare check, the slice check, ``FOUR-STATE PASS``,
``SCAN PASS: 17 chains shift their exact length``, the SLVT and clock-tree
targets and the checks of the hand-off views all passed on the same
database. The spare check first failed there, because it counted a spare
flop whose scan output feeds a hold buffer of its chain as used; it now
follows a chain's hold buffers, and passes with every island full.

No clean build of release 1.2 was run here; route-15 is that build (runs/route-15.rst).

.. image:: route-14.png
   :alt: routed layout of route-14

What the development builds found
---------------------------------

Four problems came up on the way, each mended before this run.

- A spare flop ended chain 0 and drove the long wire to its scan output, so
  the placement's repair made it an SDFHx2, which then overlapped a tap
  (DPL-0033). Spare flops now never end a chain.
- ``global_connect`` leaves dont_touch cells alone, so 1,672 spare supply
  pins stayed open (CI's supply check). The spares are now connected before
  they become dont_touch.
- The setup repair after the global route removed part of the ``scan_en``
  tree: 148 scan enable pins in lane 11 saw up to 407 ps at SS against
  320 ps. The design repair now runs once more on the global routes, and
  the global route ended with no slew limit missed.
- More stream port registers were delayed than in route-13 (28 against 8),
  and a BUFx2 at one end of its group gave 87 ps of clock slew at SS. Each delay
  buffer now stands at its registers' centroid and takes the smallest size
  that keeps them within 40 ps (three BUFx2, one BUFx3, one BUFx6f), and the
  tree stage's worst clock-pin slew fell to 51.3 ps.

In the first full build the recovery withdrew its whole first round (15,634
swaps), because reserved paths already under the reserve, beyond the four
paths that the search gives an endpoint, showed up as misses with no swap
near them; OpenSTA then crashed (signal 6) in the next step. Such a path now
keeps the slack that it has, and the recovery moved 13,040 cells one step
slower.

Spares
------

``make check-spares`` on the final database::

    spare cells 924 in 44 islands, 0 used, 924 left
    clk_core: 9408 registers, 38 full islands, distance to the nearest mean 9.3 um, worst 19.5 um (limit 25.0)
    clk_reg: 209 registers, 6 full islands, distance to the nearest mean 8.9 um, worst 15.8 um (limit 25.0)

The spares are 924 of 50,668 cells (1.82%) and 111.0 of 7,998.6 um2 of cell
area (1.39%).

Power
-----

``make power-table``, at TT on the workload:

.. list-table::
   :header-rows: 1

   * - group, mW
     - route-13
     - route-14
   * - clock buffers
     - 4.618 (698 cells)
     - 4.629 (701 cells)
   * - clock gates
     - 0.043
     - 0.043
   * - registers
     - 9.493
     - 9.488
   * - hold buffers
     - 0.006 (635 cells)
     - 0.004 (562 cells)
   * - combinational logic
     - 4.860
     - 4.863
   * - spare cells
     - (none)
     - 0.100 (924 cells)
   * - standard cells
     - 19.02
     - 19.13
   * - standard-cell leakage at SS
     - 0.231
     - 0.265 (spares 0.007)

The standard cells draw 0.6% more than in route-13, within the 2% target
(19.40 mW). The spares' own 0.100 mW is nearly all the clock power of their
88 flops, and the clock buffers draw 0.011 mW more for their leaves. The
cost of the setup reserve was not measured on its own: it would take a run
of the recovery without it.

Setup reserve
-------------

The recovery's report (5_5_vt_recover.txt) gives the worst setup slack at SS
on paths that start or end in the control unit or a map's accumulate stage
as 11.89 ps before the recovery and 11.39 ps after it, against a reserve of
35 ps on top of the 10 ps margin. Those paths were already under the
reserve before the recovery, which kept five of them where they were, so the
reserve is not met on them. A tap on the worst of them would need its own
timing repair, which spares and wires can't give.

Timing and clock tree
---------------------

Sign-off: setup +10.0 ps at SS and hold +6.9 ps at FF in the functional
mode, shift-mode setup +40.7 ps at SS. ``make clock-report``: ``clk_core``
has 711 tree cells and 535 leaf nets; its 9,484 registers (88 of them spare)
lie from 306.8 to 372.5 ps at SS (mean 340.8, skew 65.7) and from 187.4 to
223.4 ps at FF (skew 36.0). Sign-off's clock-pin slew at TT is 46.8 ps at
``u_decide.product_middle_q[15]``, on the leaf net
``clknet_leaf_11_u_decide.gated_clk``: 30 registers over 36.3 x 10.3 um on
the tree builder's BUFx8.

SRAM clock leads on the registers' mean at SS, against 40 ps: sums macro 4.2,
map macros 22.5 and 31.1, window banks 38.6, 35.7, 43.6 and 41.3 ps. All but
two banks fall short.

Hold buffers
------------

``scripts/hold_buffers.tcl`` on the final database: map write inputs 14,
sums macro inputs 62, register data 144, scan inputs 50, logic inputs 281,
several groups 2; 553 in all (route-13: 14, 36, 208, 49, 318, 6, 631). The
sums macro group (62 against 36) and the scan group (50 against 49, with 88
more scan flops) exceed release 1.1's counts.
