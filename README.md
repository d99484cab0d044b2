# Hubnerite-LA

Hubnerite-LA is the lookahead engine of one encoder core of a cloud
transcoding chip. It searches 4x-downsampled luma of each frame in a window of
up to 16 frames against up to four references, walks the window from the
newest frame to the oldest to propagate costs, and issues a decision record
for each frame. It is built as one flat ASAP7 hard macro for 1.0 GHz, with
16 search lanes, about 50,000 standard cells and seven SRAM macros.

Release 1.1 is not signed off. Its clean build, run route-8 (commit
8ea52f4), ended `SIGNOFF FAIL` on one hold endpoint, missed by 1.8 ps at
FF, with every other check of the sign-off command and every check of the
project's own passing on the same database (runs/route-8.rst). Release 1.0,
run route-6, is signed off.

![routed layout, run route-8](runs/route-8.png)

## Release 1.1

Release 1.1 takes back the power and area that closure spent, at the same
RTL, clocks, outline, pins and budgets. The clock tree has larger leaf
clusters, no dummy loads, and leaf buffers and clock gates sized to the
slew that they need. The scan chains are stitched again in tree order after
the tree, the ECO stage can move cells with setup to spare to a slower
threshold voltage, and the shift mode now times `scan_en`. The development
run is route-7 (runs/route-7.rst), and runs/signoff.csv holds its figures,
recorded by a `--record` run on its database. The clean build is run
route-8 from commit 8ea52f4, and `signoff run --release` on its database,
run once, ended `SIGNOFF FAIL`, failing `slack` only.

Open in release 1.1 (signoff/pending):

- hold at FF in both modes: -1.8 ps at `s_axis_tvalid` to
  `u_stream_in.pin_valid_q`, whose clock lands about 40 ps after the tree's
  mean. The ECO's repair only swaps flavours, and every data cell on the
  path is already RVT. Route-9, below, passes it after the recovery.
- the threshold-voltage recovery withdrew its only round in route-8, so the
  release keeps 0.685 mW of standard-cell leakage at SS where route-7
  reached 0.233 mW. A macro path already under its margin drifted 1.57 ps
  through the clock tree's load. The recovery now accepts such drift up to
  2 ps, and run route-9 took route-8's routed block through the mended ECO
  stage: 14,032 cells moved to a slower flavour and sign-off's slack check
  passed, with hold at +1.9 ps at FF (runs/route-9.rst). Only a clean build
  from this commit can close release 1.1.
- register data inputs take 319 hold buffers against release 1.0's 271,
  because the leaner tree's skew rose from 53 to 63 ps at SS.

| figure | release 1.0 (route-6) | release 1.1 (route-8) |
|---|---|---|
| cells, placed and routed | 52,718 | 49,948 |
| cell area | 8,277.7 um2 | 7,906.9 um2 |
| hold buffers: map write, sums macro, register D, scan, logic, shared | 14, 42, 271, 2,019, 239, 125 (2,710) | 14, 36, 319, 49, 319, 6 (743) |
| standard-cell power at TT, workload | 22.76 mW | 19.58 mW (-14.0%) |
| clock buffers, registers, logic, hold buffers, clock gates | 7.72, 9.83, 5.01, 0.16, 0.04 mW | 4.66, 9.87, 5.00, 0.01, 0.04 mW |
| block power at TT, macros 35.8 mW of it | 58.6 mW | 55.4 mW |
| standard-cell leakage, TT / SS (100 C) | 0.097 / 0.726 mW | 0.092 / 0.685 mW |
| `clk_core` insertion at SS, mean / latest | 351.8 / 387.5 ps | 351.6 / 374.9 ps |
| `clk_core` insertion at FF, mean / latest | 213.2 / 234.1 ps | 213.1 / 240.6 ps |
| `clk_core` skew at SS / FF | 53.2 / 36.2 ps | 62.9 / 51.7 ps |
| func setup, SS / TT / FF | +11.3 / +184.7 / +269.8 ps | +9.9 / +185.0 / +268.3 ps |
| func hold, SS / TT / FF | +3.5 / +4.6 / +0.3 ps | +20.5 / +8.5 / -1.8 ps |
| shift setup, SS / TT / FF | +66.5 / +289.7 / +411.6 ps | +58.9 / +280.7 / +398.9 ps |
| shift hold, SS / TT / FF | +3.5 / +4.6 / +0.3 ps | +20.5 / +8.5 / -1.8 ps |
| IR drop, VDD / VSS | 1.81% / 1.73% | 1.80% / 1.73% |

