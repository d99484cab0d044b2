# Hubnerite-LA

Hubnerite-LA is the lookahead engine of one encoder core of a cloud
transcoding chip. It searches 4x-downsampled luma of each frame in a window of
up to 16 frames against up to four references, walks the window from the
newest frame to the oldest to propagate costs, and issues a decision record
for each frame. It is built as one flat ASAP7 hard macro for 1.0 GHz, with
16 search lanes, about 50,000 standard cells and seven SRAM macros.

Release 1.4 is the current release. It builds release 1.3's map-saturation
interrupt into the RTL and the base layers, and mends three faults of release
1.3: the fetch stream took a beat at the edge at which a core reset cleared
it, the threshold-voltage recovery and the ECO's swaps could move the
synchronizer stages to a slower flavour, and the hand-off SDCs needed the
sign-off installation. Its development build, route-18, ended `SIGNOFF
PASS hubnerite: 28 passed`, with every project check passing on the same
database (runs/route-18.rst). The clean build route-19, from a fresh
clone, ended `signoff: passed` with the record check 17 of 17 and the same
netlist and views as route-18 (runs/route-19.rst). `signoff run --release` on route-18's
database, run once, ended `SIGNOFF PASS hubnerite: 29 passed`. Release 1.4
is signed off.

Releases 1.3 (route-17, commit abc88dd), 1.2 (route-15), 1.1 (route-13) and
1.0 (route-6) stay signed off, each rebuilt from its own commit.

![routed layout, run route-18](runs/route-18.png)

## Release 1.4

Release 1.4 builds the base layers again from RTL that carries release 1.3's
function, so it is not a metal-only change: the spares are all free again,
and the model, bench and cases are release 1.3's (the locked testbench with
the `map_saturation` run). Three faults of release 1.3 are mended at their
causes:

- **Core reset and the fetch stream.** The synchronized core reset rises at
  the second `clk_core` edge after `rst_core_n` falls, and the pin
  registers took their reset values at the third, while `s_axis_tready`
  was still high, so a beat moved at that edge and was lost (every reset
  tried). `s_axis_tready` is now its flip-flop ANDed with the inverted
  second stage of the core reset synchronizer, so it is low in the cycle
  before the third edge. The second stage is used rather than the reset
  itself, which `test_mode` switches to the pin, so that no input reaches
  the port through gates alone. `m_axis` and the register port are
  documented (doc/interface.rst, Clocks and resets). The new bench
  tb/hub_tb_reset_stream.sv (`make reset-stream-bench`, in `make test`)
  drops the reset at 20 phases of a full-rate decide stream at 16 and 32
  lanes: it failed 20 of 20 resets on release 1.3's RTL and passes all.
- **Synchronizer flavours.** The threshold-voltage recovery
  (flow/vt_recover.tcl) and the ECO's setup, hold and slew swaps
  (flow/eco.tcl) now leave the stages of `u_regs.u_sync`, `u_ctrl.u_sync`,
  `u_core_reset` and `u_reg_reset` at synthesis's LVT, as they leave the
  spares. `make check-sync-flavour` holds the final netlist to it, and
  `make check-sync-flavour-damage` shows it failing on a copy with one
  stage at RVT; both run in `make signoff`. The kit carries no
  metastability data, so no MTBF figure is computed (doc/plan.rst, Clocks,
  resets and modes).
- **Hand-off SDCs.** `make handoff` now writes `hubnerite_func.sdc` and
  `hubnerite_shift.sdc` with scripts/handoff_sdc.tcl: no source line,
  propagated clocks, and every port budget bound by `-reference_pin` to the
  register nearest the block's mean clock arrival at SS and FF. The
  hand-off checks read both in a plain `sta` session with the sign-off
  installation hidden (scripts/check_handoff_sdc.sh), which fails on the
  flow's own SDCs (`make check-handoff-sdc-damage`). doc/integration.rst
  (Views) gives what they assume.

Two faults of the flow came up on the way and are mended as well
(runs/route-18.rst): the first gate took the bypassed reset and missed the
shift mode's budget by 106 ps, and the global route's repair widened two
FIRM slice registers over taps, which stopped the flow. The legalization
after each repair now runs with the slice registers PLACED.

