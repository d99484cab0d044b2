Hubnerite-LA integration notes
==============================

Hubnerite-LA is delivered as one flat ASAP7 hard macro, one instance in each
encoder core. These notes give what the core's integrator needs to place,
supply, clock, time and test it. The ports and their behaviour are in the
interface specification, and the floorplan and budgets in the block
specification. Figures of release 1.4 name route-18, its development build.
A figure that names no run comes from route-13 (commit 709cd28), the clean
build of release 1.1, and those of route-13 and route-15 (release 1.2) were
not measured again on release 1.4. Figures on paths through an SRAM, and the
power and drop figures, rest on the macros' typical-only views and are
estimates.

Views
-----

``make handoff`` builds every view from the final database into
``build/flow/handoff/`` and writes ``MANIFEST.tsv`` beside them, with each
file's size, SHA-256, and the run and commit that it comes from. The views
are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - content
   * - ``hubnerite.gds``
     - layout, with the standard cells and the SRAM macros' abstracts as the
       kit gives them
   * - ``hubnerite.lef``
     - abstract: pins, and obstructions on M1 to M7 over the L-shaped floor
       with the notch left free
   * - ``hubnerite_ss.lib``
     - timing model at SS (0.63 V, 100 C), the view for setup at the chip
   * - ``hubnerite_ff.lib``
     - timing model at FF, the view for hold at the chip
   * - ``hubnerite_ss.spef``, ``hubnerite_ff.spef``
     - parasitics of the final layout (ASAP7 has one set of extraction rules,
       so the two hold the same RC)
   * - ``hubnerite.v``
     - the scan-inserted final netlist
   * - ``hubnerite_func.sdc``, ``hubnerite_shift.sdc``
     - the block's constraints in each mode, for timing the flat block from
       ``hubnerite.v`` and a SPEF
   * - ``hubnerite_scan_chains.tsv``
     - every chain's flops in shift order, with each chain's clock
   * - ``hubnerite_pins.txt``
     - pin order: each pin's edge, its position along the edge, its layer and
       its centre

Each timing model is written in a session with its corner alone loaded, from
the functional SDC without driving cells or port loads, and with no source
latency, so the clock arrival in its arcs is the block's own insertion
delay. The writer keeps one delay for each output arc and leaves the block's
5% derates aside. Every constraint and clock-to-output table has therefore
been shifted by a guard band measured against the flat block with its SPEF
under the same port budgets, and the figure is given in a comment at the
head of each pin. Use ``hubnerite_ss.lib`` for setup and
``hubnerite_ff.lib`` for hold, and apply the chip's derates to the model as
to any cell, as the check of the views does. The largest bands in release
1.0 (route-6) were 41 ps on an input's setup (``reg_addr[7]``), 38 ps on an input's hold (``reg_addr[0]``) and 12 ps on an output's clock-to-output delay at SS, and 27, 22 and 17 ps at FF.

The delivered SDCs read in a plain STA session with the kit's Liberty, the
netlist and a SPEF, and need nothing of the flow. Their port budgets count
from the clock pin of one named register of each clock, given by
``-reference_pin``. It is the register whose clock arrival was nearest the
mean of its clock's registers at SS and FF in the final layout, and a comment
beside it gives that mean. At the chip the budgets therefore still count from
the block's own tree, wherever the chip's clock tree puts its mean. The files
also assume what the block was closed with: the clocks defined on the
``clk_core`` and ``clk_reg`` ports, a BUFx4 driving every input and 10 fF on
every output, 5% early and late derates on cells and wires (10% on the
SRAMs), and the case values of ``scan_en`` and ``test_mode`` for the mode.
A chip session that defines its own clocks and loads replaces those lines.
The flow signs the block off with its own copies, which take the reference
from the registers of each session, one corner at a time, so sign-off's
reference can be another register within a few ps of the same mean.

The reset inputs ``rst_core_n`` and ``rst_reg_n`` are timed inside the block
by ``set_max_delay 1000 -ignore_clock_latency`` from the reset source, which
no Liberty arc can express. Keep that constraint at the chip. Timed as
clocked inputs through the models, the resets read pessimistic.

Outline and pins
----------------

