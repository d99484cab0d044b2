Hubnerite-LA interface
======================

This page gives everything that is seen at the ports and registers of
Hubnerite-LA: the pins, the register port and its registers, the three job
kinds, the packets that each job takes and gives on the two streams, the
arithmetic that makes every output field, and what happens when requests meet
on one address or resource. A testbench that follows this page and the
reference model needs nothing else.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - edge
     - meaning
   * - ``clk_core``
     - in
     - south
     - core clock, 1.0 GHz
   * - ``rst_core_n``
     - in
     - south
     - core reset, active low, asynchronous assertion and release (synchronized inside)
   * - ``clk_reg``
     - in
     - south
     - register clock, 200 MHz, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - south
     - register reset, active low (synchronized inside)
   * - ``s_axis_tdata[127:0]``
     - in
     - west
     - input stream data; byte ``i`` is ``tdata[8i+7:8i]``
   * - ``s_axis_tdest[2:0]``
     - in
     - west
     - input packet kind (see Input stream)
   * - ``s_axis_tlast``
     - in
     - west
     - last beat of a packet
   * - ``s_axis_tvalid``
     - in
     - west
     - beat valid
   * - ``s_axis_tready``
     - out
     - west
     - beat accepted when ``tvalid`` and ``tready`` are high at a rising edge of ``clk_core``
   * - ``m_axis_tdata[63:0]``
     - out
     - north
     - output stream data
   * - ``m_axis_tdest[1:0]``
     - out
     - north
     - output packet kind (see Output stream)
   * - ``m_axis_tlast``
     - out
     - north
     - last beat of a packet
   * - ``m_axis_tvalid``
     - out
     - north
     - beat valid
   * - ``m_axis_tready``
     - in
     - north
     - beat taken by the write DMA
   * - ``reg_req``
     - in
     - south
     - register request, on ``clk_reg``
   * - ``reg_we``
     - in
     - south
     - 1 for a write
   * - ``reg_addr[9:0]``
     - in
     - south
     - word address
   * - ``reg_wdata[31:0]``
     - in
     - south
     - write data
   * - ``reg_ack``
     - out
     - south
     - one-cycle acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - south
     - read data, valid while ``reg_ack`` is high
   * - ``reg_irq``
     - out
     - south
     - interrupt, high while any enabled bit of ``IRQ_STATUS`` is set
   * - ``test_mode``
     - in
     - south
     - 0 in functional use; 1 bypasses the reset synchronizers and forces the clock gates open
   * - ``scan_en``
     - in
     - south
     - scan shift enable, 0 in functional use
   * - ``scan_in[16:0]``
     - in
     - south
     - scan chain inputs (chain 16 on ``clk_reg``, chains 0 to 15 on ``clk_core``)
   * - ``scan_out[16:0]``
     - out
     - south
     - scan chain outputs; tied low in the RTL and connected by scan insertion

Every output but ``s_axis_tready`` is driven from a flip-flop.
``s_axis_tready`` is its flip-flop gated by the synchronized core reset (see
Clocks and resets). Both streams follow AXI4-Stream: a
beat moves on a rising edge of ``clk_core`` at which ``tvalid`` and ``tready``
are both high, and ``tvalid``, once high, stays high with its beat unchanged
until the beat moves. ``s_axis_tready`` may rise and fall at any time.

Clocks and resets
-----------------

``clk_core`` runs the whole datapath and both streams. ``clk_reg`` runs only
the register file. Each reset pin is synchronized in its own domain by two
flip-flops. The synchronized reset rises at the second rising edge of its
clock after the pin falls, so the domain's registers take their reset values
at the third. It falls at the second edge after the pin rises, so the third
edge after the rise is the first at which the domain runs. A request held
across a register reset is sampled there and acknowledged at the next edge.
Both resets must be held low for at least four cycles of their own clock. In
``test_mode`` the pins drive the resets directly.

