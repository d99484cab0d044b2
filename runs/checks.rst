Project checks and their failing inputs
=======================================

Every check that the project writes was run once on a damaged input and seen
to fail. The damaged inputs were scratch copies outside the repository,
never committed.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - check
     - damaged input
     - result
   * - ``model/test_model.py``
     - a copy with the intra example's expected cost changed from 31 to 32,
       and a copy of the model with the mean rounding broken
     - ``FAIL intra example cost: got 31, expected 32``, exit 1; the second
       also failed
   * - ``model/gen_cases.py --check``
     - one digit of ``protocol/expected.hex`` changed; a missing case folder
     - exit 1 in both
   * - testbench
     - copies of the ``protocol`` case with one data, TDEST or TLAST bit
       flipped, two beats swapped, ``expected.hex`` a line short or long, a
       wrong word in ``final.hex``, a wrong beat count, a missing file; a
       throwaway faulty stand-in for the design with 13 switchable faults
     - ``BENCH FAIL`` naming the cause in every case, and every stand-in
       fault caught except credits that lag an accepted command by up to 3
       cycles, which no port shows
   * - bench reset-edge, cancel and credit checks
     - bench copies that expect another edge, or credits 2 after a register
       reset with the queue full; stand-ins that drop the sticky cancel bit
     - ``BENCH FAIL`` with the edge, the IRQ_STATUS value or the credits
   * - ``scripts/four_state.sh``
     - the place-1 netlist with the core reset pin's input buffer tied high
     - ``FOUR-STATE FAIL: 204 of 204 samples had an unknown control output``
   * - ``scripts/scan_shift.sh``
     - the place-1 netlist with chain 3's scan input tied low
     - ``chain 3: length 588, 127 bits compared, 74 wrong``, ``SCAN FAIL``
   * - ``scripts/check_floorplan.tcl``
     - a database copy with a bank turned R90; one with ``m_axis_tdata[0]``
       moved onto the north notch face; a missing database
     - fails macros and keep-outs; fails pins (on a notch face); fails input
   * - ``scripts/check_floorplan.tcl``, bus order (added after route-3)
     - a copy of route-3's final database with the pins of
       ``m_axis_tdata[3]`` and ``m_axis_tdata[4]`` swapped
     - ``FAIL pins: 1 problems: m_axis_tdata is not in bit order along its
       edge``; route-3's own database passes with 9 buses in bit order
   * - ``make ci-place`` checks
     - ``func.sdc`` with a load on a port that does not exist; with the
       stream output delays removed; a database with one instance's VDD cut
     - fails sdc (STA-0366); fails constrained (51 items); fails supply
   * - ``scripts/check_slices.tcl``
     - the site table of the placed block with one divider register's site
       moved 1.5 um east
     - ``FAIL slices: ... is 1.500 um from its site``, exit 1
   * - ``scripts/check_targets.py``
     - copies of the tree-stage reports with 22,901 SLVT cells (42.1%), with
       one ``clk_core`` register 60 ps later, without the fast corner of
       ``clk_reg``, and without the Vt line; a missing report
     - fails slvt; fails ``clk_core`` slow (skew 106.1 ps, latest 458.6 ps);
       fails ``clk_reg`` (no fast corner); fails slvt (no Vt line); fails input
   * - ``scripts/handoff_abstract.tcl``
     - a database copy with ``m_axis_tdata[0]`` moved into the notch
     - ``FAIL abstract: m_axis_tdata[0] has a shape on M5 in the notch``,
       exit 1
   * - ``scripts/check_abstract.tcl``
     - a copy of route-3's abstract LEF with the shape of ``m_axis_tdata[0]``
       moved 0.024 um east and a 1 x 1 um M3 obstruction put into the notch
     - ``FAIL abstract: pin m_axis_tdata[0]: LEF shape on M5 at (1.092,
       138.732) is not in the pin order`` and ``FAIL abstract: an obstruction
       on M3 reaches into the notch (150.000 90.000 151.000 91.000)``, exit 1;
       route-3's own LEF passes (321 pins, largest offset 0.000 um)
   * - ``scripts/check_timing_model.tcl``
     - route-3's delivered SS model with the setup band of ``reg_addr[2]``
       taken off again; the delivered SS model with the arcs of
       ``s_axis_tdata[5]`` taken out
     - ``FAIL timing model ss: reg_addr[2] setup is 37.7 ps optimistic (flat
       1543.7, model 1581.4)``; ``FAIL timing model ss: s_axis_tdata[5] setup
       is timed in the flat block (304.1 ps) but not through the model``,
       exit 1 in both. The SS model with 100 ps more hold on ``reg_we``
       passes with ``WARN timing model ss: reg_we hold is 101.9 ps
       pessimistic``
   * - ``scripts/check_timing_model.tcl``, route-3's models before and
       after the guard bands
     - the SS and FF models as write_timing_model wrote them, judged as
       delivered views
     - ``timing model ss: FAIL, 460 problems`` and ``timing model ff: FAIL,
       459 problems``, every one of them optimistic (input setup up to 37.7
       ps, input hold up to 29.3 ps). Route-3's delivered models pass with no
       warning, and the closest port reads 0.3 ps pessimistic (hold of
       ``scan_out[6]`` at FF)
   * - ``scripts/handoff_margin.py``
     - copies of route-3's raw SS model with one ``values`` attribute split
       over two lines, and with the setup arc of ``rst_core_n`` typed
       ``recovery_rising``; a copy of the FF comparison table without the
       hold row of ``reg_we``
     - ``FAIL margin: ... line 1860: does not parse: values( \``; ``FAIL
       margin: ... line 324: pin rst_core_n has an arc of type
       recovery_rising``; ``FAIL margin: ... no hold measurement of input
       reg_we``, exit 1 and no view written in every case
   * - ``scripts/check_scan_chains.py``
     - route-3's chain list with positions 100 and 101 of chain 3 swapped; the
       route-3 netlist with the SI of chain 5's flop at position 200 taken
       from the flop at position 198
     - ``FAIL scan chains: chain 3: position 100 is
       u_propagate.u_divider.g_stage[15].quotient_q[17]$_DFF_P_ in the
       netlist, u_propagate.u_divider.g_stage[16].quotient_q[17]$_DFF_P_ in
       the list``; ``FAIL scan chains: chain 5: 587 flops in the netlist, 588
       listed``, exit 1 in both; route-3's own views pass (17 chains, 9,617
       flops)
   * - ``scripts/check_scan_chains.py``, route-6
     - route-6's hand-off chain list with positions 10 and 150 of chain 16
       swapped, and with positions 300 and 301 of chain 0 swapped
     - ``FAIL scan chains: chain 16: position 10 is
       u_regs.reg_rdata[0]$_SDFFE_PP0P_ in the netlist,
       u_regs.distances_q[0]$_SDFFE_PP0P_ in the list``; ``FAIL scan chains:
       chain 0: position 300 is u_propagate.high_product_b_q[26]$_DFF_P_ in
       the netlist, u_propagate.high_product_b_q[25]$_DFF_P_ in the list``,
       exit 1 in both. Route-6's own views pass (17 chains, 9,617 flops).
       Only the first wrong position of a chain is named