The die is 221.94 x 138.78 um with its origin at the lower-left corner. The
northeast notch, from (144.29, 83.16) to (221.94, 138.78) um, is left to the
core's reference-fetch cache. Nothing of the block is placed or routed there,
and the LEF has no obstruction and no pin in it. The LEF's ``SIZE`` is the
bounding box, so a placer that treats macros as rectangles must be told that
the notch is free, for example by placing the cache there by hand before the
block and giving the block a placement that does not move, or by cutting the
notch out of the block's blockage and halo.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - ports
   * - west
     - 134
     - M4
     - input stream
   * - north, west of the notch
     - 69
     - M5
     - output stream
   * - south
     - 118
     - M5
     - register port, clocks, resets, scan and test
   * - east and both notch faces
     - 0
     -
     -

Pins are on the routing tracks, in bus order along their edge.
``hubnerite_pins.txt`` gives each one.

Supplies
--------

The block uses M1 to M7. M8 and M9 are left to the chip's grid. The supply
pins are the block's M7 straps, which run north to south over the whole
floor in pairs of one VDD and one VSS strap, each 0.544 um wide and 0.544 um
apart, one pair every 10.8 um. The chip's M8 straps must cross them and
connect with vias.

The static drop was analysed with the chip's M8 grid assumed as horizontal
straps 1.6 um wide, VDD and VSS alternating every 10.8 um, with the first VDD
strap 5.4 um above the block's origin. Each crossing of an M8 strap with a
block strap of the same net is an ideal source (119 on VDD, 106 on VSS,
``signoff/hubnerite.power.toml``, written from the routed block by
``flow/power_sources.tcl``). The block's own drop from those pins is 1.80%
on VDD and 1.73% on VSS, of the 2% that the specification allows, so the chip's grid above the pins may
drop the rest. A chip grid with a coarser pitch gives fewer sources
and more drop inside the block.

The block draws 54.8 mW at TT on the workload run, with the macros at their
estimated power (35.8 mW of it). The standard cells draw 19.0 mW, of which
the clock tree 4.6 mW and the registers 9.5 mW.

Clocks and resets
-----------------

``clk_core`` (1.0 GHz) and ``clk_reg`` (200 MHz) are asynchronous. Each has
its own tree inside the block. The chip's trees must deliver each clock to
the block's pin so that the block's port registers see their clock near the
mean arrival below, which the timing models include in their arcs.

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk_core``, mean arrival at the registers
     - 347.5 ps
     - 259.0 ps
     - 209.5 ps
   * - ``clk_core``, earliest and latest register
     - 308.8, 368.8 ps
     - not reported
     - 188.9, 228.7 ps
   * - ``clk_reg``, mean arrival at the registers
     - 109.6 ps
     - 81.9 ps
     - 66.6 ps

The table is route-18's (``make clock-report`` and sign-off's clock
figures).

``rst_core_n`` and ``rst_reg_n`` are active low and are synchronized inside
the block, each by two flip-flops in its own domain. The synchronized reset
rises at the second rising clock edge after the pin falls, so the domain's
registers take their reset values at the third, and falls at the second edge
after the pin rises, so the third edge after the rise is the first at which
the domain runs. A request held across a register reset is sampled there and
acknowledged at the next edge. From the third edge after the fall no port of
the domain accepts a transfer, since ``s_axis_tready`` falls with the
synchronized core reset. Each must be held low for at least four cycles of its own
clock, and both are applied at power-up. A reset of one domain alone is
allowed at any time, with the outcomes given in the interface specification
(Resets of one domain alone). The host software must keep the interface
specification's host rules (Host rules): push a job that reads cost records
or a map only after the jobs that write them are counted in ``done_count``
and the write DMA has stored their last beat, keep a map of zeros for a
frame that no propagate job has written, push ``COMMAND`` only while
``credits`` is above 0, flush both DMA channels after a core reset alone,
and read a frame slot's sums only after a search job has written it.

Timing at the boundary
----------------------

