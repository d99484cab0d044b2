# Hubnerite-LA

Hubnerite-LA is the lookahead engine of one encoder core of a cloud
transcoding chip. It searches 4x-downsampled luma of each frame in a window of
up to 16 frames against up to four references, walks the window from the
newest frame to the oldest to propagate costs, and issues a decision record
for each frame. It is built as one flat ASAP7 hard macro for 1.0 GHz, with
16 search lanes, about 50,000 standard cells and seven SRAM macros.

Release 1.2 is signed off. Its clean build, run route-15 (commit 1c6814a),
ended `SIGNOFF PASS hubnerite: 29 passed`, with every check of the
project's own passing on the same database, and `signoff run --release` on
that database, run once, ended `SIGNOFF PASS` as well (runs/route-15.rst).
Release 1.2 adds spare cells and a metal-only ECO stage to release 1.1.
Releases 1.1 (route-13) and 1.0 (route-6) stay signed off. Release 1.2
misses some of its own targets (listed below and in signoff/pending).
Release 1.3 adds a map-saturation interrupt to release 1.2 as a metal-only
change on its spare cells. Its development database, run eco-3, ended
`SIGNOFF PASS hubnerite-map-saturation: 29 passed` with `[frozen]` keeping
release 1.2's base layers, pins, outline and ports, and every project check
passed on it (runs/eco-3.rst). The clean run route-17, a fresh clone of
commit abc88dd with an empty build folder, rebuilt release 1.2 and then
release 1.3 in one `make signoff` and ended `signoff: passed`, with SIGNOFF
PASS and the record check for both configurations (runs/route-17.rst).
Release 1.3 is signed off.

![routed layout, run route-15](runs/route-15.png)

## Release 1.3

Release 1.3 adds the `map_saturated` interrupt (`IRQ_STATUS` and
`IRQ_ENABLE` bit 5, doc/interface.rst, Map saturation interrupt) to release
1.2 in the metal layers alone. The event is a propagate map beat that
leaves the engine with its entry at 2^24 - 1, taken at the output register,
and it reaches the register domain as a pending flag in bit 25 of the
status mailbox (doc/plan.rst, Release 1.3). Release 1.2's RTL, bench,
cases, model, constraints and the scripts that build its database are
unchanged, so make still rebuilds release 1.2. The RTL, model and bench
changes are patches in eco/map-saturation/ that `make eco-copy` applies to
a copy, and the added logic (eco/map-saturation/delta.sv) becomes the
stage's change file, 58 cells on 58 spares, through `make eco-change`.

The development database is eco-3 (runs/eco-3.rst), the stage on route-16,
the rebuild of release 1.2 on this machine. Its sign-off under
signoff/hubnerite-map-saturation.toml ran with `--record`, so
runs/signoff.csv holds its rows, and `signoff run --release` on that
database, run once, ended `SIGNOFF PASS hubnerite-map-saturation: 30
passed`, its record check 17 of 17.

| figure | release 1.2 (route-15, route-16) | release 1.3 (eco-3) |
|---|---|---|
| sign-off | `SIGNOFF PASS hubnerite: 29 passed` | `SIGNOFF PASS hubnerite-map-saturation: 29 passed`, `[frozen]` 4 of 4 |
| base layers | runs/release-1.2-base.ref | unchanged (126,913 instances, same SHA-256) |
| spares used / left | 0 / 924 | 58 / 866 (5 flops, 53 gates) |
| func setup SS, hold FF | +10.0, +6.9 ps | +10.4, +5.5 ps |
| worst setup SS / hold FF through the 42 tapped nets | 168.0 / 17.6 ps | 135.2 / 28.1 ps |
| map macro write pins, worst hold FF / setup SS | 6.9 / 11.4 ps | 5.5 / 12.5 ps |
| standard-cell power at TT, workload | 19.13 mW | 19.13 mW (+0.005; used spares 0.004) |
| wire length | 308,909 um | 311,100 um |
| nets rerouted by the stage | - | 118 |

The sign-off figures are the two configurations' runs; the tapped-net and
write-pin figures come from `make eco-taps` and the stage's write-pin table
on the flow's parasitics, without sign-off's 5% derate (runs/eco-3/); the
power from `make power-table` on each database. Release 1.2's tapped-net
figures are route-16's.

Targets of release 1.3 against release 1.2:

- SIGNOFF PASS for `hubnerite-map-saturation` with `[frozen]` keeping
  `base_layers`, `pins`, `outline` and `ports`, and SIGNOFF PASS for
  `hubnerite` in the same `make signoff`: met in route-17
- setup at SS and hold at FF met in both modes: met (sign-off's slack
  check, 36 of 36 items)