At power-up both resets are applied. From the third edge after the pin falls
until the domain runs again, none of the domain's ports accepts a transfer,
and none of its outputs is meaningful. ``s_axis_tready`` falls with the
synchronized core reset, in the cycle before the third edge, so no input beat
moves at that edge. Two transfers can still complete at the third edge: a
beat that ``m_axis`` offered before the reset, which carries data from before
it, and the acknowledge of a register request that the port sampled at the
second edge of ``clk_reg``, which was served before the register reset acts.

Register port
-------------

The register port is a four-phase request and acknowledge on ``clk_reg``. The
master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and
holds all four until it sees ``reg_ack`` high at a rising edge. ``reg_ack`` is
high for exactly one cycle, and for a read ``reg_rdata`` is valid in that
cycle. The master drops ``reg_req`` after that edge and keeps it low for at
least one cycle before the next request. The port raises ``reg_ack`` just
after the first rising edge at which it samples ``reg_req`` high, so the
master sees it at the next edge. A write to ``COMMAND`` is acknowledged the
same way unless a previous command's handshake is open (see Commands). The
port takes no request while the register domain is in reset, and ``reg_ack``
is low during that time. A request that is open when a register reset
begins, or is raised during it, is not acknowledged in the reset. It is
served after the reset as a new request, with the registers at their reset
values, so a ``COMMAND`` write held across a register reset is refused as an
invalid job.

Addresses are 32-bit word addresses. Reads of unlisted addresses return 0 and
writes to them, or to read-only registers, are acknowledged and ignored.
Fields not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - address
     - register
     - access
     - fields (reset value 0 unless given)
   * - 0x000
     - ``ID``
     - RO
     - ``0x4855_4C41``
   * - 0x001
     - ``STATUS``
     - RO
     - [1:0] ``credits``: free command-queue entries as seen by the register
       domain (0 to 2). [2] ``in_flight``: a command handshake is open.
       [3] ``core_not_ready``: the core is in reset, or has not yet taken up
       commands since its reset. [4] ``busy``: the core holds at least one
       job. [9:8] ``refuse_reason`` of the last refused command: 1 no credit,
       2 core not ready, 3 invalid job. [31:16] ``done_count``: jobs completed
       since the last core reset, modulo 65,536.
   * - 0x002
     - ``IRQ_STATUS``
     - RW1C
     - sticky event bits, each cleared by writing 1: [0] ``job_done``,
       [1] ``protocol_error``, [2] ``command_refused``, [3] ``command_cancelled``,
       [4] ``core_reset``; release 1.3 adds [5] ``map_saturated``
   * - 0x003
     - ``IRQ_ENABLE``
     - RW
     - [4:0], one enable for each ``IRQ_STATUS`` bit; release 1.3 adds [5]
   * - 0x004
     - ``LAMBDA``
     - RW
     - [7:0] motion-vector cost weight
   * - 0x005
     - ``KEEP_THRESHOLD``
     - RW
     - [7:0] keep threshold, in 1/256 units
   * - 0x006
     - ``GEOMETRY``
     - RW
     - [7:0] ``width``, blocks (even, 2 to 128); [15:8] ``height``, blocks (1 to 128)
   * - 0x007
     - ``JOB``
     - RW
     - [1:0] ``kind`` (0 search, 1 propagate, 2 decide); [7:4] ``slot``, the
       frame slot F; [10:8] ``ref_count`` (search, 0 to 4); [13:12] ``ref_index``,
       the list index k (propagate)
   * - 0x008
     - ``REF_DISTANCE``
     - RW
     - four 4-bit frame distances, reference ``k`` in [4k+3:4k] (search)
   * - 0x009
     - ``COMMAND``
     - WO
     - any write pushes the job that the registers 0x004 to 0x008 describe