Every figure in the route-8 column comes from route-8's sign-off run,
`make power-table`, `make clock-report` or `scripts/hold_buffers.tcl` on its
database. The power figures rest on the macros' typical-only views and are
estimates.

Release 1.0 stays buildable: check out commit edbe36e and run
`make signoff HUB_RUN=route-6` with an empty build folder.

## Release 1.0

Release 1.0 is commit edbe36e, built by run route-6. Its figures are in
runs/signoff.csv, recorded by a sign-off run of its own on route-6's
database. `signoff run signoff/hubnerite.toml --release` on that
database, run once, ended `SIGNOFF PASS hubnerite: 29 passed` (runs/route-6.rst).
Signed off: every check of the sign-off command in both modes at SS, TT
and FF, and every check of the project's own. Nothing is open.

The hand-off views (GDS, abstract LEF, SS and FF Liberty models, SPEF,
scan-inserted netlist, the SDC of each mode, the scan chain list and the pin
order) are built by `make handoff` from the final database into
build/flow/handoff/, with `MANIFEST.tsv` giving each file's size, SHA-256,
run and commit. doc/integration.rst is what the core's integrator reads.
Figures on paths through an SRAM, power and IR drop rest on the macros'
typical-only views and are estimates.

## Targets of release 1.0

Every figure below comes from run route-6 at commit edbe36e, from the
sign-off command or the project check named beside it. Release 1.1's
figures that differ are in the table above.

| target | requirement | measured | source |
|---|---|---|---|
| function | bit-exact against the model on the five-frame run | all eleven bench runs pass, every output beat compared, on the RTL and on the synthesized and final netlists | sign-off bench, gatesim |
| cycles per block and reference | at most 280 | 261 | sign-off bench (`case=workload`) |
| search lanes | 16 planned, 12 to 32 accepted | 16 (`LANES`, nearest 50,000 cells) | doc/plan.rst |
| standard cells | about 50,000 (estimate) | 49,321 after synthesis, 52,718 placed and routed | sign-off size, placement |
| 4K frame rate | at least 60 frames/s | 8,160 x 4 x 261 cycles = 8.52 M, 117 frames/s (derived) | `case=workload` |
| core clock | 1.0 GHz | setup met in both modes at every corner, worst +11.3 ps (func, SS) | sign-off slack, table below |
| hold | met at every corner | worst +0.3 ps (FF) | sign-off slack, table below |
| register clock | 200 MHz | met in both modes at every corner | sign-off slack |
| uncertainty, OCV | 30 ps setup, 8 ps hold, 5% derates | in both SDCs | sign-off sdc |
| stream budgets | 400 ps in and out | in the SDC; port skew at most 20.9 ps (FF) of 50 ps | sign-off clocks |
| register port budgets | 2.5 ns in and out | in the SDC; port skew at most 3.5 ps (SS) of 250 ps | sign-off clocks |
| outline | 1.6:1, northeast notch 35% x 40%, fixed at RTL freeze | 221.94 x 138.78 um (30,801 um2), notch 77.65 x 55.62 um | sign-off goals, `make ci-check` |
| starting utilization | 54% | 53.9% of the L-shaped floor; 58.9% placed and routed | `make ci-check` |
| pin edges | streams west and north, registers south, none on the notch | west 134, north 69, south 118, east 0, none on a notch face | `make ci-check` |
| routing layers | M1 to M7, M8 and M9 left to the chip | signals on M2 to M7, supply pins on M7, 0 router markers | sign-off routing |
| SLVT share | at most 35% of cells | 8.1% (4,282 of 52,718) | `make check-targets` |
| clock trees | skew within 80 ps, insertion by 450 ps at SS | `clk_core` 53.2 ps, latest 387.5 ps at SS; `clk_reg` 7.0 ps | `make check-targets` |
| clock slew | sign-off's 60 ps at TT | 21.9 ps at TT (29.5 ps at SS, 18.2 ps at FF) | sign-off clocks, runs/route-6.rst |
| scan | full scan, gating per lane and unit | 17 chains, 9,617 flops, every chain flushed in simulation; 22 clock gates | `make scan-shift` |
| four-state reset | no unknown control output after reset | 204 samples, none unknown | `make four-state` |
| static IR drop | at most 2% per rail | 1.81% VDD, 1.73% VSS, at 58.6 mW (TT, workload) | sign-off ir, power |
| bit slices | within 1 um of the scripted site, routed | 2,110 registers, largest distance 0.000 um | `make check-slices` |
| DRC and LVS | no class of error beyond a stock block's | DRC clean beyond the stock markers, LVS clean | sign-off drc, lvs |
| netlist against RTL | proved | rtl check passed; equiv passed | sign-off rtl, equiv |
| hand-off views | GDS, LEF, SS and FF models, netlist, SPEF, SDC, pin order | built, with a manifest; abstract, timing models and chains checked against the layout | `make handoff` |

