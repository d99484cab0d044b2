Hubnerite-LA design review
==========================

The plan was reviewed against the requirements before design work, and a
second set of cases was worked through the plan later. Each row gives the
failing case, its severity, the fix that the specification now carries, and
the testbench run (``case=NAME``) or flow step that covers it. The runs are
those of design.json.

.. list-table::
   :header-rows: 1
   :widths: 7 7 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - On a static 4K frame every block adds into one reference row held in
       one map macro, which must also drain and load rows: about 180 reads
       and 180 writes in 120 cycles. A divider that never stalls collides on
       the ports or drops parts.
     - A parts queue ahead of the accumulate stage arbitrates the ports and
       stalls the divider input. The walk is budgeted at up to three cycles a
       block, about 24,600 cycles for a 4K frame.
     - ``case=saturate``: every block of one frame moves by one vector with
       an odd target column, with the output stream throttled
   * - DR-2
     - medium
     - Propagate jobs (4, 0) then (4, 1) on 2-row frames: the second job's
       rows load into slots that the first has not drained, and on narrow
       frames a drain can read an entry before its last parts land.
     - A slot is free only after its drain, a drain starts only when no part
       for its row is in the pipeline, and the propagation engine takes no
       input of a job until the previous job has finished.
     - ``case=workload`` (back-to-back propagate jobs on 2-row frames) and
       ``case=narrow``
   * - DR-3
     - medium
     - Decide(0) is pushed while job (1, 0) still writes frame 0's map, so
       the fetch DMA reads the map before its last updates.
     - Host rule 1 of the interface document. The bench's fetch DMA reads a
       memory that its write DMA updates.
     - ``case=workload``, with the bench's memory model
   * - DR-4
     - medium
     - A search with one reference leaves words 1 to 3 of its sums slot from
       an earlier job, and the decision puts a stale reference into the
       ordered list.
     - Every search job writes all four words of its slot, with the valid bit
       cleared for absent references.
     - ``case=slot_reuse``; gate-level runs from random starts
   * - DR-5
     - medium
     - With lambda 0, reference 0 has cost 0 at (1, 0) and reference 1 cost 0
       at (0, 0). Comparing cost alone across references gives another record
       than the full key.
     - The key across references is (cost, \|dx\|+\|dy\|, dy, dx, list index),
       in the model and in ``hub_best``.
     - ``case=ties``
   * - DR-6
     - high
     - A register reset during an open command handshake clears the payload
       while the core's synchronized request is still high, so the core
       captures a cleared job or loses an accepted one.
     - The queue lives in the core domain, the core captures the payload on
       the synchronized request edge, and a register reset keeps the request
       and payload until the handshake closes.
     - ``case=reg_reset``, with the reset in each phase of the handshake
   * - DR-7
     - high
     - At power-up a unit's clock gate holds its enable at 0, so its registers
       see no edge during reset and ``m_axis_tvalid`` can come up 1.
     - The clock-gate wrapper ORs the synchronized reset into the enable.
     - gate-level runs from random and all-ones starts; the four-state
       simulation after reset
   * - DR-8
     - medium
     - A core reset lands after the core took a command but before the
       register domain saw the acknowledge. The command either runs after the
       reset or is lost silently.
     - The register domain sees the core's not-ready flag, cancels the open
       handshake and refuses commands while it lasts, with sticky bits. The
       core takes a request only after it has seen it low since its reset.
     - ``case=core_reset``, with the reset in each phase of the handshake and
       an access in the first cycle after it
   * - DR-9
     - medium
     - A core reset in mid-packet drops ``m_axis_tvalid`` without a
       handshake, and the rest of the fetch DMA's packet is taken as the next
       job's first packet.
     - Host rule 4 (flush both DMA channels). ``s_axis_tready`` stays low
       until a job pushed after the reset is in the core.
     - ``case=core_reset``, in mid-traffic on both streams
   * - DR-10
     - high
     - Setting ``LANES`` to 12 because 16 lanes count 54,000 cells gives
       three passes and 384 cycles a block and reference. Values 17 to 31
       add lanes that idle.
     - ``LANES`` is 16 or 32, whichever synthesizes nearer 50,000 cells.
     - the synthesis cell count and the ``block_ref_cycles`` figure of
       ``case=workload``
   * - DR-11
     - medium
     - The banks have their pins on one 84 um edge, so in a row only the two
       banks beside a single channel can face it.
     - Two facing pairs, B0 (MY) with B1 (R0) and B2 (MY) with B3 (R0), each
       across a pin channel.
     - the floorplan script and the placement check (macro orientation and
       keep-outs)
   * - DR-12
     - medium
     - The block took the whole 2% of IR drop from the chip grid's crossings,
       leaving nothing for the chip's M8 and M9 grid.
     - The 2% is the block's own budget, from its M7 supply pins with the M8
       crossings as sources. The integration notes give the measured share.
     - the ``ir`` check of the full sign-off run
   * - DR-13
     - low
     - An odd left target column costs two words in one macro, and drains and
       loads share the ports, so a propagate job is not bound by its input.
     - The budget gives up to three cycles a block (about 24,600 cycles for a
       4K frame) and derives the walk figures from it.
     - ``FIGURE propagate_block_cycles`` of ``case=workload`` (worst
       propagate job of the run, in cycles a block)
   * - R2-1
     - medium
     - A propagate job is pushed behind the search that writes its cost
       records, and fetches them before they are in memory. Done only means
       that the last beat left the engine, not that the write DMA stored it.
     - Host rule 1 covers cost records and maps and requires the write
       DMA's completion as well as ``done_count``.
     - the bench's write DMA commits beats after a random latency, and its
       host program waits for the commit
   * - R2-2
     - high
     - With both queue entries full, a register reset alone restores two
       credits. The next command is accepted, and the core has no entry for
       it.
     - Credits come from the core's queue occupancy through
       ``queue_free_code``, and the core captures a command only when an
       entry is free.
     - ``case=reg_reset`` with two jobs queued
   * - R2-3
     - high
     - A core reset of 3 ns falls between two ``clk_reg`` edges, so the
       register domain never sees it and the core waits for a request that
       never drops. One of 8 ns lets the core's cleared request synchronizer
       show a false low and then run the old command.
     - The core's not-ready flag is held from its reset until it sees the
       request low, and the core's request synchronizer has no reset.
     - ``case=core_reset`` with short resets
   * - R2-4
     - medium
     - Blocks 4 and 5 with vector (0, 0) update both entries of one map word
       in successive cycles. The second update reads the word while it is
       being written, and only same-entry updates were forwarded.
     - The accumulate stage forwards the whole word whenever the previous
       update wrote that word. The project's macro models return the
       inverted word on a read of the word being written.
     - ``case=saturate`` and ``case=workload``, with the project's macro
       model
   * - R3-1
     - medium
     - route-3's tree stage placed 4,451 hold buffers, 8% of the cells, and
       they were put down to the map macros' write clock, 88 ps after the
       read clock, without a breakdown. That offset was larger than the
       accumulate stage needs.
     - The hold buffers are counted by endpoint group
       (``scripts/hold_buffers.tcl``). Only 100 of route-3's served the map
       write inputs, and 2,692 served scan inputs. The write clock now runs
       25 ps after the read clock, the offset derived in Budgets, the SRAM
       clocks are placed by measurement at SS and FF, and the hold repair
       may use the kit's hold delay cells.
     - the breakdown table in runs/route-5.rst, and route-6's count
       (2,710 and 7 patch cells)
   * - R3-2
     - medium
     - The ``rtl`` pending row had no own check standing in for the proof
       that it left open.
     - The first registers without a partner were the synchronizers' second
       stages, which synthesis renamed when it widened their arrays, and the
       rest read them. Synthesis now keeps every register's RTL name, and
       sign-off's ``rtl`` check passes, so no row and no stand-in remain.
     - sign-off's ``rtl`` check in route-5 and route-6 (runs/route-5.rst)
   * - R3-3
     - low
     - The README gave setup as "+2.2 ps in both modes", although shift runs
       at 10 ns.
     - The README gives the worst setup and hold slack of each mode at each
       corner, with start and end point, from the sign-off timing reports
       (``scripts/slack_table.py``).
     - the README's timing table from route-6's sign-off
   * - R3-4
     - low
     - The floorplan check's part that finds routed wires in the notch had
       not been seen failing on a damaged input.
     - A database copy with one M4 segment in the notch
       (``scripts/damage_notch_wire.tcl``) fails it.
     - runs/checks.rst
   * - R4-1
     - medium
     - The block's abstract and timing models had no check against the
       layout they describe, so a wrong port arc, a pin off its edge or an
       obstruction in the notch would reach the chip unnoticed.
     - ``make handoff`` checks the LEF against the die, the netlist's ports
       and the pin order, the Liberty models against the flat block timed
       with its SPEF (and guard-bands them, since the model writer leaves
       the derates aside), and the chain list against the netlist.
     - ``scripts/check_abstract.tcl``, ``scripts/check_timing_model.tcl``,
       ``scripts/check_scan_chains.py``, each seen failing in
       runs/checks.rst
   * - R4-2
     - low
     - The README listed the hand-off views as built by ``make handoff``
       without the run and commit that they come from.
     - ``make handoff`` writes ``MANIFEST.tsv`` with each view's size,
       SHA-256, run and commit.
     - route-6's manifest
   * - R5-1
     - medium
     - 2,019 of release 1.0's 2,710 hold buffers served scan inputs, because
       the chains were stitched by placement before the tree and 6,023 of
       their 9,600 neighbouring pairs hung on different leaf nets.
     - The tree stage stitches the chains again in tree order before its
       hold repair (``flow/scan_restitch.tcl``) and writes the chain list
       from the stitched netlist.
     - the scan-input hold buffers by group in runs/route-7.rst and
       runs/route-13.rst, the check
       of the chain list against the netlist (``make handoff``) and the
       shift simulation (``make scan-shift``)
   * - R5-2
     - low
     - There was no power breakdown, and nothing took back threshold voltage
       or size after closure.
     - ``make power-table`` groups the sign-off power by kind of cell with
       leakage by threshold voltage at TT and SS. The tree's leaves and gates
       are sized to the slew they need, and the ECO stage moves cells with
       setup slack to spare to a slower flavour (``flow/vt_recover.tcl``).
     - the tables and the recovery's before-and-after figures in
       runs/route-7.rst and runs/route-13.rst, and the Power section of the
       specification
   * - R5-3
     - low
     - ``scan_en`` was held constant by case analysis in both modes, so its
       tree to the 9,617 scan flops was timed nowhere.
     - The shift mode times it from its port with the tester's 4 ns budget
       against both clocks, and bounds each clock's budget at the other
       clock's flops by one shift period instead of the 1 ns crossing bound.
     - sign-off's shift mode, and the insertion and slack from ``make
       scan-en-report`` in runs/route-13.rst and doc/integration.rst
   * - R5-4
     - low
     - The notch part of the floorplan check was seen failing only on a wire
       wholly inside the notch.
     - The check was run on a wire that crosses the notch's west face and on
       a cell that straddles it, and it failed on both.
     - runs/checks.rst
   * - R5-5
     - medium
     - A leaner tree can lose the taps that feed the SRAM clocks ahead of the
       registers. A missed lead put the map macros' write data at -20 to
       -45 ps of hold at FF in route-5.
     - The SRAM clock chains are still chosen by measurement at SS and FF
       after the leaner tree, and each macro clock's lead and the write-clock
       offset are measured on the routed block (``make clock-report``).
     - the lead and offset table and the hold buffers by group in
       runs/route-7.rst and runs/route-13.rst
   * - R5-6
     - low
     - The scan-shift simulation reads only the chain lengths from the chain
       list, so a stale chain order would still pass it.
     - The chain list is written from the stitched netlist, and its check
       against the netlist compares every position.
     - ``scripts/check_scan_chains.py``, seen failing on a list with two
       flops swapped (runs/checks.rst)
   * - R6-1
     - low
     - The plan sets each SRAM clock 40 ps ahead of the registers' mean at
       SS. In route-13 the sums macro led by 15.1 ps, the map macros by 28.0
       and 28.4 ps and the window banks by 26.3 to 43.4 ps, and the README
       named only the sums macro.
     - Each macro's lead against its target is given in the run record and
       in the README, and the leads that stay short are listed there as
       open (route-15, as route-14: sums macro 4.2, map macros 22.5 and 31.1,
       banks 35.7 to 43.6 ps). The target itself is kept.
     - ``make clock-report`` in runs/route-15.rst and runs/route-14.rst, and
       the README
   * - R6-2
     - low
     - Sign-off's clock-pin slew at TT was 43.5 ps in route-13, above the
       plan's leaf target of 40 ps at SS, which could not happen if every
       leaf met it. The pin is ``u_ctrl.entry_job_q[89]``, on the leaf net
       ``clknet_leaf_52_clk_core_regs``: 30 registers over 20.9 x 12.4 um,
       driven by the tree builder's BUFx8.
     - The leaf sizing only takes sizes up to the builder's own choice, so
       the specification now says that a leaf keeps the smallest size whose
       slew stays within 40 ps at SS where one up to the builder's size does,
       and the builder's size otherwise. Leaves of 17 or more registers
       reach about 54 ps at SS, within sign-off's 60 ps at TT. In route-14
       the figure is 46.8 ps at ``u_decide.product_middle_q[15]``, again a
       leaf of 30 registers on the builder's BUFx8.
     - the clock-pin slew in runs/route-14.rst and the Clocks, resets and
       modes section of the specification
   * - R6-3
     - medium
     - Spares are needed most where a change is likeliest: the register map,
       the control unit and the propagate accumulate path. If they sit
       elsewhere, or have no flop in a domain, the next functional ECO needs
       a base-layer change.
     - Six clk_reg islands and three more clk_core islands stand by the
       register and control units, and every register must lie within 25 um
       of a full island of its own domain.
     - ``scripts/check_spares.tcl`` (seen failing, runs/checks.rst) and the
       dry run's spare flop in each clock domain, one of them by the control
       unit and one by the register unit (runs/eco-1.rst)
   * - R6-4
     - high
     - A spare flop whose clock is tied, that sits outside the chains, or
       that is dont_touch stops the scan stitch, the chain check or the tree
       builder, and one behind a unit's clock gate misses the edges of an
       ungated register that it serves.
     - Spare flops sit on their domain's ungated clock port net before the
       tree, in the tree-order chains but never at a chain's end, with SE on
       ``scan_en``, and are not dont_touch.
     - ``scripts/check_spares.tcl``, the shift simulation and the chain
       list check, and the dry run's clones, after which sign-off, the shift
       simulation and the chain list check passed (runs/eco-1.rst)
   * - R6-5
     - high
     - The recovery leaves the paths that a change would tap with 10 ps of
       setup, and a metal-only change can't win time back by size or
       threshold voltage.
     - The recovery keeps a 35 ps reserve on top of its margin on every
       path that starts or ends in the control unit or in a map's
       accumulate stage, and a path already under it keeps what it had.
     - the reserve and the worst slack on those paths in runs/route-15.rst
       and runs/route-14.rst;
       the worst such path had 11.9 ps before the recovery, so the reserve
       is not met there (listed as open)
   * - R6-6
     - medium
     - A change synthesized to the full library needs cell kinds that no
       island holds.
     - The representative change is mapped to the island's kinds alone
       (``make spare-sizing``), and the stage matches spares by Liberty
       function and fails on a kind that no island holds.
     - the Spare cells section of the specification, runs/checks.rst and
       runs/eco-1.rst
   * - R6-7
     - medium
     - The frozen check compares with a rebuild of the base, which may not
       be the base that was handed off.
     - The stage first compares its start with the release's base-layer
       reference, written at hand-off, and fails on any difference.
     - the stage's check, seen failing on a reference that does not match
       (runs/checks.rst)
   * - R7-1
     - high
     - The ECO stage could join a new cell only to nets that already
       existed, so a counter or a compare made of spares could not be built.
     - The change file declares nets between new cells, a new cell's input
       can join another new cell's output, and new cells are mapped after
       the cells that they join, so that a chain lands on nearby islands.
     - the two-cell chain of the dry run (runs/eco-1.rst), the stage's
       checks seen failing (runs/checks.rst) and the map-saturation runs
       (runs/eco-3.rst), whose 58 cells drive 58 declared nets, with
       ``SIGNOFF PASS hubnerite-map-saturation``
   * - R7-2
     - high
     - The locked bench expects ``IRQ_ENABLE`` to read back 0x1F and bits
       31:5 of ``IRQ_STATUS`` to stay zero, and the locked ``saturate`` case
       would set bit 5.
     - The test patch changes those three lines alone, each with its reason
       (``IRQ_ALL``, the read-back mask, and bit 5 expected from the model),
       and adds the rest.
     - the patched bench's ``registers`` and ``saturate`` runs, which fail
       on the patched RTL without those lines (runs/eco-2.rst)
   * - R7-3
     - high
     - A tap on the accumulate stage's clamp select loads the block's worst
       reserved path (11.4 ps at SS), and a later register there doesn't
       carry the meaning.
     - The event is taken at the map's output register, whose taps have
       88.6 ps or more of setup slack at SS, and counted when the beat
       leaves the engine.
     - the tap table in the specification's release 1.3 section, and the
       touched paths' slack in runs/eco-3.rst (135.2 ps or more at SS)
   * - R7-4
     - medium
     - The stage's hold repair delays every path into the failing pin, and
       its slower-kind order never takes effect, since the delay kinds share
       one Liberty function.
     - The repair picks delay cells by master, slowest first, and where the
       pin's setup can't afford the delay, it puts the delay on the short
       path's own branch.
     - the repair's checks seen failing (runs/checks.rst), its scratch run
       and the map write pins' hold and setup before and after
       (runs/eco-1.rst, runs/eco-3.rst: 6.9 to 5.5 ps of hold at FF and
       11.4 to 12.5 ps of setup at SS; eco-3 needed no repair)
   * - R7-5
     - low
     - The map macro's write enable also covers load writes, so qualifying
       the event by it counts stale data.
     - The event is qualified by the beat moving at the output register
       (valid, ready and a propagate job) and by the unit's clock-gate
       enable, not by any macro write.
     - the bench's gating case in the ``map_saturation`` run, and the
       event flop's next state proved against the patched RTL on the ECO's
       netlist (``make eco-regs-equiv``)