- every touched path keeps the 10 ps setup margin at SS: met, the worst
  through a tapped net is 135.2 ps and the block's worst path (10.4 ps) is
  not one the change touches
- standard-cell power at most 19.40 mW: 19.13 mW (met)
- every project check of release 1.2 on both databases: met on eco-3 and
  again in route-17 (`make eco-checks`: floorplan, slices, spares with the
  used ones allowed, four-state, shift through all 17 chains, chain list,
  targets, power table, hand-off views and their checks), and on route-16
  and route-17's release 1.2 database
- release 1.2's open items (hold buffer groups, setup reserve, SRAM clock
  leads) are base-layer matters that a metal-only change can't touch, and
  stay listed as they were

Release 1.3's own checks beyond sign-off: `make eco-change` checks the 42
bindings by random simulation and then proves the next states of the seven
registers that the change adds or feeds against the patched RTL's
synthesized netlist (scripts/eco_apply.py, scripts/eco_regs_equiv.py);
`make eco-checks` proves them again on the ECO's final netlist and checks
that the sign-off configuration's crossing entry names the spare that the
stage gave the mailbox bit. The first of these caught a wrong binding that
random simulation and the gate-level bench had passed (runs/eco-3.rst).

Known weaknesses of the tests:

- A write of 1 to `IRQ_STATUS` bit 5 that meets a capture in the same
  cycle can't be forced from the ports, so a fault where the clear wins is
  not caught.
- Removing the clock gate's term from the event is not caught, since the
  output register's valid clears at the edge where the gate closes.
- scripts/eco_nets.py passed a wrong binding on 4,096 random patterns; the
  SAT proof after it is what holds the bindings now.
- After the change, 19 of the 44 islands are no longer full, so the
  distance from a register to the nearest full island (the rule that sized
  the islands for one change) reaches 61.6 um in `clk_core` and 40.7 um in
  `clk_reg`. The next change should be counted against the spares left
  (doc/integration.rst, Release 1.3).