Worst slack of each mode at each corner in release 1.0, from sign-off's
timing reports (`scripts/slack_table.py`). Shift runs at 10 ns.

| mode | corner | check | slack (ps) | start point | end point |
|---|---|---|---|---|---|
| func | SS | setup | 11.3 | `u_propagate.g_map[0].u_map.u_macro/rdata_out[25]` | `u_propagate.g_map[0].u_map.u_macro/wdata_in[24]` |
| func | SS | hold | 3.5 | `u_search.sums_write$_SDFF_PP0_/QN` | `u_decide.product_top_q[2]$_SDFFE_PP0P_/SI` |
| func | TT | setup | 184.7 | `m_axis_tready` | `u_stream_out.m_axis_tdata[2]$_DFFE_PP_/D` |
| func | TT | hold | 4.6 | `u_search.sums_write$_SDFF_PP0_/QN` | `u_decide.product_top_q[2]$_SDFFE_PP0P_/SI` |
| func | FF | setup | 269.8 | `m_axis_tready` | `u_stream_out.m_axis_tdata[2]$_DFFE_PP_/D` |
| func | FF | hold | 0.3 | `u_search.u_window.lane_window[795]$_DFF_P_/QN` | `u_search.g_lane[8].u_lane.difference_q[53]$_DFF_P_/SI` |
| shift | SS | setup | 66.5 | `rst_core_n` | `u_search.reference_sum_q[9]$_SDFFE_PP0P_/D` |
| shift | SS | hold | 3.5 | `u_search.sums_write$_SDFF_PP0_/QN` | `u_decide.product_top_q[2]$_SDFFE_PP0P_/SI` |
| shift | TT | setup | 289.7 | `rst_core_n` | `u_search.reference_sum_q[9]$_SDFFE_PP0P_/D` |
| shift | TT | hold | 4.6 | `u_search.sums_write$_SDFF_PP0_/QN` | `u_decide.product_top_q[2]$_SDFFE_PP0P_/SI` |
| shift | FF | setup | 411.6 | `rst_core_n` | `u_search.reference_sum_q[9]$_SDFFE_PP0P_/D` |
| shift | FF | hold | 0.3 | `u_search.u_window.lane_window[795]$_DFF_P_/QN` | `u_search.g_lane[8].u_lane.difference_q[53]$_DFF_P_/SI` |

## Status