The development build is route-18 (runs/route-18.rst). Its sign-off ran
with `--record`, so runs/signoff.csv holds its rows, and ended `SIGNOFF
PASS hubnerite: 28 passed`, with every project check passing on the same
database.

| figure | release 1.3 (eco-3) | release 1.4 (route-18) |
|---|---|---|
| sign-off | `SIGNOFF PASS hubnerite-map-saturation: 29 passed` | `SIGNOFF PASS hubnerite: 28 passed` (record rows written) |
| cells placed and routed / synthesized | 50,668 / 49,321 | 50,989 / 49,497 |
| cell area | 7,998.6 um2 | 8,023.3 um2 |
| spares used / free | 58 / 866 | 0 / 924 |
| func setup SS, hold FF | +10.4, +5.5 ps | +10.3, +6.1 ps |
| shift setup SS | - | +44.7 ps |
| standard-cell power at TT, workload | 19.13 mW | 19.22 mW |
| IR drop | - | 1.80% |
| `clk_core` skew SS / FF, clock-pin slew TT | - | 60.0 / 39.8 ps, 53.3 ps |
| hold buffers: map write, sums macro, register D, scan, logic, mixed | 14, 62, 144, 50, 281, 2 (553, release 1.2) | 16, 24, 186, 51, 352, 8 (637) |
| SRAM clock leads at SS: sums; maps; banks (target 40 ps) | 4.2; 22.5, 31.1; 38.6, 35.7, 43.6, 41.3 (release 1.2) | 13.3; 24.0, 28.5; 30.1, 29.7, 34.6, 34.3 |
| worst reserved path at SS (reserve 35 ps over the 10 ps margin) | 11.4 ps (release 1.2) | 14.2 ps |
| wire length | 311,100 um | 310,001 um |