On the routed block of route-3, ``scripts/check_floorplan.tcl`` first stopped
with ``invalid command name "..._p_std__optionalT_odb__Rect_t"``: a routed
wire's bounding box comes back from odb as an optional that Tcl cannot read.
The wire check now reads every shape of every wire.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - check
     - damaged input
     - result
   * - ``scripts/check_floorplan.tcl``, routed wires in the notch
     - a copy of route-3's final database with a net ``hub_notch_damage``
       carrying one M4 segment from (178.114, 110.970) to (188.114, 110.970)
       um, inside the notch (written by ``scripts/damage_notch_wire.tcl``)
     - ``FAIL keep-outs: 1 problems: wire of hub_notch_damage crosses the
       notch``, ``check_floorplan: 6 passed, 1 failed``; the undamaged copy
       gives ``PASS keep-outs: notch empty and obstructed on M1 to M7, 7
       macro halos clear`` and 7 passed. Only a segment wholly inside the
       notch was tried, not one that crosses its edge or a via
   * - ``scripts/check_floorplan.tcl``, a wire over the notch's edge
     - a copy of route-6's final database with a net ``hub_notch_damage``
       carrying one M4 segment from (139.288, 110.970) to (149.288, 110.970)
       um, across the notch's west face at x = 144.288 um (written by
       ``scripts/damage_notch_wire.tcl`` with ``HUB_DAMAGE_MODE=edge``)
     - ``FAIL keep-outs: 1 problems: wire of hub_notch_damage crosses the
       notch``, ``check_floorplan: 6 passed, 1 failed``, and ``make
       ci-check`` fails
   * - ``scripts/check_floorplan.tcl``, a cell over the notch's edge
     - a copy of route-6's final database with an added
       ``BUFx2_ASAP7_75t_R`` named ``hub_notch_cell``, placed from (144.153,
       110.970) to (144.423, 111.240) um, so half of it lies inside the
       notch (written by ``scripts/damage_notch_cell.tcl``)
     - ``FAIL keep-outs: 1 problems: hub_notch_cell in the notch``,
       ``check_floorplan: 6 passed, 1 failed``, and ``make ci-check`` fails.
       Route-6's own database gives ``PASS keep-outs: notch empty and
       obstructed on M1 to M7, 7 macro halos clear`` and 7 passed. A via in
       the notch was not tried
   * - ``scripts/hold_buffers.tcl``
     - route-3's placed database, which has no hold buffers; a copy of
       route-3's tree database with ``hold6394/Y`` disconnected
     - ``FAIL hold_buffers: ... has no hold buffers (instances named
       hold<number>)``; ``FAIL hold_buffers: hold6394 (BUFx2_ASAP7_75t_R)
       drives no net``, exit 1 in both
   * - ``scripts/slack_table.py``
     - copies of route-3's sign-off folder with a slack line made
       unreadable, a hold report removed, a setup report emptied of paths,
       the worst setup path removed, and a start line run together
     - ``FAIL slack_table: ... unexpected line``; ``No such file or
       directory``; ``no path parsed``; ``worst slack 0.0024 ns, report.json
       gives 0.002164 ns``; ``unexpected line``, exit 1 in every case
   * - ``scripts/power_table.py`` with ``scripts/power_groups.tcl``
       (``make power-table``)
     - copies of route-6's sign-off power table with the line of
       ``clkbuf_4_12_0_u_search.g_lane[1].lane_clk`` removed, and with one
       instance's switching and total power raised by 1 uW; the activity
       file with one line missing its duty; a work folder without the final
       database
     - ``FAIL power_table: 0 instances only in the power table, 1 only in
       the database table: clkbuf_4_12_0_u_search.g_lane[1].lane_clk is in
       .../power_groups.tsv only``; ``FAIL power_table: power_mw: table
       58.585241 mW, .../report.json 58.584241 mW``; ``FAIL power_table:
       ...:5: does not parse``; ``FAIL power_groups: .../6_final.odb is
       missing``, exit 1 in every case and the make target stops. Route-6's
       own inputs pass at 58.584 mW with the macros' 13.2 mW of estimates
   * - ``scripts/clock_tree_report.tcl``
     - a copy of route-6's final database with the ``wclk`` pin of
       ``u_propagate.g_map[1].u_map.u_macro`` disconnected; route-6's SS
       SPEF cut off after its first 40,000,000 bytes; a copy of that SPEF
       without the net ``clknet_leaf_80_clk_core_regs``; a missing FF SPEF
     - ``FAIL clock_tree_report: SS: SRAM clock pin
       u_propagate.g_map[1].u_map.u_macro/wclk is not on the clk_core
       tree``; ``FAIL clock_tree_report: ... can't be read: STA-1670``;
       ``FAIL clock_tree_report: SS: clock net clknet_leaf_80_clk_core_regs
       has no parasitics in ...``; ``FAIL clock_tree_report: HUB_SPEF_FF:
       ... is missing``, exit 1 in every case, and the make rule fails with
       it. Route-6's own inputs give the report in 59 s
   * - ``scripts/scan_en_report.tcl`` (``make scan-en-report``)
     - a copy of route-10's final database with the SE pin of
       ``u_core_reset.stage_q[0]`` moved from the enable's tree to that
       flop's own D net (written by ``scripts/damage_scan_en.tcl``), read
       with route-10's SS SPEF; a missing FF SPEF
     - ``FAIL scan_en_report: u_core_reset.stage_q[0]$_DFF_P_/SE: rise
       arrives before scan_en does``; ``FAIL scan_en_report: HUB_SPEF:
       /nonexistent/FF.spef is missing``, exit 1 in both, and no report is
       written. Route-10's own inputs give the report at SS and at FF, 9,617
       SE pins each
   * - ``scripts/check_spares.tcl`` (``make check-spares``, in ``make
       ci-check``)
     - a copy of the placed block of the release 1.2 development build (44
       islands, before the supply fix), written by
       ``scripts/damage_spares.tcl``: one NAND2 input in each of islands
       c28, c33 and c37 moved from its tie to ``scan_en``, and one spare
       flop of island c00 made an ``SDFHx2``
     - ``FAIL spares: spare spare_c00_00_sdfhx1 is SDFHx2_ASAP7_75t_L,
       placed as SDFHx1_ASAP7_75t_L``; ``FAIL spares: spare
       spare_c28_02_nand2x1 is not dont_touch`` (and for c33 and c37);
       ``FAIL spares: 292 registers lie more than 25.0 um from a full island
       of their domain``, with the worst at 44.8 um, exit 1. The undamaged
       copy passes with a worst distance of 19.5 um
   * - ``flow/metal_eco.tcl``, its own checks before routing
     - on the same placed copy, with the stage cut before its routing part
       (the checks all come first): a base-layer reference with a wrong
       SHA-256; a patch asking for an ``FAx1``; a patch of 40 XOR2 gates on
       one pair of nets; a patch with a ``resize`` line
     - ``FAIL metal_eco: the start is not the released base: 54021
       instances against 54021, the same masters, with places, orientations
       or names that differ``; ``... needs a cell kind that no island holds,
       which only a base-layer change can add``; ``... new cell x18
       (XOR2x1_ASAP7_75t_R) needs more spares of its kind than the region
       within 50 um of 130.5 30.8 holds``; ``... line 1 asks for 'resize',
       which changes the base layers``, exit 1 in every case. A three-cell
       patch mapped onto three spares
   * - ``flow/metal_eco.tcl``, its end compare of the base layers
     - the eco-1 patch on route-14's final database, with the stage as it
       stood before the fill was put back by name: the fill cells were
       placed again by ``filler_placement`` with the platform's list
     - ``FAIL metal_eco: the base layers changed (126913 instances before,
       126913 after): 12,36c12,36 < FILLER_0_1871 DECAPx10_ASAP7_75t_L ...
       > FILLER_0_1871 DECAPx10_ASAP7_75t_R``, exit 1: the same sites took
       the RVT flavour of 16,748 fill cells where the release has LVT. The
       stage now puts each fill cell back as it was, and the compare passes
       (runs/eco-1.rst)
   * - ``flow/eco_markers.tcl`` (``make eco-markers-test``,
       tests/eco_markers/test.tcl)
     - four markers copied from the dry run's router report, split with a
       marker's net or cell named as the change's; a missing report; a
       report with a line that the router never writes; and a copy of
       ``eco_markers.tcl`` whose instance match was cut out
     - the touched net's and the used cell's markers come out as the
       change's own, which fails the stage; the missing and the unparsed
       report are errors (``eco_markers: line 4 of ... does not parse``);
       the cut copy gives ``FAIL eco_markers: a used cell's marker is the
       change's own (1 of 4)`` and ``eco_markers test: 1 failed``, exit 1
   * - ``flow/metal_eco_change.tcl``, the change's lines and mapping
       order (``make eco-stage-test``, tests/eco_stage/test.tcl)
     - 31 changes written by the test against a stand-in block of five
       cells, each with one fault: a declared net without a driver, with
       two drivers and without a load; an output onto an existing net, onto
       an existing cell's output and onto another new cell's output; an
       input left open; a pin that the cell kind lacks, in a connect, as a
       target and in a move; a ring of new cells that joins no placed pin;
       an input moved twice; and the older faults (a kind that the kit
       lacks, a ``resize``). Then
       a copy of ``metal_eco_change.tcl`` with its second-driver check cut
       out
     - each change fails with its line named, for instance ``line 7: new
       net eco_x gets a second driver, two/Y, after one/Y (line 6)``; the
       cut copy gives ``FAIL eco_stage: a declared net with two drivers
       fails`` and ``eco_stage test: 1 failed``, exit 1
   * - ``flow/metal_eco.tcl``, the change's checks on the block
     - scratch copies of the rebuilt release 1.2 database as the start,
       with seven changes: two inverters that both drive ``eco_chain``; a
       declared net without a driver; one without a load; an inverter
       output onto ``_47109_/Y``; a NAND2 with its B input open; a target
       ``chain_a/Z``; two inverters that join only each other. Then the
       dry run's result (eco-1, whose base layers are the release's) as the
       start, with a new inverter ``chain_b`` whose output net would be
       ``eco_chain_b_Y``, and with a declared net ``eco_chain``
     - ``line 7: new net eco_chain gets a second driver, chain_b/Y, after
       chain_a/Y (line 6)``; ``line 2: new net eco_chain has no driver``;
       ``line 2: new net eco_chain has no load``; ``line 3: connect puts the
       output chain_a/Y onto the existing net of _47109_/Y, which
       _47109_/Y drives``; ``line 1: new cell gate leaves its input B
       unconnected``; ``line 4: new cell chain_a (INVx1_ASAP7_75t_R) has
       no pin Z``; ``new cells ring_a, ring_b join no placed pin, directly
       or through other new cells``; ``the output chain_b/Y needs the net
       eco_chain_b_Y, which exists already``; ``line 2: new net eco_chain
       already exists in the block``. Each exits 1 before the fill comes out
   * - ``flow/metal_eco.tcl``, the repair phase's hold list
     - on the same copy: a hold list with one line in spaces instead of
       tabs; a branch of ``wdata_in[26]`` of the first map macro that names
       ``_59376_/Y`` as the driver of ``_59379_/A2``; a list whose branches
       of that pin have 26.4 and 30.0 ps of setup slack at SS, against 39.8
       to 94.6 ps of delay
     - ``FAIL metal_eco: hold list line 2 does not parse``; ``hold list:
       _59376_/Y no longer drives the branch input _59379_/A2 of
       ...wdata_in[26]``; ``hold at ...wdata_in[26] (6.9 ps at FF): no free
       delay cell within reach whose delay at SS its setup slack (26.4 ps),
       or a branch's on its short path, affords``, exit 1 in every case.
       On the stand-in block below, lists with a pin twice, a delay line
       before its pin's hold line, no HB1xp67 delay for a pin that the
       HB3xp67 does not suit, and a pin that does not exist give ``hold list
       line 2: u_c/A is listed twice``, ``... has no hold line before it``,
       ``hold list: no delay of HB1xp67 at SS ahead of u_c/A`` and ``hold
       list: no connected input u_z/A``
   * - ``flow/metal_eco_timing.tcl``
     - a scratch stand-in block of 19 cells with its own SDC and SPEF: an
       output port under a 100 ps margin; the slow session without the
       fast session's list; a session with both corners; the final step
       with inputs under a 10 ps margin; a margin of ``5ps``
     - ``FAIL metal_eco: hold at the port y2 can't take a spare delay
       cell``; ``... eco_hold_first_fast.tsv is missing or older than the
       parasitics; the fast session runs first``; ``HUB_ECO_CORNER is
       'fast' and CORNERS 'slow fast', not fast or slow alone``; ``3 inputs
       still miss the hold margin of 10 ps at FF after the repair``; ``the
       hold margin '5ps' is no number``, exit 1 in every case. A setup miss
       at SS was not tried
   * - ``scripts/map_write_timing.tcl``
     - its first version, with a bracket missing in the pin filter, on the
       rebuilt base; a SPEF path that does not exist; a session asked for
       the corner ``TT``
     - ``FAIL map_write_timing: the FF session failed, see
       .../base_map_write.txt.FF.log`` (and the SS session), exit 1; ``FAIL
       map_write_timing: HUB_SPEF: /nonexistent/6_final.spef is missing``;
       ``HUB_CORNER is 'TT', not SS or FF``, exit 1
   * - ``scripts/eco_nets.py check``
     - map-saturation's bindings with ``entry_n[3]`` bound to the QN net of
       ``map_entry_q[4]``, and ``irq_next``'s moved pin named as the D pin
       of ``reg_rdata[5]``, on route-16's final netlist
     - ``MISMATCH entry_n[3]: net _02835_ differs from
       ~q("u_propagate.map_entry_q[3]") in 2072 of 4096 patterns``;
       ``MISMATCH irq_next: ... is on _10853_, not on the net of
       irq_next_old, _14099_``; ``FAIL eco_nets: 2 of 42 bindings do not
       hold``, exit 1
   * - ``scripts/eco_change.py``
     - the bindings without the load line of ``read_next_5``; the bindings
       with ``serve_read`` left unbound (``?``)
     - ``FAIL eco_change: output read_next_5 moves no pin``; ``FAIL
       eco_change: ... binds no net: bind serve_read ? serve_read``, exit 1
       in both
   * - ``make eco-change ECO_CHANGE_CHECK=1``
     - a working copy of eco/map-saturation/change.eco with one cell's kind
       changed from INVx1 to INVx2
     - ``eco-change: FAILED: eco/map-saturation/change.eco differs from its
       generator``, exit 2
   * - ``flow/metal_eco.tcl``, markers that a reroute leaves as they were
     - no damaged input: the map-saturation change's second run
       (runs/eco-2.rst), whose round sent the three nets of two markers
       back to the router, which left the same two
     - ``FAIL metal_eco: the router left 2 markers on the change's nets or
       spares after 1 rounds``, exit 1. The avoid list's own failures (a
       missing list, a name that is no spare) were not tried
   * - release 1.3 bench checks (``map_saturation`` run of the patched bench)
     - scratch copies of the patched RTL, each with one fault: the bit never
       set; bit 5 of ``IRQ_ENABLE`` not read back; the pending flag never
       cleared; the event of the snapshot's load cycle dropped; the event 4
       cycles late; the entry compared on bits 22:0; bit 5 kept through a
       register reset; ``reg_irq`` blind to bit 5; events counted from the
       output register while its gate is closed; the pending flag cleared
       by the register reset; the bit set by the first capture after it;
       the gate's term removed; a clear that wins over a meeting capture
     - ``BENCH FAIL`` for every fault but the last two. Removing the gate's
       term changes no output, since the output register's valid clears at
       the edge where the gate closes; a clear meeting a capture can't be
       forced from the ports. Both are listed as misses in the README
   * - ``scripts/eco_regs_equiv.py`` (``make eco-regs-equiv-change``,
       ``make eco-regs-equiv``)
     - the change with the register unit's reset bound to ``_45178_`` (as
       committed before eco-3's third run); the pairs with ``status_q`` and
       ``enable_q`` swapped; a pair naming an instance that the netlist
       lacks
     - ``FAIL eco_regs_equiv: the next state of u_regs.irq_status_q[5]
       differs in a counterexample``; ``... u_regs.irq_enable_q[5] differs
       ...``; ``FAIL eco_regs_equiv: ... the pairs name instances that it
       lacks: nosuch``, exit 1 in all three. The first is the real fault
       that random simulation and the gate-level bench had passed
       (runs/eco-3.rst)
   * - ``scripts/eco_apply.py``
     - the change with one moved pin renamed to an instance that the
       netlist lacks
     - ``FAIL eco_apply: line 294: moved pin u_regs.reg_irq_nosuch$_SDFF_PP0_/D
       is not in the netlist``, exit 1
   * - ``scripts/eco_nets.py check`` (a miss)
     - the register unit's reset bound to ``_45178_``, which is
       ``~reg_reset`` and also falls on a command write served without
       credit
     - ``eco_nets: 42 bindings hold on 4096 random patterns``: not caught.
       The SAT proof above now follows it in ``make eco-change``
   * - ``scripts/eco_change.py``, ``late`` lines
     - the bindings with ``late`` naming a port that the added logic lacks
     - ``FAIL eco_change: late input no_such_port is no bound input port``,
       exit 1
   * - ``flow/metal_eco_change.tcl``, ``first`` lines (``make
       eco-stage-test``)
     - a ``first`` line naming no new cell; a cell named ``first`` twice
     - ``line 4: first names no new cell: other``; ``line 3: new cell inv
       is first already``
   * - ``flow/eco_markers.tcl``, marker boxes (``make eco-markers-test``)
     - a copy of eco-2's V5 marker with one coordinate damaged
       (tests/eco_markers/badbox.rpt)
     - an error naming the line, ``... does not parse``
   * - ``make eco-crossing-check``
     - the check asked about ``saturate_pending_q``, which no crossing
       entry names; a stage report that does not exist (during a run)
     - ``eco-crossing-check: FAILED: saturate_pending_q is on
       spare_c04_01_sdfhx1, which no crossing entry ... names``; ``FAILED:
       ... eco.txt maps no snapshot_saturated_q``, exit 2 in both
   * - ``make eco-handoff-compare``
     - route-16's pin order with a line appended
     - ``eco-handoff-compare: FAILED: hubnerite_pins.txt differs from the
       release's``, exit 2
   * - ``map_saturation`` bench run, command writes with bit 5 set
     - the new step's check after the first refusal expecting bit 5 clear
     - ``BENCH FAIL COMMAND writes with map_saturated set, after the first
       refusal: IRQ_STATUS 0x21, expected map_saturated clear``. Whether
       the step catches the ``_45178_`` netlist at gate level was not run:
       that database no longer exists
   * - ``flow/metal_eco.tcl``, the keep-out and reroute lists
     - a keep-out on M2; a reroute list naming a pin of no instance (the
       stage under another flow variant's name, on route-16)
     - ``FAIL metal_eco: the keep-out list names M2, which is no cut
       layer``; ``FAIL metal_eco: the reroute list names no_such_inst/SI,
       which is no connected pin here``, exit 1 in both. The reroute list
       is read before the first edit but checked after the rewiring, ahead
       of any route
   * - ``scripts/reset_stream_bench.sh`` (``make reset-stream-bench``)
     - the RTL with ``s_axis_tready`` taken straight from its flip-flop, as
       in release 1.3
     - ``BENCH FAIL reset 0: s_axis beat moved at 441.500 ns, edge 3 after
       the fall``, 20 of 20 resets failing at 16 and at 32 lanes, exit 1;
       all 20 pass at both lane counts with the gate
   * - ``scripts/check_sync_flavour.py`` (``make check-sync-flavour-damage``)
     - route-18's final netlist with the first core reset stage,
       ``u_core_reset.stage_q[0]``, changed from LVT to RVT
       (``make check-sync-flavour-damage``, run in every ``make signoff``)
     - ``FAIL check_sync_flavour: u_core_reset.stage_q[0]$_DFF_P_:
       SDFHx1_ASAP7_75t_R in the final netlist, synthesized as
       DFFHQNx1_ASAP7_75t_L``, exit 1; route-18's own netlist passes (18
       stage flops)
   * - ``scripts/check_handoff_sdc.sh`` (``make check-handoff-sdc-damage``)
     - route-18's hand-off with the flow's own SDCs in place of the
       delivered ones (``make check-handoff-sdc-damage``); the first
       delivered SDCs of route-18, which left both clocks ideal
     - ``FAIL check_handoff_sdc: hubnerite_func.sdc sources a file``, ``...
       calls the sign-off helper``, ``... does not read: ... couldn't read
       file "/opt/signoff/sdc.tcl"`` and the same for the shift SDC;
       ``FAIL check_handoff_sdc: hubnerite_func.sdc leaves clk_core ideal``
       and for ``clk_reg`` and both modes; ``check_handoff_sdc: FAILED``,
       exit 1 in both. The delivered SDCs of route-18 pass