The RTL is frozen (doc/plan.rst, RTL freeze), with the outline fixed at
221.94 x 138.78 um. Closed: the specification and review table, the
reference model and its cases, the full RTL, the testbench with coverage
and mutants, constraints for both modes, the flow from synthesis to GDS,
the hand-off views with their checks, and release 1.0's sign-off. Release
1.1's open items stand in signoff/pending.

Route-3's two open items are closed at their causes (runs/route-5.rst). The
clock slew at one register came from the tree builder leaving registers on
branch nets, which the tree stage now moves to leaf buffers. The rtl check's
unmatched registers came from synthesis renaming the synchronizers'
stages, which it now keeps by name.

Release 1.1 leaves the items listed above open. Known weaknesses besides,
none of which fails a check:

- The leaner tree's skew (62.9 ps at SS) and clock-pin slew (43.7 ps at TT)
  are nearer their bounds (80 ps, 60 ps) than release 1.0's, and the port
  registers now lie within 39.6 ps of the mean, of 50 ps.
- The chain ends lie where the cuts of the tree order fall, so the scan port
  wires grew from 3.6 to 5.1 mm and the re-stitch repairs them with an
  internal resizer command (`rsz::repair_net_cmd`).
- The sums macro's clock leads the registers by 14.3 ps at SS against the
  40 ps target, because its chain hangs below its unit's gate.
- The threshold-voltage recovery measures power with the last sign-off
  run's activity, which is missing in a clean build, and a round that meets
  one path it can't explain is withdrawn whole.
- Two ungated units, `u_ctrl` and `u_stream_out`, are idle in most cycles
  of the workload. Gating them would be an RTL change and is not made.
- The Liberty models are guard-banded against flat timing, per pin at the
  hand-off budgets, because the model writer leaves the block's derates
  aside. The SS view is for setup and the FF view for hold only, and the
  reset inputs' max delay can't be carried by a Liberty arc (doc/integration.rst).
- The tree stage's hold repair still prints `RSZ-0064` for endpoints that it
  leaves between 0 and 10 ps of margin. A patch mends the ones below 0 ps
  (4 cells in route-8).
- Four mutants survive the mutants check's draw. Each was read against the
  design and none can change an output (doc/plan.rst, Verification).
- The rtl check leaves 3 of 30,051 compare points to 20,000 random cycles
  (`u_ctrl.entry_job_q[102]`, `u_ctrl.exec_job[43]`,
  `u_regs.command_payload[43]`), as its note says.

## Using the repository

The test command, which CI runs through `.ci/run`, is `make test`.

The project needs these installed tools: `signoff` (the sign-off command,
which judges every check), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Yosys, Verilator, Icarus Verilog, KLayout and Python 3.

| command | what it does |
|---|---|
| `make test` | lock, design, bench, coverage and mutants checks, the flow through global placement, the floorplan check and the early sign-off check |
| `make bench` | the testbench runs on the RTL |
| `make cases` | the model's self-check, then the bench vectors in tests/cases/ regenerated from the reference model |
| `make place` | synthesis, floorplan and placement |
| `make signoff` | every stage from synthesis to GDS, the hand-off views, the full sign-off run and the project's own checks, including those of the views (name the run with `HUB_RUN=`) |
| `make handoff` | GDS, abstract LEF, guard-banded SS and FF timing models and parasitics, netlist, SDCs, scan chains and pin order in build/flow/handoff, with a manifest and the checks of the views |
| `make power-table`, `make clock-report` | the power of the final block by group and threshold voltage with the clock gates' open fractions, and the clock tree at SS and FF, from the last sign-off run |
| `make ci-check`, `make check-slices`, `make check-targets` | floorplan, scan and pin checks; slice registers within 1 um; SLVT share and clock trees |
| `make four-state`, `make scan-shift` | four-state Icarus simulation after reset, and a shift through every scan chain, on the final netlist |

## Documents

- doc/plan.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers, packets and their outcomes
- doc/design_review.rst: the review table
- doc/integration.rst: integration notes (views, outline, supplies, clocks, scan)
- runs/runs.rst: the runs table, with a record of each run
