route-5: register names, SRAM clocks measured at both corners, clock slew
========================================================================

This run rebuilt the block from synthesis in the working build folder, on 8
threads, with the changes that route-3's open items called for. It reached
GDS in 44 minutes, and sign-off on a copy of its database passed every
check apart from the pending list itself. Its flow is that of commit 70d94e0
without the hold patch after the tree, which came in with the next run.

The rtl check
-------------

route-3's ``points.txt`` begins with ``unmatched registers`` and lists 2,473
of them. The first registers without a partner are the two synchronizers'
second stages. Their RTL holds each synchronizer's stages as an array
(``logic [WIDTH-1:0] stage_q [STAGES]``), and the check reads them as
``u_regs.u_sync.stage_q[1][0..4]``. Yosys's memory pass in synthesis widened
the two 5-bit words into one 10-bit word, so the netlist named the same
flip-flops ``stage_q[0][5..9]``::

    only in the final netlist: u_regs.u_sync.stage_q[0][9]
    only in the RTL: u_regs.u_sync.stage_q[1][4]

The check pairs a register by its next state over registers that are
already paired. Every register whose next state reads a synchronizer output
(``core_ready_sync``, the request and acknowledge of the register port) then
has no partner either, and so on down the command path: ``credits_q``, the
core's job queue (``u_ctrl.entry_job_q``), the execution registers and what
they load. That is the 2,473. It was not a fault of the command.

flow/synth.tcl now runs the flow's own synthesis script with two edits as
it is read: register arrays are mapped to flip-flops word by word before the
generic synthesis (``memory -nowiden``), and nets are split and every
flip-flop is named after its output before mapping (``splitnets``,
``rename -wire``). The netlist has 49,321 cells against route-3's 49,199.
The rtl check on a trial netlist (the new synthesis at the floorplan) then
passed in 129 s, with 3 of 30,051 compare points resting on random
simulation, and it passed on route-5's final netlist too.

SRAM clocks
-----------

The first tree of this run chose each SRAM clock's feed point by an estimate
at SS, as before, and measured it only at SS. A scratch session on that
tree found map macro 0's read clock 85 ps after the registers' mean at SS
and 94 ps after it at FF, where the chain was meant to run 40 ps ahead. The
hold repair then left the map macros' write data at -20 to -45 ps at FF::

    SRAM clocks: u_propagate.g_map[0].u_map.u_macro/rclk  from hub_clock_net_10  (338.8 ps expected, target 338.5 ps)
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The tree stage now connects the six candidates nearest the target by the
estimate, measures each at SS and FF, and keeps the one whose worse corner
is nearest its target (the lead at FF is the lead at SS scaled by the
registers' mean arrivals). Only the tree builder's own buffers feed a chain.
The map macros' write clocks branch off the read clock's chain through a
delay buffer whose size is chosen by measurement::

    SRAM clocks: u_propagate.g_map[0].u_map.u_macro/rclk  from clknet_1_0_0_clk_core_regs  341.0 ps at SS, 206.8 ps at FF (targets 338.5, 204.0 ps)
    Map write clocks: u_propagate.g_map\[0\].u_map.u_macro, BUFx2_ASAP7_75t_L delay buffer, write clock 24.8 ps after the read clock at SS, 13.8 ps at FF (target 25.0 ps at SS)

The 25 ps offset is derived in doc/plan.rst (Budgets). The accumulate stage
is the worst setup path at SS in sign-off, at +13.5 ps
(``g_map[0]`` ``rdata_out[25]`` to ``wdata_in[43]``).

Clock slew
----------

The tree stage moves each register that the tree builder left on a branch
net to the nearest buffer that the branch drives. In this run it moved five,
among them ``u_stream_in.skid_q[145]`` and ``[159]`` on the input stream's
west branch. The largest clock-pin slew on the final database:

.. list-table::
   :header-rows: 1

   * - corner
     - largest clock-pin slew
     - register
     - net
   * - SS
     - 29.0 ps
     - ``u_decide.beat_q[10]``
     - ``clknet_leaf_33_u_decide.gated_clk``
   * - TT (sign-off)
     - 21.6 ps (limit 60)
     - ``u_decide.beat_q[10]``
     - the same
   * - FF
     - 18.1 ps
     - ``u_decide.beat_q[10]``
     - the same

SS and FF come from a session of each corner alone on the final database
and its SPEF; TT is sign-off's.

Hold buffers
------------

The kit's hold delay cells (HB1xp67 to HB4xp67) are freed for the repair
after the tree. The platform keeps every ``*xp*`` cell out, and at FF an
HB4xp67 gives about 33 ps against about 22 ps for the BUFx2 that the repair
took before. scripts/hold_buffers.tcl counts the repair's buffers by the
endpoints that they serve:

.. list-table::
   :header-rows: 1

   * - endpoint group
     - route-3, after the tree
     - route-5, after the tree
     - route-5, after global route
   * - window bank inputs
     - 0
     - 0
     - 0
   * - map macro write inputs
     - 100
     - 14
     - 14
   * - map macro read inputs
     - 0
     - 0
     - 0
   * - sums macro inputs
     - 105
     - 42
     - 42
   * - register data (D)
     - 785
     - 265
     - 271
   * - register scan input (SI)
     - 2,692
     - 1,934
     - 2,015
   * - logic inputs (path not followed further)
     - 597
     - 228
     - 249
   * - more than one group
     - 172
     - 123
     - 128
   * - total
     - 4,451
     - 2,606
     - 2,719

Most of the hold buffers serve scan inputs, on shift paths between
neighbouring flops of a chain that hang on different leaves of the tree. The
map macros' write clock was not where route-3's buffers went: 100 of 4,451.

The repair after the tree still stopped with ``RSZ-0064`` and left four
endpoints at FF below 0 ps (-20.8 ps at ``g_map[0]`` ``wdata_in[0]``). Its
buffers go just ahead of the endpoint. There a short path from a part
register meets the adder's saturation path, which sets every bit of the
word, in the last gate, so a buffer that mends the hold breaks the setup
at SS. The global-route stage's repair met them in this run, but the tree
stage now ends with a patch (flow/hold_patch.tcl) that puts a delay cell on
the short path's first input whose setup slack can take the cell at SS. On
this run's tree it mended the four endpoints with 6 cells and left none
below 0 ps. The first version allowed 2 times the cell's FF delay at SS; an
HB4xp67 took 116.6 ps there and left -6.1 ps of setup, so the patch now
sizes by each cell's SS delay.

Figures
-------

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
   * - after the tree's repair
     - -0.5 ps
     - -20.8 ps (4 endpoints)
     - 52,587
   * - global route
     - +0.2 ps
     - +10.0 ps
     - 52,719
   * - detailed route, ECO, final
     - +13.5 ps
     - +0.6 ps
     - 52,719

Detailed routing ended with 0 markers. Sign-off on a copy of the database
(6 cores, 12 minutes) passed 28 checks: setup +13.5 ps at SS, hold +0.6
ps at FF, clock slew 21.6 ps at TT, DRC and LVS clean beyond the stock
markers, IR drop 1.81%, 58.6 mW, rtl and equiv proved. It ended
``SIGNOFF FAIL`` only because the pending row of the clock slew had nothing
left to fail under (``remove the row``), so both pending rows were removed
before the next run.
