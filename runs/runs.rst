Runs
====

One row for every run of the physical flow that decided something. Setup figures are at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps of uncertainty, and they rest
on typical-only SRAM views derated by 10%, so they are estimates. Figures of place-1 and
route-1 are the flow's own; those of route-2, route-3 and route-5 onwards are sign-off's.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - `place-1 <place-1.rst>`_
     - detailed placement
     - -30.0
     - -237.8
     - not timed yet
     - not routed yet
     - not run
     - 7,727
   * - `route-1 <route-1.rst>`_
     - detailed route and fill
     - -16.2
     - -329.4
     - -4.4 ps at FF (11 endpoints)
     - 0
     - 0 router markers
     - 8,349
   * - `route-2 <route-2.rst>`_
     - GDS, hand-off views, full sign-off (FAIL)
     - -9.4
     - -27.9
     - -0.46 ps at FF (1 endpoint)
     - 0
     - 20,899 router markers (patches lost in the ECO session); DRC 19,449
       V1.M2.EN.2 and more
     - 8,328
   * - `route-3 <route-3.rst>`_
     - GDS, hand-off views, full sign-off (FAIL: clock slew, rtl, record)
     - +2.2
     - 0
     - +1.3 ps at FF
     - 0
     - 0 router markers; DRC and LVS clean beyond the stock markers
     - 8,361
   * - `route-4 <route-4.rst>`_
     - attempts on route-3's clock slew: one build stopped at global route,
       one ECO stopped in detailed routing
     - -4.6 (global route)
     - -8.0
     - -50.2 ps at FF (23 endpoints, global route)
     - 0
     - ECO: 181 router markers, then DRT-1231
     - 8,381
   * - `route-5 <route-5.rst>`_
     - GDS, full sign-off on a copy (FAIL: only the pending row of the clock
       slew, whose miss was gone)
     - +13.5
     - 0
     - +0.6 ps at FF
     - 0
     - 0 router markers; DRC and LVS clean beyond the stock markers
     - 8,278
   * - `route-6 <route-6.rst>`_
     - the clean build: GDS, hand-off views, full sign-off (SIGNOFF PASS),
       every project check passed
     - +11.3
     - 0
     - +0.3 ps at FF
     - 0
     - 0 router markers; DRC and LVS clean beyond the stock markers
     - 8,278
   * - `route-7 <route-7.rst>`_
     - leaner tree, re-stitched chains, threshold-voltage recovery: GDS,
       hand-off views, full sign-off (FAIL: crossings, electrical, record)
     - +7.8 (shift), +10.1 (func)
     - 0
     - +1.8 ps at FF
     - 0
     - 0 router markers; DRC and LVS clean beyond the stock markers
     - 7,907
   * - `route-8 <route-8.rst>`_
     - the clean build of release 1.1: GDS, hand-off views, full sign-off
       (FAIL: hold at FF, one endpoint), every project check passed
     - +9.9
     - 0
     - -1.8 ps at FF (1 endpoint)
     - 0
     - 0 router markers; DRC and LVS clean beyond the stock markers
     - 7,907
   * - `route-9 <route-9.rst>`_
     - route-8's routed block through the mended ECO stage, then finish and
       sign-off's slack check only (every slack item passed)
     - +8.3
     - 0
     - +1.9 ps at FF
     - 0
     - not run
     - not measured
   * - `route-10 <route-10.rst>`_
     - the clean build of the mended recovery: GDS, hand-off views, full
       sign-off (FAIL: two pending rows with nothing under them), every
       project check passed
     - +8.3
     - 0
     - +1.9 ps at FF
     - 0
     - 0 router markers; DRC and LVS clean beyond the stock markers
     - 7,907
   * - `route-11 <route-11.rst>`_
     - the clean build of release 1.1's first candidate: GDS, hand-off
       views, full sign-off (SIGNOFF PASS), every project check passed
     - +8.3
     - 0
     - +1.9 ps at FF
     - 0
     - 0 router markers; DRC and LVS clean beyond the stock markers
     - 7,907
   * - `route-12 <route-12.rst>`_
     - stream input buffers as delay cells: GDS, hand-off views, full
       sign-off (FAIL: hold at FF, one endpoint), every project check passed
     - +7.8 (shift), +10.2 (func)
     - 0
     - -2.5 ps at FF (1 endpoint)
     - 0
     - 0 router markers; DRC and LVS clean beyond the stock markers
     - 7,900
   * - `route-13 <route-13.rst>`_
     - release 1.1: stream input buffers aimed at the hold margin plus 25
       ps; GDS, hand-off views, full sign-off (SIGNOFF PASS, and PASS with
       --release), every project check passed
     - +6.2 (shift), +10.1 (func)
     - 0
     - +7.7 ps at FF
     - 0
     - 0 router markers; DRC and LVS clean beyond the stock markers
     - 7,899
   * - `route-14 <route-14.rst>`_
     - release 1.2 development build: 44 spare islands, slew repair after the
       global route, sized port-register delay buffers, setup reserve;
       SIGNOFF PASS with --record, every project check passed
     - +40.7 (shift), +10.0 (func)
     - 0
     - +6.9 ps at FF
     - 0
     - 0 router markers; DRC and LVS clean beyond the stock markers
     - 7,999
   * - `route-15 <route-15.rst>`_
     - release 1.2: clean build of commit 1c6814a, the same netlist and base
       layers as route-14; GDS, hand-off views, full sign-off (SIGNOFF PASS,
       record check included, and PASS with --release), every project check
       passed
     - +40.7 (shift), +10.0 (func)
     - 0
     - +6.9 ps at FF
     - 0
     - 0 router markers; DRC and LVS clean beyond the stock markers
     - 7,999
   * - `eco-1 <eco-1.rst>`_
     - dry run of the metal-only ECO stage on route-15: two register clones
       and a gate copy on three spares, 14 nets rerouted by the stage (137
       with different wires by sign-off's count), base layers unchanged;
       SIGNOFF PASS with [frozen] passing, shift simulation and chain check
       passed
     - +41.3 (shift), +10.4 (func)
     - 0
     - +5.7 ps at FF
     - 0
     - 228 router markers on untouched clock nets with the tree's
       non-default rule, none on the change; DRC and LVS clean beyond the
       stock markers
     - 7,999
   * - `route-16 <eco-2.rst>`_
     - rebuild of release 1.2 from commit 1fc76b6's flow on this machine,
       the base of release 1.3's change: SIGNOFF PASS (29 passed, record
       check included), every project check passed, base layers equal to
       runs/release-1.2-base.ref
     - as route-15
     - 0
     - as route-15
     - 0
     - as route-15
     - 7,999
   * - `eco-2 <eco-2.rst>`_
     - release 1.3's map-saturation change (59 cells) through the ECO
       stage on route-16, two runs: each stopped in the detailed route with
       router markers on the change's own nets (a short between two new
       cells' outputs, a V5 cut-spacing marker on a long new net), so no
       database was written
     - not reached
     - not reached
     - not reached
     - not reached
     - 2 to 3 markers on the change's nets
     - not reached
   * - `eco-3 <eco-3.rst>`_
     - release 1.3's map-saturation change (58 cells) through the ECO stage
       on route-16, three runs: the first missed setup at SS by 315.8 ps on
       the event flop, the second passed the stage but failed equiv and rtl
       on a wrong reset binding, the third signed off: SIGNOFF PASS
       hubnerite-map-saturation (29 passed, ``--record``), [frozen] passing,
       every project check passed
     - +10.4
     - 0
     - +5.5 ps at FF
     - 0
     - 0 router markers; DRC and LVS clean beyond the stock markers
     - 7,999
   * - `route-17 <route-17.rst>`_
     - clean ``make signoff`` from a fresh clone of commit abc88dd with no
       build folder: release 1.2 rebuilt and signed off (SIGNOFF PASS
       hubnerite, 29 passed, record 17 of 17), then release 1.3 through
       the stage (SIGNOFF PASS hubnerite-map-saturation, 30 passed, record
       17 of 17); every project check of both passed, netlists equal to
       route-16's and eco-3's
     - +10.0 (1.2), +10.4 (1.3)
     - 0
     - +6.9 / +5.5 ps at FF
     - 0
     - 0 router markers in the stage; DRC and LVS clean beyond the stock
       markers
     - 7,999
   * - `route-18 <route-18.rst>`_
     - development build of release 1.4 (release 1.3's function in the RTL
       and base layers, with the core reset's ``s_axis_tready`` gate, the
       synchronizer flavours kept and self-contained hand-off SDCs):
       SIGNOFF PASS hubnerite, 28 passed, with ``--record``; every project
       check and the hand-off checks passed
     - +10.3
     - 0
     - +6.1 ps at FF
     - 0
     - DRC and LVS clean beyond the stock markers
     - 8,023
   * - `route-19 <route-19.rst>`_
     - clean ``make signoff`` of release 1.4 from a fresh clone of commit
       247a809, updated to commit 873a924 after its ECO stage crashed three
       times on stale path ends: SIGNOFF PASS hubnerite, 28 passed, record
       17 of 17, every project check and the hand-off checks passed;
       netlist and views equal to route-18's
     - +10.3
     - 0
     - +6.1 ps at FF
     - 0
     - DRC and LVS clean beyond the stock markers
     - 8,023