Both streams take 400 ps of the 1,000 ps period outside the block, in and
out, and the register port 2.5 ns of its 5 ns period. Every stream input is
registered at the pin, and every output but ``s_axis_tready`` is driven from
a flip-flop. ``s_axis_tready`` passes one AND gate with the synchronized core
reset after its flip-flop. The
budgets count from the mean clock arrival above, and the port registers lie
within 38.7 ps of it at every corner in route-18 (sign-off allows 50 ps on
``clk_core``). The block
was closed to these budgets with a BUFx4 driving each input and 10 fF on
each output. Each stream input's buffer at the pin is a hold delay cell
(HB1xp67 to HB4xp67), so the inputs' hold against the budget is met inside
the block. Its worst slack in route-18 (scripts/slack_table.py on its sign-off
run):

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
     - 10.3
     - ``u_propagate.gain_a_q[8]$_SDFF_PN0_/QN``
     - ``u_propagate.high_product_b_q[30]$_DFF_P_/D``
   * - func
     - SS
     - hold
     - 29.1
     - ``u_propagate.g_map[1].mask_q[1]$_DFFE_PP_/QN``
     - ``u_propagate.g_map[1].odd_part_q[12]$_DFFE_PP_/SI``
   * - func
     - TT
     - setup
     - 190.8
     - ``m_axis_tready``
     - ``u_stream_out.m_axis_tdata[12]$_DFFE_PP_/D``
   * - func
     - TT
     - hold
     - 17.8
     - ``u_propagate.g_map[1].mask_q[1]$_DFFE_PP_/QN``
     - ``u_propagate.g_map[1].odd_part_q[12]$_DFFE_PP_/SI``
   * - func
     - FF
     - setup
     - 279.3
     - ``m_axis_tready``
     - ``u_stream_out.m_axis_tdata[12]$_DFFE_PP_/D``
   * - func
     - FF
     - hold
     - 6.1
     - ``s_axis_tdest[2]``
     - ``u_stream_in.pin_q[3]$_DFF_P_/D``
   * - shift
     - SS
     - setup
     - 44.7
     - ``rst_core_n``
     - ``u_propagate.drain_word_q[1]$_SDFFE_PP0P_/D``
   * - shift
     - SS
     - hold
     - 9.9
     - ``scan_en``
     - ``u_search.u_window.window_q[133]$_DFF_P_/SE``
   * - shift
     - TT
     - setup
     - 300.9
     - ``rst_core_n``
     - ``u_propagate.u_divider.u_clock_gate.u_cell/ENA``
   * - shift
     - TT
     - hold
     - 10.4
     - ``scan_en``
     - ``u_search.u_window.window_q[133]$_DFF_P_/SE``
   * - shift
     - FF
     - setup
     - 446.8
     - ``rst_core_n``
     - ``u_propagate.u_divider.u_clock_gate.u_cell/ENA``
   * - shift
     - FF
     - hold
     - 6.1
     - ``s_axis_tdest[2]``
     - ``u_stream_in.pin_q[3]$_DFF_P_/D``

Scan
----

Every register is a scan flop, in 17 chains stitched in clock-tree order
after the tree is built, so that neighbours in a chain share their clock
leaf. The 9,487 ``clk_core`` flops, the spare flops among them, are cut at
chain x 9,487 / 16, so chain 0 holds 592 and chains 1 to 15 hold 593 each,
and chain 16 holds the 223 ``clk_reg`` flops, each shifting on its own clock at 100 MHz (the shift mode's
10 ns period). ``scan_en`` selects shift and ``test_mode`` opens the clock
gates and bypasses the reset synchronizers. In functional use both are tied
low. ``scan_in[k]`` and ``scan_out[k]`` are chain k's ends, and each
``scan_out`` is driven by a buffer. Because the ASAP7 scan flop has only an
inverted output, a chain gives its pattern back inverted when it has an odd
number of flops, which chains 1 to 16 have (run route-18). ``hubnerite_scan_chains.tsv`` lists each chain's
flops in shift order, and the shift simulation of the block reads its chains
from it.

The chain ends lie where the tree order is cut, so a ``scan_in`` or
``scan_out`` pin can be up to about 300 um of wire from its chain's end
flop. Every scan input meets a buffer first, and each scan output is driven
by one.

In the shift mode ``scan_en`` is timed from its pin with the tester's budget,
4 ns of the 10 ns period at most and 0 ns at least, counted from the mean
clock arrival, against both ``clk_core`` and ``clk_reg``. Each scan flop's
enable is checked against its own clock's budget. The other clock's budget
is bounded by one shift period rather than by the 1 ns crossing bound,
since those flops are no crossing for the enable. In route-13 the enable
reaches the 9,617 enable pins in 134.2 to 532.6 ps at SS and 76.0 to 310.1
ps at FF from its input buffer, with at least 5,026.2 ps of setup and 53.7
ps of hold at every corner against either clock (``make scan-en-report``).

Spare cells and metal-only changes
----------------------------------