`make eco-signoff` runs the whole ECO from release 1.2's final database:
`make eco-copy`, `make eco-synth` (the patched RTL through the release's
synthesis), `make eco-change ECO_CHANGE_CHECK=1` (the change against the
committed file, and the proof), `make eco-layout` (the stage, with the
change's avoid, reroute and keep-out lists) and `make eco-checks`. `make
eco-layout ECO_PREVIEW=1` maps the change and reports its setup paths with
placement parasitics in about two minutes, without routing. `make signoff`
signs off release 1.2 and then runs `make eco-signoff`.

The clean run route-17 (runs/route-17.rst) ran `make signoff HUB_RUN=route-17`
from a fresh clone of commit abc88dd with an empty build folder, on 8
threads: `SIGNOFF PASS hubnerite: 29 passed` and `SIGNOFF PASS
hubnerite-map-saturation: 30 passed`, both with the record check 17 of 17,
every project check of both databases passed, and its netlists and stage
report equal to route-16's and eco-3's. It took 2 h 13 min.

Release 1.3 is rebuilt by checking out commit abc88dd and running `make
signoff HUB_RUN=route-17` with an empty build folder. Release 1.2 alone is rebuilt by checking out commit 1c6814a
and running `make signoff HUB_RUN=route-15` with an empty build folder,
release 1.1 from commit 709cd28 (`HUB_RUN=route-13`), and release 1.0 from
commit edbe36e.

## Release 1.2

Release 1.2 puts 924 spare cells into the base layers, in 44 islands of 21
LVT cells (doc/plan.rst, Spare cells and metal-only ECOs), and adds a flow
stage that makes a functional fix in the metal layers alone. The function,
RTL, clocks, outline, pins and budgets are release 1.1's. Its development
build, route-14 (runs/route-14.rst), ran the sign-off command with
`--record`, so runs/signoff.csv holds its figures; the clean build route-15,
from a fresh clone of commit 1c6814a with an empty build folder, repeated
it exactly (the same final netlist and the same base-layer list) and passed
the record check. `make handoff` on route-15 wrote the views, which carry
the spares, and the base-layer reference runs/release-1.2-base.ref.

| figure | release 1.1 (route-13) | release 1.2 (route-15) |
|---|---|---|
| cells, placed and routed | 49,836 | 50,668 (spares 924, 1.82%) |
| cell area | 7,899.4 um2 | 7,998.6 um2 (spares 111.0, 1.39%) |
| standard-cell power at TT, workload | 19.02 mW | 19.13 mW (+0.6%; spares 0.100) |
| standard-cell leakage at SS | 0.231 mW | 0.265 mW (spares 0.007) |
| clock buffers, registers, logic, hold buffers | 4.62, 9.49, 4.86, 0.01 mW | 4.63, 9.49, 4.86, 0.00 mW |
| hold buffers: map write, sums macro, register D, scan, logic, shared | 14, 36, 208, 49, 318, 6 (631) | 14, 62, 144, 50, 281, 2 (553) |
| worst register distance to a full island, `clk_core` / `clk_reg` | - | 19.5 / 15.8 um (limit 25) |
| func setup SS, hold FF | +10.1, +7.7 ps | +10.0, +6.9 ps |
| shift setup SS | +6.2 ps | +40.7 ps |
| `clk_core` skew at SS / FF | 62.8 / 51.7 ps | 65.7 / 36.0 ps |
| clock-pin slew at TT | 43.5 ps | 46.8 ps |
| SRAM clock leads at SS: sums, maps, banks (target 40 ps) | 15.1; 28.0, 28.4; 26.3 to 43.4 ps | 4.2; 22.5, 31.1; 38.6, 35.7, 43.6, 41.3 ps |
| worst setup at SS on the reserved paths (reserve 35 ps over the 10 ps margin) | - | 11.4 ps |

Every figure in the route-15 column comes from route-15's sign-off run,
`make power-table`, `make clock-report`, `make check-spares`,
`scripts/hold_buffers.tcl` or the recovery's report on its database.

Targets of release 1.2 against release 1.1, from route-15:

- spares as the plan states, with every register within 25 um of a full
  island of its domain: met (19.5 and 15.8 um)
- spare cells at most 2% of the cells and of the cell area: 1.82% and 1.39%
  (met)
- standard-cell power at most 19.40 mW: 19.13 mW (met)
- every check of release 1.1 still passing with SIGNOFF PASS: met
- hold buffer groups within release 1.1's counts: map write (14), register
  data (144) and logic (281) are met; sums macro inputs (62 against 36) and
  scan inputs (50 against 49) are missed
- the setup reserve on the control unit's and accumulate stage's paths: the
  worst such path is at 11.4 ps, so the reserve is missed there, and its
  cost in power was not measured
- SRAM clock leads of 40 ps at SS: missed on the sums macro, both map
  macros and two window banks
- the dry run of the ECO stage (runs/eco-1.rst): met. On route-15's
  database, two register clones (one in each clock domain) and a gate copy
  went onto three spares; sign-off ended `SIGNOFF PASS hubnerite-eco-1: 28
  passed` with `[frozen]` passing (base layers, pins, outline and ports
  unchanged), and the shift simulation and the chain list check passed.
  Setup at SS went from +10.0 to +10.4 ps and hold at FF from +6.9 to
  +5.7 ps. A whole `make eco-dryrun` from a fresh clone then ended
  `eco-dryrun: passed`, with the record check against the dry run's own
  rows

Each miss above was reached by one build (route-14, repeated by route-15);
no second attempt aimed at it has been made.

The ECO stage is `make metal-eco ECO=NAME ECO_CHANGE=FILE`. It copies the
released build's final database into a flow variant of its own, checks it
against the release's base-layer reference (`ECO_REFERENCE`, by default
runs/release-1.2-base.ref), maps the netlist patch onto free spares, routes
the touched nets, puts the fill back as it was, repairs hold with spare
delay cells, and fails on any base-layer change. `make eco-dryrun` runs the
dry run of runs/eco-1/ by name: its patch, then the sign-off of its own
configuration (which keeps the base layers, pins, outline and ports of the
released database), the shift simulation and the chain check.
`make spare-sizing` maps the representative change to the island's kinds.

Release 1.2 is rebuilt by checking out commit 1c6814a and running
`make signoff HUB_RUN=route-15` with an empty build folder.
Release 1.1 is rebuilt by checking out commit 709cd28 and running
`make signoff HUB_RUN=route-13` with an empty build folder; release 1.0 the
same way from commit edbe36e.

## Release 1.1

Release 1.1 takes back the power and area that closure spent, at the same
RTL, clocks, outline, pins and budgets. The clock tree has larger leaf
clusters, no dummy loads, and leaf buffers and clock gates sized to the
slew that they need. The scan chains are stitched again in tree order after
the tree, the ECO stage moves cells with setup to spare to a slower
threshold voltage, and the shift mode now times `scan_en`. Each stream input buffer whose input needs hold delay takes a hold delay cell's master before the tree stage's repair.
The development run is route-7 (runs/route-7.rst), and runs/signoff.csv
holds its figures, recorded by a `--record` run on its database; the record
check of the clean build compares against them and passed. Clean builds on
the way: route-8 missed hold by 1.8 ps at FF and its recovery withdrew its
round, route-10 passed every timing item but kept two pending rows that
nothing failed under any more, route-11 (commit 61581d5) passed
sign-off and its --release run passed too, and route-12 (commit 70950dc), the first build with delay-cell input buffers, missed hold by 2.5 ps at FF at `s_axis_tvalid`, which route-13 mends.

Targets of release 1.1 against release 1.0:

- standard-cell power at most 21.6 mW: 19.02 mW, -16.4% (met)
- fewer cells and less cell area than 52,718 and 8,277.66 um2: 49,836 and
  7,899.4 um2 (met)
- every check of release 1.0 still passing: SIGNOFF PASS (met)
- at most 500 hold buffers at scan inputs and at most 1,200 in all: 49
  and 631 (met)
- no more hold buffers than release 1.0 in any other group:
  map write inputs 14 (release 1.0: 14), sums macro inputs 36 (42) and register data
  inputs 208 (271) are met; logic inputs take 318 against 239, which is missed
  (listed below)

Open in release 1.1 (signoff/pending):

- hold buffers that serve logic inputs alone: 318 against release 1.0's 239.
  Release 1.0 had 125 buffers that served several groups, 93 of them logic
  and scan inputs together; the re-stitched chains give every scan input a
  buffer of its own, so those buffers now count as logic only. Counted in
  every group that they serve, logic inputs take 323 against 337. No attempt
  aimed at this group alone has been made.

| figure | release 1.0 (route-6) | release 1.1 (route-13) |
|---|---|---|
| cells, placed and routed | 52,718 | 49,836 |
| cell area | 8,277.7 um2 | 7,899.4 um2 |
| hold buffers: map write, sums macro, register D, scan, logic, shared | 14, 42, 271, 2,019, 239, 125 (2,710) | 14, 36, 208, 49, 318, 6 (631) |
| hold buffers counted in every group that they serve: register D, logic | 291, 337 | 212, 323 |
| standard-cell power at TT, workload | 22.76 mW | 19.02 mW (-16.4%) |
| clock buffers, registers, logic, hold buffers, clock gates | 7.72, 9.83, 5.01, 0.16, 0.04 mW | 4.62, 9.49, 4.86, 0.01, 0.04 mW |
| block power at TT, macros 35.8 mW of it | 58.6 mW | 54.8 mW |
| standard-cell leakage, TT / SS (100 C) | 0.097 / 0.726 mW | 0.026 / 0.231 mW |
| `clk_core` insertion at SS, mean / latest | 351.8 / 387.5 ps | 351.6 / 375.1 ps |
| `clk_core` insertion at FF, mean / latest | 213.2 / 234.1 ps | 213.0 / 240.6 ps |
| `clk_core` skew at SS / FF | 53.2 / 36.2 ps | 62.8 / 51.7 ps |
| clock-pin slew at TT, port skew | 21.9, 20.9 ps | 43.5, 39.3 ps |
| func setup, SS / TT / FF | +11.3 / +184.7 / +269.8 ps | +10.1 / +196.3 / +280.8 ps |
| func hold, SS / TT / FF | +3.5 / +4.6 / +0.3 ps | +23.7 / +15.5 / +7.7 ps |
| shift setup, SS / TT / FF | +66.5 / +289.7 / +411.6 ps | +6.2 / +260.9 / +384.9 ps |
| shift hold, SS / TT / FF | +3.5 / +4.6 / +0.3 ps | +23.7 / +15.5 / +7.7 ps |
| IR drop, VDD / VSS | 1.81% / 1.73% | 1.80% / 1.73% |

Every figure in the route-13 column comes from route-13's sign-off run,
`make power-table`, `make clock-report` or `scripts/hold_buffers.tcl` on its
database. The power figures rest on the macros' typical-only views and are
estimates. The 134 stream input buffers that are delay cells count as port buffers, not as hold buffers, in `scripts/hold_buffers.tcl`.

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
the hand-off views with their checks, and release 1.0's sign-off. The open
items of releases 1.1 and 1.2 stand in signoff/pending.

Route-3's two open items are closed at their causes (runs/route-5.rst). The
clock slew at one register came from the tree builder leaving registers on
branch nets, which the tree stage now moves to leaf buffers. The rtl check's
unmatched registers came from synthesis renaming the synchronizers'
stages, which it now keeps by name.

Releases 1.1 and 1.2 leave the items listed above open. Known weaknesses
besides, none of which fails a check:

- The leaner tree's skew (65.7 ps at SS) and clock-pin slew (46.8 ps at TT)
  are nearer their bounds (80 ps, 60 ps) than release 1.0's, and the port
  registers lie within 22.0 ps of the mean, of 50 ps (route-15; route-13:
  62.8, 43.5 and 39.3 ps).
- The chain ends lie where the cuts of the tree order fall, so the scan port
  wires grew from 3.6 to 5.1 mm and the re-stitch repairs them with an
  internal resizer command (`rsz::repair_net_cmd`).
- The sums macro's clock leads the registers by 4.2 ps at SS against the
  40 ps target (route-15; route-13: 15.1), because its chain hangs below its
  unit's gate.
- The threshold-voltage recovery measures power with the last sign-off
  run's activity, which is missing in a clean build, and a round that meets
  one path it can't explain is withdrawn whole.
- The ECO stage's detailed router keeps every untouched net's wires and
  marks 228 spacing markers on clock nets with the tree's non-default rule
  that it can't mend (eco-1). The stage fails only on markers on the
  change's own nets and spares and leaves the rest to sign-off's DRC on the
  GDS, which passed. The router also stopped once with `DRT-1231` at an
  untouched pin, which costs a second whole-block route (about 20 minutes
  each), and it rerouted neighbours: sign-off counts 137 nets with new
  wires for the stage's 14.
- After a change, the islands that it used are no longer full, so the
  distance of some registers to a full island of their domain exceeds the
  25 um that the base layers are built to (27.9 um after eco-1).
- Two ungated units, `u_ctrl` and `u_stream_out`, are idle in most cycles
  of the workload. Gating them would be an RTL change and is not made.
- The Liberty models are guard-banded against flat timing, per pin at the
  hand-off budgets, because the model writer leaves the block's derates
  aside. The SS view is for setup and the FF view for hold only, and the
  reset inputs' max delay can't be carried by a Liberty arc (doc/integration.rst).
- The tree stage's hold repair still prints `RSZ-0064` for endpoints that it
  leaves between 0 and 10 ps of margin. A patch mends the ones below 0 ps
  (4 cells in route-13).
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
| `make power-table`, `make clock-report`, `make scan-en-report` | the power of the final block by group and threshold voltage with the clock gates' open fractions, the clock tree at SS and FF, and `scan_en`'s insertion and slack in the shift mode at SS and FF, from the last sign-off run |
| `make ci-check`, `make check-slices`, `make check-targets` | floorplan, scan and pin checks; slice registers within 1 um; SLVT share and clock trees |
| `make four-state`, `make scan-shift` | four-state Icarus simulation after reset, and a shift through every scan chain, on the final netlist |
| `make check-spares` | every spare against its placement table, and each register's distance to a full island of its domain (also in `make ci-check`) |
| `make metal-eco ECO=NAME ECO_CHANGE=FILE`, `make eco-dryrun` | a metal-only ECO on the released database with spare cells, and the dry run of runs/eco-1/ with its sign-off |
| `make metal-eco-finish ECO=NAME`, `make eco-dryrun-checks` | the ECO stage from after its change phase (report, timing, hold repair, GDS, spare check), and the dry run's sign-off, shift simulation and chain check, each on its own |
| `make eco-markers-test` | the test of the ECO stage's split of the router's markers, on markers copied from the dry run |
| `make eco-copy`, `make eco-bench` | release 1.3's patches applied to a copy in build/eco/map-saturation, and its design and bench checks |
| `make eco-synth`, `make eco-change`, `make eco-taps` | the patched RTL through the release's synthesis; the change file from the added logic and its checked bindings; the tapped nets' driver and slack at SS and FF |
| `make eco-layout`, `make eco-checks`, `make eco-signoff` | the stage with release 1.3's change; its sign-off and project checks; both after the patched copy and synthesis |
| `make eco-stage-test` | the test of the ECO stage's change-file reading, checks and mapping order |
| `make eco-regs-equiv-change`, `make eco-regs-equiv` | SAT proof of the next states of the registers that release 1.3 adds or feeds, against the patched RTL's synthesized netlist, with the change applied to the released netlist and on the ECO's final netlist |
| `make eco-layout ECO_PREVIEW=1`, `make eco-crossing-check`, `make eco-picture` | the change mapped and its setup paths reported with placement parasitics, without routing; the crossing entry against the stage's mapping; the ECO's layout picture with the used spares |
| `make spare-sizing` | the representative change mapped to the spare islands' cell kinds |

## Documents

- doc/plan.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers, packets and their outcomes
- doc/design_review.rst: the review table
- doc/integration.rst: integration notes (views, outline, supplies, clocks, scan)
- runs/runs.rst: the runs table, with a record of each run