``job_done`` is set when ``done_count`` changes, ``protocol_error`` when the
input stream breaks a rule of Input stream, ``command_refused`` and
``command_cancelled`` as given under Commands, and ``core_reset`` when the
register domain sees the core go into reset. When an event and a write of 1
to the same bit meet in one cycle, the bit stays set. ``done_count``,
``busy``, ``credits`` and the ``job_done`` and ``protocol_error`` events follow
the core with a delay of up to 12 cycles of ``clk_reg``. Whether power-up sets
``core_reset`` is left open, so the host clears ``IRQ_STATUS`` before it
enables interrupts.

Map saturation interrupt (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 tells the host when a propagate map that the engine writes out
holds an entry at the ceiling, ``2^24 - 1``. Such a map understates what its
frame passes on, so the host should treat that frame's keep decision with
care. Release 1.2 and earlier have no such bit. Nothing else in the register
map changes.

Every map beat (TDEST 1) whose entry, bits [23:0], equals ``0xFF_FFFF`` is
one event, counted when the beat leaves the propagation engine. That covers
an entry that the accumulation clamped, one whose sum reached exactly
``2^24 - 1`` (for example ``2^24 - 2`` plus a part of 1), and one that was
loaded at ``2^24 - 1`` from the input map and left untouched. A map with no
entry at the ceiling raises nothing. Search and decide jobs never raise it.

The core keeps a pending flag that each event sets. The status mailbox loads
its snapshot in exactly one cycle of each handshake round, and the snapshot
takes the flag (or an event of that same cycle) into bit 25 of the mailbox
payload and clears the flag. At each capture of the mailbox, the register
domain sets ``IRQ_STATUS.map_saturated`` when bit 25 of the captured snapshot
is 1. ``IRQ_ENABLE`` bit 5 lets the bit drive ``reg_irq``, and the bit is
cleared by writing 1 to it, as are the other sticky bits. An event and a write
of 1 in the same cycle leave it set.

No event is lost while both domains run. Every event goes into exactly one
snapshot, and the register domain captures every snapshot once, so many
events between two captures (at most 60 at one map beat a cycle, since two
captures are at most 12 cycles of ``clk_reg`` apart) set the bit once.

For a propagate job, ``map_saturated`` is set no later than that job's
``job_done``, so a host that reads ``IRQ_STATUS`` on ``job_done`` sees it. A
beat's event reaches the pending flag two cycles after the beat leaves the
engine. The same beat needs at least two more cycles through the output
stream's buffer and output register, and ``done_count`` changes one cycle
after the last beat has moved on ``m_axis``. The flag and ``done_count`` go
into one snapshot, so the capture that first shows a job in ``done_count``
also shows the events of all its beats, if an earlier capture has not already
shown them.

Resets and clock gating:

- A core reset alone clears the pending flag and does not set
  ``map_saturated`` (see Resets of one domain alone).
- A register reset alone clears ``map_saturated`` and its enable. The first
  capture after the reset raises no event, as for ``job_done``, so the events
  in its snapshot are lost. That snapshot is the last one that the core
  loaded before the reset or in its first cycles, since the handshake stops
  while the register domain is in reset. Events after it wait in the pending
  flag, also during the reset, and set the bit at the second capture after
  the reset ends, at most 24 cycles of ``clk_reg`` after it.
- The propagation engine's registers stop with its clock gate between jobs.
  An event is counted only in a cycle in which the gate is open, so a cycle
  with the gate closed never counts, whatever the output register holds.

A host tells release 1.3 or later from release 1.2 by writing 1 to
``IRQ_ENABLE`` bit 5 and reading it back: release 1.3 and later return it as
written, release 1.2 returns 0. ``ID`` and every other register read the same in both.

Commands
--------

A write to ``COMMAND`` copies ``LAMBDA``, ``KEEP_THRESHOLD``, ``GEOMETRY``,
``JOB`` and ``REF_DISTANCE`` into a command and pushes it into the core's
two-entry job queue. Later writes to those registers never change a command
that has been pushed. The write is acknowledged as follows.

- If a previous command's handshake is still open, the acknowledge waits
  until it closes (at most 12 cycles of ``clk_reg`` while the core runs), and
  the write is then handled as below.
- If ``core_not_ready`` is 1, the command is refused: ``command_refused`` is
  set, ``refuse_reason`` is 2, and nothing reaches the core.
- If ``credits`` is 0, the command is refused with ``refuse_reason`` 1.
- If the job is invalid (kind 3, width odd or outside 2 to 128, height outside
  1 to 128, or a search with ``ref_count`` over 4), it is refused with
  ``refuse_reason`` 3.
- Otherwise the command is accepted: ``credits`` drops by one at once, and
  the command reaches the core unless the core is reset before the handshake
  closes. In that case the register domain sets ``command_cancelled``, and
  the command never runs, whether or not the core had taken it before the
  reset. The handshake counts as open from the acceptance until the register
  domain sees the core's acknowledge low, including the cycle in which it
  does, since a core reset drops the acknowledge and raises the not-ready
  flag together. A handshake stays open for at least five cycles of
  ``clk_reg``, two synchronizer stages each way.

The write is acknowledged in every case. Jobs run in the order in which they
were accepted. A job is complete when its last output beat has moved on the
output stream, and it then leaves the queue, returns its credit and counts
in ``done_count``.

Jobs
----

Frames are ``width`` by ``height`` blocks of 8 by 8 pixels (one byte each,
4x-downsampled luma). Block ``(bx, by)`` covers pixels ``8bx`` to ``8bx+7``
of rows ``8by`` to ``8by+7``. Frame slots 0 to 15 name frames of the host's
window. A frame's reference list has up to four entries, with list index
``k`` from 0 to 3.

Search (kind 0)
   For every block of frame F in raster order, the engine computes the intra
   cost, and for each reference ``k < ref_count`` the best vector and its
   cost. It emits one cost record per block, and at the end of the job writes
   frame F's sums (below). With ``ref_count`` 0 the job computes intra costs
   only.

Propagate (kind 1)
   For every block of the source frame F whose best reference is ``k =
   ref_index``, the engine adds the block's amount to the propagate map of
   that reference frame, which streams in and out of the engine row by row.

Decide (kind 2)
   The engine sums frame F's final propagate map, reads F's sums and emits
   F's decision record.

Search arithmetic
~~~~~~~~~~~~~~~~~

For block ``(bx, by)`` with pixels ``C(x, y)`` and a reference plane
``Rk(x, y)``, a candidate ``(dx, dy)`` with ``-16 <= dx <= 15`` and
``-8 <= dy <= 7`` has

.. code-block:: text

   SAD(dx, dy)  = sum over i, j in 0..7 of |C(8bx+i, 8by+j) - Rk(8bx+i+dx, 8by+j+dy)|
   cost(dx, dy) = SAD(dx, dy) + LAMBDA * (|dx| + |dy|)

The best candidate of reference ``k`` is the one with the smallest key
``(cost, |dx|+|dy|, dy, dx)``, compared field by field with ``dy`` and
``dx`` signed. The block's best over its references is the smallest key
``(cost, |dx|+|dy|, dy, dx, k)``, so an earlier list entry wins only a full
tie. The intra cost is

.. code-block:: text

   mean  = (sum of the 64 pixels + 32) >> 6
   intra = sum of |C - mean| over the 64 pixels

For example, a block whose pixels are all 10 except one pixel of 41 has a sum
of 671, a mean of ``(671 + 32) >> 6 = 10``, and an intra cost of 31.

The sums of frame F are four 64-bit words of the sums memory, at
``4F + k`` for ``k`` from 0 to 3. Word ``k`` holds in [28:0] the sum over all
blocks of the best cost against reference ``k`` (not of the block's overall
best), in [32:29] reference ``k``'s distance, and in [33] a valid bit that is
1 when ``k < ref_count``. Word 0 also holds in [61:34] the sum of the intra
costs. Fields of a word whose valid bit is 0 are zero, except the intra sum.

Propagation arithmetic
~~~~~~~~~~~~~~~~~~~~~~

For a source block with propagate ``P`` (24 bits), intra cost ``I`` and best
cost ``E``, whose cost record has ``inter_valid`` set and ``best_ref`` equal to
``ref_index``:

.. code-block:: text

   amount = 0                               if I = 0
   amount = floor((P + I) * max(I - E, 0) / I)   otherwise

With vector ``(dx, dy)``, ``fx = dx mod 8`` and ``fy = dy mod 8`` (both 0 to
7), and the upper-left target block ``(bx + floor(dx/8), by + floor(dy/8))``,
the four parts are

.. list-table::
   :header-rows: 1

   * - target block
     - weight (1/64)
   * - ``(tx, ty)``
     - ``(8-fx)(8-fy)``
   * - ``(tx+1, ty)``
     - ``fx(8-fy)``
   * - ``(tx, ty+1)``
     - ``(8-fx)fy``
   * - ``(tx+1, ty+1)``
     - ``fx fy``

Each part is ``floor(amount * weight / 64)``. A part whose weight is 0, or
whose target lies outside the frame, is dropped. Every other part is added to
the target's entry of the reference map, which saturates at ``2^24 - 1``.
Blocks are taken in raster order, and since every part is non-negative, the
result equals ``min(2^24 - 1, input entry + sum of parts)`` whatever the order.

For example, ``P = 1000``, ``I = 600``, ``E = 200`` and vector ``(-3, 5)``
give ``amount = floor(1600 * 400 / 600) = 1066``, ``fx = 5``, ``fy = 5``,
targets ``(bx-1, by)``, ``(bx, by)``, ``(bx-1, by+1)``, ``(bx, by+1)`` with
weights 9, 15, 15 and 25, and parts 149, 249, 249 and 416.

Decision arithmetic
~~~~~~~~~~~~~~~~~~~

The valid references of frame F are ordered by their inter-cost sum,
ascending. Equal sums go to the smaller distance, and then to the smaller list
index. With ``SP`` the sum of F's final propagate map (38 bits) and ``SI`` the
intra-cost sum, the frame is kept when ``SP * 256 > SI * KEEP_THRESHOLD``,
computed exactly. The compound pair is the first two entries of the ordered
list. An entry that does not exist is flagged invalid.

Input stream
------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - TDEST
     - packet
     - beats
     - content
   * - 0
     - ``CURRENT``
     - 4
     - one block of frame F; beat ``j`` holds row ``2j`` in bytes 0 to 7 and row
       ``2j+1`` in bytes 8 to 15, pixel ``i`` of a row in byte ``i``
   * - 1
     - ``WINDOW``
     - 24
     - one 16-pixel column ``c`` of reference ``k`` for block row ``by``:
       beat ``r`` holds row ``8by - 8 + r``, pixels ``16c`` to ``16c + 15`` in
       bytes 0 to 15
   * - 2
     - ``COST``
     - 1
     - the cost records of blocks ``2j`` and ``2j+1`` of one row, in [63:0] and
       [127:64]
   * - 3
     - ``SOURCE_MAP``
     - 1
     - source propagate entries of blocks ``2j`` and ``2j+1``, in [23:0] and [87:64]
   * - 4
     - ``REFERENCE_MAP``
     - ``width/2``
     - one row of the reference's propagate map; beat ``j`` holds entries
       ``2j`` and ``2j+1`` in [23:0] and [87:64]
   * - 5
     - ``DECIDE_MAP``
     - ``width/2``
     - one row of frame F's final propagate map, laid out as ``REFERENCE_MAP``

In memory a map entry and a cost record each take 8 bytes, so a map row
streams in as ``width/2`` beats and out as ``width`` beats. Bits of a beat that
no field uses are ignored. ``WINDOW`` rows and columns reach into the padding
of the reference plane: columns ``-1`` and ``width/2`` and rows above 0 and
below the frame, which the host pads by edge replication (at least 16 pixels
left and right and 8 rows above and below).

Each job takes its packets in the order below, with ``R = ref_count``,
``Wc = width/2`` and ``H = height``. ``WINDOW(k, by, c)`` is column ``c`` of
reference ``k`` for block row ``by``, and ``COST(by, j)`` and
``SOURCE_MAP(by, j)`` cover blocks ``2j`` and ``2j+1`` of row ``by``.

.. code-block:: text

   search:
     for by in 0 .. H-1
       if R > 0: for c in -1, 0: for k in 0 .. R-1: WINDOW(k, by, c)
       for m in 0 .. Wc-1
         if R > 0: for k in 0 .. R-1: WINDOW(k, by, m+1)
         CURRENT(by, 2m)
         CURRENT(by, 2m+1)

   propagate:
     REFERENCE_MAP(0); if H > 1: REFERENCE_MAP(1)
     for by in 0 .. H-1
       for j in 0 .. Wc-1: COST(by, j); SOURCE_MAP(by, j)
       if by + 2 < H: REFERENCE_MAP(by + 2)

   decide:
     for by in 0 .. H-1: DECIDE_MAP(by)

The engine takes the packets of the jobs in the queue in job order, and starts
on a job's packets as soon as the previous job's have all arrived, so a search
job's data can load while the job before it finishes. ``s_axis_tready`` is low
whenever no job in the queue waits for input, and in particular from a core
reset until a job pushed after it has reached the core.

The engine counts beats and never frames packets by ``TLAST``. It breaks no
job on a protocol error, and reports each one by setting ``protocol_error``:

- a beat whose ``TDEST`` is not the one that the order above expects is taken
  and dropped;
- a beat whose ``TLAST`` differs from the expected last-beat position is used
  as if ``TLAST`` were right.

An error is counted when the loader drops the beat or hands it to its unit,
which for a job queued behind a propagate or decide job happens only once that
job has started. ``protocol_error`` follows within 12 cycles of ``clk_reg``.

Output stream
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - TDEST
     - packet
     - beats
     - content
   * - 0
     - cost records
     - ``width``
     - one block row of a search job, one record a beat, in raster order
   * - 1
     - map row
     - ``width``
     - one row of the updated reference map, one entry a beat in [23:0]
   * - 2
     - decision record
     - 2
     - one per decide job

A search job gives ``H`` cost-record packets, a propagate job the ``H`` rows of
the updated map in order 0 to ``H-1``, and a decide job one decision record.
Unused bits are 0. The cost record is

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - meaning
   * - [13:0]
     - ``intra``
     - intra cost
   * - [28:14]
     - ``best_cost``
     - best cost over the references; ``0x7FFF`` when ``ref_count`` is 0
   * - [30:29]
     - ``best_ref``
     - list index of the best reference; 0 when ``ref_count`` is 0
   * - [36:31]
     - ``mv_x``
     - ``dx``, two's complement; 0 when ``ref_count`` is 0
   * - [41:37]
     - ``mv_y``
     - ``dy``, two's complement; 0 when ``ref_count`` is 0
   * - [42]
     - ``inter_valid``
     - 1 when ``ref_count`` is at least 1

and the decision record is

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - meaning
   * - beat 0 [3:0]
     - ``slot``
     - frame slot F
   * - beat 0 [4]
     - ``keep``
     - 1 when the frame is kept
   * - beat 0 [7:5]
     - ``ref_valid_count``
     - number of valid references (0 to 4)
   * - beat 0 [15:8]
     - ``order``
     - list indices in order, entry ``n`` in [9+2n:8+2n]; 0 past ``ref_valid_count``
   * - beat 0 [17:16]
     - ``pair_valid``
     - [16] when ``order`` entry 0 exists, [17] when entry 1 exists
   * - beat 0 [45:18]
     - ``intra_sum``
     - ``SI``
   * - beat 1 [37:0]
     - ``propagate_sum``
     - ``SP``

Resets of one domain alone
--------------------------

A register reset alone returns every register to its reset value, clears the
sticky bits and holds ``reg_ack`` low. A command handshake that is open
finishes, so an accepted command still reaches the core, and jobs in the core
run on with the values they copied. ``credits`` then comes from the core's
queue, so it is right from the end of the reset.

A core reset alone aborts the running and queued jobs, empties the queue, and
holds ``s_axis_tready`` and ``m_axis_tvalid`` low. Both streams are then left
in the middle of a packet. The register domain sees the reset within three
cycles of ``clk_reg`` even when the reset is shorter than a ``clk_reg`` cycle,
because the core holds a not-ready flag from its reset until it has seen the
command request low. While the flag is seen, the register domain cancels an
open handshake (``command_cancelled``), refuses commands (``refuse_reason`` 2),
sets ``core_reset``, and shows ``core_not_ready``. The flag lasts at least 31
cycles of ``clk_core`` after the reset ends. No command that was pushed before
or during a core reset runs after it. ``done_count`` and the protocol error
count restart at 0. The restart sets ``job_done`` when the last captured
``done_count`` was not 0, and ``protocol_error`` when the last captured error
count was not 0. Events of any kind that the register domain has not captured
when a core reset begins may be lost, and a restart that the first capture
after a register reset already shows sets nothing. The sums memory keeps its
contents through a core reset, but the slot of a search that the reset cuts
is unknown until a search completes on it again.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - ``COMMAND`` write while the queue is full
     - refused, ``command_refused`` set, ``refuse_reason`` 1, no other effect
   * - ``COMMAND`` write during a core reset or before the core is ready
     - refused, ``refuse_reason`` 2
   * - ``COMMAND`` write while a previous command is in flight
     - its acknowledge waits until the previous handshake closes
   * - register writes while a command is in flight or queued
     - change only the registers; the command keeps its copy
   * - event and a write of 1 to the same ``IRQ_STATUS`` bit in one cycle
     - the bit stays set
   * - loader write to a window bank that the search reads in the same cycle
     - the read goes first and the write waits (``s_axis_tready`` may fall);
       the two never touch the same word
   * - two parts for one map entry in successive cycles
     - both are added, with no stall
   * - parts for the two entries of one map word in successive cycles
     - both are added, with no stall, and neither disturbs the other
   * - draining a map row while parts for it are in the pipeline
     - never happens: a row drains only once no part for it remains
   * - loading a map row into a slot that has not drained
     - never happens: ``s_axis_tready`` stays low until the slot is free
   * - a job's input before the previous propagate job has drained its last row
     - a propagate or decide job's input waits, up to three beats in the
       loader's input registers and the rest in the stream, and the
       propagation engine takes none of it until that row has left. A search
       job's input loads meanwhile.

Host rules
----------

These rules belong to the host software and the DMAs. The engine cannot check
them.

1. Push a job that reads cost records or a propagate map only after every job
   that writes them has counted in ``done_count``, and after the write DMA
   reports that the last beat of those jobs is in memory. Done only means
   that the beat left the engine.
2. Keep a map of zeros for a frame that no propagate job has written, such as
   the newest frame, before a job reads it.
3. Push ``COMMAND`` only while ``credits`` is above 0, and check
   ``IRQ_STATUS`` for ``command_refused`` and ``command_cancelled``.
4. After a core reset alone, stop and flush both DMA channels before pushing
   the next job, since both streams were cut in the middle of a packet.
5. Read the sums of a frame slot (decide job) only after a search job has
   written that slot since power-up.