From release 1.2 on, the block carries 924 spare cells in 44 islands of 21
LVT cells each, fixed in place: two scan flops, NAND2, NOR2, AOI21, OAI21,
AOI22, AO22 (the mux), XOR2, XNOR2, inverters, a buffer, four hold delay
cells and a tie cell of each value. 38 islands are ``clk_core`` islands on
an 8 x 5 grid over the floor, with three more by the control unit and one
between the sums macro and the notch, and six ``clk_reg`` islands stand by
the register unit. Every register lies within 25 um of a full island of its
own clock domain (19.5 um at worst in route-15). The spare flops are on
their domain's ungated clock tree and in the scan chains, so they count in
the chain list and in the shift patterns. In route-15, the clean build of
release 1.2, the spares are 1.82% of the cells and 1.39% of the cell area,
and draw 0.100 mW at TT, nearly all of it their flops' clock power, with
0.007 mW of leakage at SS. Each spare instance is named
``spare_<island>_<number>_<kind>``, and the placement's table of them is
``spares.tsv`` in the build's results.

A metal-only change is asked for as a netlist patch against the released
netlist: each new cell with its kind (and clock domain, for a flop), the nets
that its inputs join, and the existing inputs that move onto its output. The
block's ``make metal-eco`` maps it onto the nearest free spares, routes the
touched nets and checks that the base layers are exactly those that were
handed off, against ``hubnerite_base_layers.ref`` in the hand-off views
(release 1.4's copy is runs/release-1.4-base.ref in the repository). The
integrator sends the patch, with the failing case that it mends; the change
comes back as a new GDS and netlist with the same outline, pins and base
layers, and with the sign-off run of its own configuration. The stage does
not write timing views of its own; they are written from its database as for
a release. A
change that needs a cell kind that no island holds, more spares than an area
holds, or any new, moved or resized cell needs new base layers. The paths of
the control unit and the accumulate stage were meant to keep 35 ps of setup
for a tap, but the worst of them has 14.2 ps in route-18, so a tap there may
not close.

Release 1.4
-----------

Release 1.4 has release 1.3's interface, the ``map_saturated`` interrupt
included, built into new base layers. The outline, pins and their edges are
those of the earlier releases (``make ci-check``), but the base layers,
netlist, scan chains, timing views and parasitics are new, every one of the
924 spares is free again, and its base-layer reference is
runs/release-1.4-base.ref. ``s_axis_tready`` falls in the cycle before a core
reset clears the pin registers (see Clocks and resets), and the delivered
SDCs read without the flow (see Views). Figures of release 1.4 come from
route-18, its development build.

Release 1.3
-----------

Release 1.3 adds one interrupt to release 1.2 in the metal layers alone:
``IRQ_STATUS`` bit 5, ``map_saturated``, with its enable in ``IRQ_ENABLE``
bit 5 (doc/interface.rst, Register port). It is set when a propagate map
beat leaves the engine with its entry at ``2^24 - 1``, no later than the
job's ``job_done``. Firmware tells the two releases apart by writing 1 to
``IRQ_ENABLE`` bit 5 and reading it back, which gives 1 in release 1.3 and
0 in release 1.2. ``ID`` and every other register and field are unchanged.
A driver written for release 1.2 leaves bit 5 of ``IRQ_ENABLE`` clear, so
it gets no interrupt from the new bit, but it may read bit 5 of
``IRQ_STATUS`` set, and a clear with 0x1F leaves it set.

The outline, pins, pin order, abstract LEF and base layers are release
1.2's, and ``hubnerite_base_layers.ref`` of both releases is the same. The
GDS (metal and vias), the netlist, the parasitics, the timing models and
the scan chain list change. The five spare flops that the change uses keep
their places in the scan chains, so the chains' lengths and order are those
of release 1.2. ``make eco-handoff`` writes release 1.3's views into
build/flow/handoff-map-saturation/ with their manifest, and their checks
pass on eco-3's database and in the clean run route-17.

Release 1.3's change uses 58 of the 924 spares. The spares that it left, by
region (eco-3, ``make check-spares``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - region
     - islands
     - used
     - left
   * - map output register and propagation engine
     - c19, c20, c27, c28, c32, c33, c36, c37
     - 27
     - 141
   * - control unit and accumulate stage
     - c03, c04, c11, c34, c35
     - 14
     - 91
   * - register unit (``clk_reg``)
     - r00, r01, r02, r03, r04, r05
     - 17
     - 109
   * - every other island
     - 25 ``clk_core`` islands, all full
     - 0
     - 525

Each island holds two SDFH flops, one NAND2, two NOR2, two INV, AOI21,
OAI21, AOI22, two AO22, XOR2, XNOR2, BUF, four delay cells and two ties.
Near the output register the NAND2 and both NOR2 of c19, c20, c27, c28,
c32, c33, c36 and c37 are used, so a next change there reaches to farther
islands for those kinds.