The route-18 column comes from route-18's sign-off run, `make
power-table`, `make clock-report`, scripts/hold_buffers.tcl and the
recovery's report on its database.

Targets of release 1.4, from route-18:

- SIGNOFF PASS for `hubnerite`: met (28 passed)
- setup at SS and hold at FF met in both modes: met (slack, 36 of 36)
- standard-cell power at most 19.40 mW: 19.22 mW (met)
- every project check of release 1.3 on the new database, and the three
  new checks: met (floorplan, slices, spares, four-state, shift through all
  17 chains, targets, sync flavours and their damaged copy, hand-off views
  with the SDC check)
- the faults of release 1.3 mended, each with a check that failed before:
  met (runs/checks.rst)
- release 1.2's open items, now measured on the new base
  (signoff/pending): the sums macro's hold buffers (24 against release
  1.1's 36) and the register data group (186 against 208) are met; logic
  (352 against 239), scan (51 against 49) and map write inputs (16 against
  14) are missed; the setup reserve (14.2 ps) and the SRAM clock leads (all
  seven under 40 ps) are missed. One build, no attempt aimed at any of them

Release 1.4 is rebuilt by checking out commit 873a924 (or any later
commit that changes documents alone) and running `make signoff
HUB_RUN=route-19` with an empty build folder. The clean build route-19
started from a fresh clone of commit 247a809 and, after its ECO stage
crashed three times on stale OpenSTA path ends, was updated to commit
873a924, which mends flow/eco.tcl, and run again from the ECO stage; the
stages before it had run once from the clone.

Known weaknesses of the new tests:

- The reset bench runs on the RTL alone, without gate delays, and checks
  `s_axis` only, with decide jobs, a stream with no gaps and one fixed
  schedule of 20 resets. It uses its own model of the clock gate cell
  (tb/hub_tb_cell_models.sv), not the one that sign-off derives from
  Liberty.
- The delivered SDCs name one reference register for both corners, chosen
  with both loaded, while sign-off chooses one a corner; the plain session
  read the same func setup (10.3 ps) as sign-off. The `clk_reg` reference is
  a spare flop (`spare_r02_01_sdfhx1`), whose clock pin stays as it is
  through a metal-only change.
- The flavour check finds the stages by instance name; a stage renamed by
  synthesis would be missed, though the check fails if any of the four
  groups has fewer than two flops.


## Release 1.3

This section describes the tree at commit abc88dd, where release 1.3 is
built. The `make` targets that it names belong to that commit, and this
tree's `make signoff` runs none of them.

Release 1.3 adds the `map_saturated` interrupt (`IRQ_STATUS` and
`IRQ_ENABLE` bit 5, doc/interface.rst, Map saturation interrupt) to release
1.2 in the metal layers alone. The event is a propagate map beat that
leaves the engine with its entry at 2^24 - 1, taken at the output register,
and it reaches the register domain as a pending flag in bit 25 of the
status mailbox (doc/plan.rst, Release 1.3). At that commit release 1.2's
RTL, bench, cases, model, constraints and the scripts that build its
database were unchanged, so make rebuilt release 1.2 there. The RTL, model and bench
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
| cycles per block and reference | at most 280 | 261: the cycles from the first input beat of the run's first search to the last output beat of its last search, over the sum of blocks times references of its searches | sign-off bench (`case=workload`) |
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
items, measured again on release 1.4's base (route-18), stand in
signoff/pending.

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
- Three mutants survive the mutants check's draw. Each was read against the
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
| `make test` | lock, design, bench, coverage and mutants checks, the core reset bench, the flow through global placement, the floorplan check and the early sign-off check |
| `make bench` | the testbench runs on the RTL |
| `make reset-stream-bench` | core resets at 20 phases of a full-rate input stream, at 16 and 32 lanes (tb/hub_tb_reset_stream.sv) |
| `make cases` | the model's self-check, then the bench vectors in tests/cases/ regenerated from the reference model |
| `make place` | synthesis, floorplan and placement |
| `make signoff` | every stage from synthesis to GDS, the hand-off views, the full sign-off run and the project's own checks, including those of the views (name the run with `HUB_RUN=`) |
| `make handoff` | GDS, abstract LEF, guard-banded SS and FF timing models and parasitics, netlist, SDCs, scan chains and pin order in build/flow/handoff, with a manifest and the checks of the views |
| `make power-table`, `make clock-report`, `make scan-en-report` | the power of the final block by group and threshold voltage with the clock gates' open fractions, the clock tree at SS and FF, and `scan_en`'s insertion and slack in the shift mode at SS and FF, from the last sign-off run |
| `make ci-check`, `make check-slices`, `make check-targets` | floorplan, scan and pin checks; slice registers within 1 um; SLVT share and clock trees |
| `make four-state`, `make scan-shift` | four-state Icarus simulation after reset, and a shift through every scan chain, on the final netlist |
| `make check-spares` | every spare against its placement table, and each register's distance to a full island of its domain (also in `make ci-check`) |
| `make check-sync-flavour`, `make check-sync-flavour-damage` | every synchronizer stage of the final netlist at its synthesized flavour, and the same check on a copy with one stage at RVT, which it must fail |
| `make check-handoff-sdc-damage` | the hand-off SDC check on the flow's own SDCs, which it must fail |
| `make metal-eco ECO=NAME ECO_CHANGE=FILE` | a metal-only ECO on the released database with spare cells |
| `make metal-eco-finish ECO=NAME` | the ECO stage from after its change phase (report, timing, hold repair, GDS, spare check) |
| `make eco-markers-test`, `make eco-stage-test` | the tests of the ECO stage's split of the router's markers and of its change-file reading, checks and mapping order |
| `make spare-sizing` | the representative change mapped to the spare islands' cell kinds |

The files of release 1.3's metal-only change (eco/map-saturation/, flow/eco_patch.mk,
signoff/hubnerite-map-saturation.toml) and of the ECO stage's dry run (runs/eco-1/, `make
eco-dryrun`) stay in the tree as release 1.3 used them. They patch and change release 1.2's
tree and database, so neither `make signoff` nor CI runs them, and `make eco-dryrun`, which
still names the dry run, fails on this tree's database. They run at commit abc88dd, where
`make signoff` rebuilds release 1.2 and then release 1.3.

## Documents

- doc/plan.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers, packets and their outcomes
- doc/design_review.rst: the review table
- doc/integration.rst: integration notes (views, outline, supplies, clocks, scan)
- runs/runs.rst: the runs table, with a record of each run
