Hubnerite-LA specification
==========================

Hubnerite-LA is the lookahead engine of one encoder core. It takes
4x-downsampled luma from the core's fetch DMA, searches each 8x8 block of a
frame against up to four older frames, walks the frame window from the newest
frame to the oldest to propagate costs, and writes cost records, propagate maps
and one decision record per frame to the core's write DMA. It is one flat ASAP7
hard macro, closed at 1.0 GHz at the SS corner. What is seen at its ports and
registers, including all arithmetic, is in the Hubnerite-LA interface
document. This page gives the design behind it: units, memories, clocks,
budgets and the floorplan.

Operation
---------

The host programs a job over the register port, pushes it with a write to
``COMMAND`` and programs the fetch DMA to send that job's packets. There are
three job kinds: search, propagate and decide. A typical window is handled as
follows.

1. Search every frame as it arrives, against up to four older frames. The
   oldest frame of a window gets an intra-only search.
2. Walk the window from the newest frame to the oldest. For each source frame
   F and each of its references k, run Propagate(F, k), which adds F's
   propagated cost into the map of F's reference k.
3. Decide every frame, which orders its references and sets its keep flag.

Jobs queue two deep in the core domain, so the next job's data can load while
the current job finishes. The search, propagation and decision units each run
only the job at the head of the queue, so jobs complete in order and their
outputs never interleave.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - unit
     - module
     - job
   * - register file
     - ``hub_regs``
     - registers, command staging, the command handshake and the status
       mailbox, on ``clk_reg``
   * - job control
     - ``hub_ctrl``
     - command capture, the two-entry job queue, the load and execution
       pointers, status counters
   * - window loader
     - ``hub_stream_in``
     - input register and skid buffer, TDEST and beat checks, window bank
       writes, the two-block buffer, the source, reference-map and decide-map
       paths
   * - search
     - ``hub_search``
     - read sequencer, the window (``hub_window``), ``LANES`` lanes
       (``hub_lane``), the lane reduction (``hub_best``), the intra unit
       (``hub_intra``), cost records and sums
   * - propagation engine
     - ``hub_propagate``
     - amount multiplier and divider, weight split, parts queue, accumulate
       stage, map window in two macros, row load and drain
   * - decision unit
     - ``hub_decide``
     - sums macro, map summation, reference ordering, keep test
   * - output stream
     - ``hub_stream_out``
     - selection by job, output register and skid buffer, job completion
   * - wrappers
     - ``hub_sram_window``, ``hub_sram_map``, ``hub_sram_sums``,
       ``hub_clock_gate``, ``hub_sync``, ``hub_reset_sync``
     - every macro, clock gate and synchronizer is instantiated only
       through these

Job flow inside the core
~~~~~~~~~~~~~~~~~~~~~~~~

``hub_ctrl`` keeps two queue entries and two pointers. The load pointer
(``load_valid``, ``load_job``, ``load_start``) names the oldest job whose
input has not all arrived, and moves on when ``hub_stream_in`` pulses
``load_done`` after that job's last beat. The execution pointer
(``exec_valid``, ``exec_job``, ``exec_start``) names the oldest job in the
queue. It moves on when ``hub_stream_out`` pulses ``exec_done``, one cycle
after the job's last beat has moved on ``m_axis`` (the pulse is registered so
that ``m_axis_tready`` reaches no further than the output skid buffer), and
the entry is then free.
``exec_valid`` is low for at least one cycle between jobs, and ``exec_start``
and ``load_start`` pulse in the first cycle of a job at their pointer.

``hub_stream_in`` routes each beat by ``load_job`` and the packet order of the
interface document. The propagation and decision units take their inputs
only while ``exec_job`` is theirs, so their data waits in the stream until
then. The search unit's inputs (bank writes and blocks) are tracked by
counters that carry on from job to job, so a search job's data loads while
the previous job runs.

Loader and search
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - signal
     - from
     - meaning
   * - ``window_write_valid``, ``_bank``, ``_address``, ``_data``
     - loader
     - writes one 16-pixel row into a bank at the rising edge; raised only
       when ``window_bank_busy[bank]`` is low in the same cycle
   * - ``window_bank_busy[3:0]``
     - search
     - banks that the search reads in this cycle; from flip-flops only
   * - ``columns_loaded[h]``
     - loader
     - columns of the row in half ``h`` that are complete for every
       reference (0 to ``width/2 + 2``); cleared when a row starts in ``h``
   * - ``half_rotation[h]``
     - loader
     - bank rotation of the row in half ``h``, valid from that row's start
   * - ``search_half``, ``search_row_active``
     - search
     - the half of the row that the search reads, and whether it is reading
   * - ``search_pairs_done``
     - search
     - block pairs of that row whose reads have all been issued
   * - ``block_valid[s]``, ``block_pixels[s]``
     - loader
     - slot ``s`` of the two-block buffer holds a block; pixel ``(x, y)`` is
       in bits ``[64y + 8x + 7 : 64y + 8x]``
   * - ``block_release[s]``
     - search
     - one-cycle pulse that frees slot ``s`` once search and intra unit are
       done with it

A bank address is ``{half, k, row}``, with ``row`` from 0 to 23 for picture
rows ``8by - 8`` to ``8by + 15``. In a row with rotation ``rot``, column ``c``
(from -1 to ``width/2``) lives in bank ``(c + rot) mod 4``. The loader and the
search keep the same row sequence: after a core reset the first window row is
in half 0 with rotation 0, and each further row of a job with references
takes the other half and the rotation ``(rot + Wc + 1) mod 4``, where ``rot``
and ``Wc`` (its ``width/2``) belong to the row before. Rows of an intra-only
job take no half.

That rotation puts the next row's column 0 into the bank that the last pair of
the current row never reads, and its columns -1 and 1 into the banks that the
last pair's first and second passes leave free. A column ``c >= 3`` overwrites
column ``c - 4`` of the same row, so the loader writes it only when the search
reads that row's half and ``search_pairs_done >= c - 2``. Columns -1 to 2 of a
row go into the half that the row two before used, which the packet order
has already freed: the last ``CURRENT`` packet of a row needs a block slot that
only the row's second-to-last block frees, and the next row's windows follow
it.

Blocks fill the two slots alternately, starting with slot 0 after a core
reset. A search of pair ``m`` of a row starts when ``columns_loaded >= m + 3``
and its block is valid.

Result paths
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - signals
     - from, to
     - meaning
   * - ``record_*`` (``valid``, ``ready``, ``data``, ``row_last``, ``job_last``)
     - search, output
     - cost records; ``job_last`` on the job's last record, raised only after
       the four sums words are written
   * - ``sums_write``, ``_address``, ``_data``
     - search, decision
     - one sums word a cycle at the end of a search job
   * - ``source_*`` (``valid``, ``ready``, ``record[2]``, ``propagate[2]``)
     - loader, propagation
     - one ``COST`` and ``SOURCE_MAP`` pair: two blocks
   * - ``reference_*`` (``valid``, ``ready``, ``data[47:0]``)
     - loader, propagation
     - one ``REFERENCE_MAP`` beat: entries ``2j`` and ``2j+1`` in [23:0] and [47:24]
   * - ``decide_*`` (``valid``, ``ready``, ``data[47:0]``)
     - loader, decision
     - one ``DECIDE_MAP`` beat, laid out as above
   * - ``map_*`` (``valid``, ``ready``, ``data``, ``row_last``, ``job_last``)
     - propagation, output
     - one updated map entry a beat
   * - ``decision_*`` (``valid``, ``ready``, ``data``, ``last``)
     - decision, output
     - the two beats of the decision record

The units count rows and columns themselves from ``exec_job``.

Search array
------------

A block against one reference is searched in two passes of 16 horizontal
offsets (``dx`` from -16 to -1, then 0 to 15), each over 16 vertical offsets
and 8 block rows. Every cycle one row of the reference window is read, and
lane ``l`` compares 8 of its pixels at offset ``dx`` with the same row of the
current block. A block and reference therefore take 256 read cycles, and the
sequencer reads back to back from one block and reference to the next, so the
lanes' accumulate, compare and reduction stages run behind the reads without
a bubble. With ``LANES`` other than 16 the number of passes is
``ceil(32 / LANES)``, and positions past 15 in the last pass are masked.

For blocks ``2m`` and ``2m + 1`` the window holds columns ``m - 1`` to
``m + 1``. Pass 0 reads columns ``m - 1`` and ``m``, pass 1 columns ``m`` and
``m + 1``, so the loader always has the bank of column ``m + 2`` to itself and
half of the time a second one. The sequencer issues the same address
``{half, k, 8 + dy + r}`` to the two banks of the pass. The read data is
registered inside the macros, a rotation and pass shift then select the
``LANES + 7`` pixels that the lanes need into a register, and a registered
fan-out tree takes them to the lanes' absolute-difference rows. The row of the
current block goes to the lanes alongside.

Each lane adds 8 absolute differences in a tree, accumulates 8 rows, adds
``LAMBDA * (|dx| + |dy|)`` and keeps the smallest key ``(cost, |dx| + |dy|,
dy, dx)``. Candidates reach a lane in rising ``dy``, so a strict comparison
keeps raster order within a lane. ``hub_best`` reduces the lanes' bests with
the full key and then the references with the key extended by the list index.
The intra unit takes the block rows from the search's current-row register
as the first reference streams past, sums the first 8 rows and takes the SAD
against the mean on a later pass, so its result is ready about 28 cycles into
the block. An intra-only job steps the rows through without reads, at about
24 cycles a block.

The read path is the first timing risk. The bank outputs carry about 240 ps
of the period including the 10% derate, the rotation and shift muxes follow,
and the fan-out to 16 lanes gets its own register stage.

Propagation engine
------------------

The amount ``floor((P + I) max(I - E, 0) / I)`` needs a 25 by 14 bit
product (39 bits) and a division by a 14-bit divisor with a quotient of at
most 25 bits. A pipelined restoring divider, one quotient bit a stage, takes
one division a cycle. The weight multiplier then forms the four parts, and a
parts queue feeds the accumulate stage.

The map window holds four block rows of the reference map in two
``fakeregfile_128x64`` macros, two 24-bit entries a word. Row ``r`` lives in
macro ``r mod 2``, at words ``{(r >> 1) mod 2, column / 2}``, entry
``column mod 2``. A source row ``by`` updates rows ``by - 1`` to ``by + 1``, so
the fourth slot drains the finished row ``by - 2`` to the output stream and
then loads row ``by + 2``. A slot is free only after its drain, and its drain
starts only once no part for its row remains in the pipeline.

Each macro serves one word read and one word write a cycle. A block costs one
word per macro when its left target column is even and two when it is odd,
and drains and loads use the same ports, so the parts queue arbitrates the
ports and stalls the divider input when it fills.

The accumulate stage is fixed at one cycle. It starts from the macro's
registered read data, adds the part, saturates, and drives both the macro's
write port and a forwarding register. When the previous update wrote the
same word, the stage takes the whole forwarded word instead of the read data,
for either entry. This covers two updates of one entry in successive cycles
and updates of the two entries of one word, where the macro's read of a word
that is written in the same cycle is undefined. This path starts at a
typical-only macro and is the second timing risk.

Decision unit
-------------

The decision unit owns the sums macro (``fakeregfile_64x64``, word ``4F + k``).
A search job writes all four words of its slot at its end, with the valid bit
cleared for absent references, so a slot never keeps stale references from an
earlier job. A decide job sums the ``DECIDE_MAP`` entries, reads the four
words, sorts the valid references by (inter sum, distance, list index), and
compares ``SP * 256`` with ``SI * KEEP_THRESHOLD`` exactly.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 22 8 50

   * - memory
     - macro
     - count
     - organisation
   * - window banks
     - ``fakeram_256x128``, single port
     - 4
     - ``{half, k, row}``: 2 x 4 x 24 = 192 of 256 words of 16 pixels
   * - propagate-map window
     - ``fakeregfile_128x64``, 1R1W, bit mask
     - 2
     - 4 row slots x 128 columns, two entries a word, masked writes
   * - cost sums
     - ``fakeregfile_64x64``, 1R1W, bit mask
     - 1
     - one word per frame slot and reference

The fakeram and fakeregfile views are typical-only, so every figure that
rests on them is an estimate, and timing derates them by 10%. The shipped
fakeregfile models have the wrong ports, so the project has its own models of
both against their LEF pins. In these models a read of the word that is
written in the same cycle returns the inverted word, which makes any reliance
on that case fail in simulation.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - domain
   * - ``clk_core``
     - 1.0 ns
     - 10 ns
     - everything but the register file; scan chains 0 to 15
   * - ``clk_reg``
     - 5.0 ns
     - 10 ns
     - the register file; scan chain 16

The two clocks are asynchronous. Uncertainty is 30 ps for setup and 8 ps for
hold in every mode. In ``shift`` mode ``scan_en`` and ``test_mode`` are 1.
Every register has a synchronous reset from its domain's reset synchronizer,
because the ASAP7 scan flops have no asynchronous reset, and ``test_mode``
bypasses the synchronizers.

Signals cross the clock domains at five points, each through ``hub_sync``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - signal
     - direction
     - scheme
   * - ``command_request`` with ``command_payload``
     - register to core
     - four-phase handshake; the payload is held while the request is high
       and captured on the synchronized request
   * - ``command_acknowledge``
     - core to register
     - synchronized level
   * - ``core_ready``
     - core to register
     - synchronized level
   * - ``queue_free_code``
     - core to register
     - synchronized code 00, 01, 11, which changes one bit at a time
   * - ``status_request`` with ``status_payload``
     - core to register
     - four-phase mailbox; ``done_count``, the protocol error count and
       ``busy`` are held while the request is high

``core_ready`` is a core flip-flop that a core reset clears and that is set
once the core sees the synchronized command request low, but never earlier
than 31 ``clk_core`` cycles after the reset ends. The hold makes the low level
last longer than two ``clk_reg`` cycles, so the register domain sees even a
short reset when no handshake is open. The core's request
synchronizer has no reset, so after a core reset it still shows the request
level, and a request that was high before the reset is never taken for a new
one. Because the flag stays low until the register domain has dropped its
request, even a reset much shorter than a ``clk_reg`` cycle reaches the
register domain. The core captures a command only when a queue entry is free,
and the register domain counts its credits from ``queue_free_code``, so a
register reset cannot create credits that the core does not have.

The stages of both ``hub_sync`` instances (``u_regs.u_sync`` and
``u_ctrl.u_sync``) and of both reset synchronizers (``u_core_reset`` and
``u_reg_reset``) keep the LVT flavour that synthesis gives every flop. A
core-side stage must resolve within one 1 ns cycle at SS (0.63 V, 100 C), and
the MTBF grows exponentially with that resolution time, so the
threshold-voltage recovery and the ECO's swaps leave these stages alone, as
they leave the spares, and ``make check-sync-flavour`` holds the final
netlist to it. The kit carries no metastability data for its flops (no
resolution time constant or window), so no MTBF figure is computed.

The core reset also gates ``s_axis_tready``. The pin registers take their
reset values at the third ``clk_core`` edge after ``rst_core_n`` falls, so
``s_axis_tready`` is ANDed with the inverted synchronized reset and is already
low in the cycle before that edge. Otherwise the fetch DMA would hand over a
beat at the very edge that clears it. The gate takes the synchronizer's second
stage itself, which ``test_mode`` does not bypass, so that in test mode no
input reaches the port through gates alone. Taken from the bypassed reset, the
path from ``rst_core_n`` to ``s_axis_tready`` missed the shift mode's budget by
106 ps after the tree stage.

Clock gating is per lane (one ``hub_clock_gate`` each) and per unit, for the
search, propagation and decision units. The gate ORs its domain's reset into
its enable, so every gated register sees clock edges while its synchronous
reset is asserted, and ``test_mode`` drives the gate's test enable. Note that
at 16 lanes every lane is active in both passes, so the 16 lane enables are
always equal, and no lane gate ever stops one lane while another runs. The
per-lane gates pay off only at lane counts that leave lanes idle in a pass.

The tree builder makes one tree for each clock, with leaf clusters of at most
30 registers within 28 um and no dummy loads. Release 1.0 used clusters of 12
within 16 um and the builder's dummy loads, and its tree drew a third of the
standard cells' power. Nets of fewer than about 200 registers (the 16 lanes
and the weight stage) get no clusters, and the builder drives their leaves of
about 9 registers with its characterization buffer, a BUFx12f. After the tree
each leaf buffer takes the smallest size, up to the size that the builder
chose, whose slew at its registers stays within 40 ps at SS, and keeps the
builder's size where none does. Leaves of 17 or more registers on the
builder's BUFx8 therefore reach about 54 ps at SS, which is within sign-off's
60 ps at TT (43.5 ps in route-13, at ``u_ctrl.entry_job_q[89]``). Each
clock gate takes the smallest size whose output slew stays within 35 ps, because the decision unit's ICGx1 gave 77.6 ps in
route-6 and its registers were the latest of the tree. Registers that the
builder leaves on a branch net, whose wire runs the length of the leaf
buffers below it, are moved to the nearest of those buffers, because one
such register saw 64.8 ps of clock slew at TT in route-3. The SRAM clock pins
are taken off the tree and hung on it again through two buffers each, fed
from the tree buffer whose measured arrival brings the macro 40 ps ahead of
the registers' mean at SS and the same share of the mean ahead at FF. The
lead saves hold buffers at every macro input, which needs 50 ps of hold, and
the read paths gain it. The map macros' write clocks branch off their read
clocks through one delay buffer (see Budgets).

Once the tree is built the scan chains are stitched again in tree order. A
hold check between two flops counts the derates on the clock path below their
last shared buffer, so neighbours on one leaf see almost no skew, and
neighbours whose leaves part three or more levels up failed hold about 70% of
the time in a trial. Each clock's flops are walked from its first
``scan_in`` pin through the tree, each net's own flops and then the subtree
nearest by leaf centroid, and the ``clk_core`` order is cut at chain x count /
16, which gives chains of 592 or 593 flops, while the 223 ``clk_reg`` flops form
chain 16 (route-18, spare flops included). No chain ends on a synchronizer's
first stage, and the chain list is written again from the stitched netlist.

Hold is repaired after the tree with the kit's hold delay cells allowed, and
a hold miss that the repair leaves gets a delay cell on its own short path,
where a buffer at the endpoint would break the endpoint's setup.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - budget
     - figure
   * - cycles per block and reference
     - 256 reads. Loading runs in the banks that the search leaves free, so
       the overhead is the start of each job and the reduction at its end. The
       five-frame run of 32 x 16 pixel frames (4 x 2 blocks) is the hardest
       case, since every block row of a 4-block frame needs a new window, and
       it is held to 280 cycles a block and reference. The figure is the
       cycles from the first input beat of the run's first search to the
       last output beat of its last search, over the sum of blocks times
       references of its searches.
   * - 4K frame against four references
     - 8,160 blocks x 4 x 280 = 9.14 M cycles at most, 109 frames/s. A
       propagate job takes up to three cycles a block at the map ports, about
       24,600 cycles for a 4K frame at worst. A block with an odd left target
       column costs two words in each map macro, and the macro that takes a
       row's updates also drains row ``by - 2`` and loads row ``by + 2`` (60
       words each) on the same ports, so a 120-block row can need 240 + 120
       port cycles. One walk over a 16-frame window adds roughly 1.5%, and a
       walk after every frame about 11%, which leaves about 98 frames/s
       against the 60 that the product needs.
   * - stream ports
     - 400 ps of the 1,000 ps period outside, so every stream input is
       registered at the pin, ``s_axis_tready`` comes from a flip-flop through
       one AND gate with the synchronized core reset, and both streams have
       skid buffers.
   * - register port
     - 2.5 ns of the 5 ns ``clk_reg`` period outside, in and out.
   * - cells
     - about 50,000 at 16 lanes, of which the lanes are about 16,000 and the
       propagation engine about 7,000. A block and reference takes
       ``ceil(32 / LANES) x 128`` read cycles, so 12 to 15 lanes give 384
       cycles and break the 280-cycle bound, and 17 to 31 lanes add lanes that
       idle in the second pass. Only 16 and 32 lanes serve the function, and
       ``LANES`` is whichever of the two synthesizes nearer 50,000 cells.
   * - SLVT share
     - at most 35% of cells.
   * - clock trees
     - each clock reaches its registers within 80 ps of each other at every
       corner, 8% of the core period, and its latest register by 450 ps at
       SS. With 5% derates on both clock paths of a register pair, a tree of
       450 ps costs at most about 45 ps of setup where the pair's paths share
       little, and the top's tree is balanced to this latency.
   * - map macros' write clocks
     - 25 ps after the read clocks at SS, from the clock-tree stage's estimate.
       The accumulate stage starts at a map macro's read clock and ends at the
       same macro's write data. With the two clocks together it missed setup
       by 9.4 ps at SS in route-2's sign-off, and the flow's figure for the
       path moved by 8 ps between route-1 and route-2 at the same stage, so
       the offset is 9.4 + 8 ps rounded up to 25 ps. Every ps of offset is a
       ps more of hold at the write inputs, which are clocked
       ``sram_lead`` (40 ps) ahead of the registers' mean and need 50 ps of
       hold, so their shortest paths from a register must take 35 ps at FF,
       clock-to-output included, against 98 ps with route-3's single BUFx2
       (88 ps of offset).
   * - threshold-voltage recovery
     - 10 ps of setup at SS after the routed block's ECO recovery, timed with
       the ECO's own extraction, and the ECO's 5 ps of hold at every corner.
       On route-6's routed block the ECO's timing agreed with sign-off's to
       0.01 ps on register paths at SS setup and FF hold. Sign-off is tighter
       on port paths by a constant: every ``clk_core`` input path 7.8 ps
       (3.9 ps on ``clk_reg``) at SS, because the two count the port budgets
       from different reference registers, and every output path 4.5 ps for
       FF hold. The 10 ps covers the 7.8 ps with 2 ps to spare. A slower
       cell only adds data delay, so hold can only gain, and sign-off's FF
       hold was never below the ECO's on the 5,322 endpoints within 20 ps of
       failing. Every cell of the clock network keeps its flavour, since a
       slower clock buffer moves insertion and skew.
   * - IR drop
     - 2% of each rail from the block's M7 supply pins, with the chip grid's
       M8 crossings as sources, at 2.5 mW a window bank, 1.2 mW a map macro and
       0.8 mW for the sums macro. The chip grid's own drop above the pins is the
       chip's budget.

RTL freeze
----------

The RTL is frozen at the commit that adds this section. The last changes
before it came from the testbench and the mutants check: the reference order
of ``hub_decide`` built with constant part-selects, and the register domain's
cancel of a command whose handshake a core reset closes. From here on a
functional change is made as an ECO, and coverage runs in CI beside the
mutants.

The outline is fixed with the RTL. The die is 221.94 x 138.78 um
(30,801 um2), a 1.599:1 rectangle, with the notch of 77.65 x 55.62 um at its
northeast corner and a core margin of 2.16 um, so the L-shaped floor is
24,942 um2. The die area is the figure to hold as ``die_area_um2``.

Floorplan
---------

The core area is the standard-cell area plus 6,414 um2 of macros, divided by
the 54% starting utilization. The die is a 1.6:1 rectangle with its northeast
corner notched out by 35% of the width and 40% of the height, so the L-shaped
floor is 0.86 of the bounding box. The first synthesis (run place-1) gave
7,054 um2 of standard cells, so the floor is (7,054 + 6,414) / 0.54 =
24,940 um2. With a core margin of 2.16 um on every side the die is
221.94 x 138.78 um (30,801 um2) and the notch 77.65 x 55.62 um.

.. code-block:: text

    y=H   +---------- m_axis_* (north) ----------+
          | output stream, decision, sums macro  |   notch: the core's
          | propagation columns, 2 map macros    |   reference-fetch cache
          | loader                               |
    0.6H  |  s_axis_*   +------------------------+------------------+
    (west |  (west)     | banks B0..B3 | aligner | lanes 0..15 in   |
     edge)|             | (84 um tall) | fan-out | bit-ordered cols |
    y=0   +------ reg_*, scan_*, test_mode, clocks (south) ---------+
          x=0                                 0.65W                 W

The window banks are 84 um tall, taller than the strip under the notch, so
they stand in the west part as two facing pairs, B0 (MY) with B1 (R0) and B2
(MY) with B3 (R0), each pair across a pin channel. The aligner sits east of
the banks, and the lanes fill the strip under the notch as 16 columns. The
propagation engine, the map and sums macros, the decision unit and the output
stage sit under the north edge near the output pins. The register file and
its synchronizers sit by the south pins. No pin lies on the notch faces, and
nothing is placed or routed in the notch. All macros are placed R0 or MY,
because their pins are on M4 at one edge. Signals use M1 to M7, and M8 and M9
are left to the chip grid.

Bit slices
----------

A placement script reads the synthesized netlist, finds each lane's
accumulator and compare registers and the divider and weight-multiplier
registers by name, and places them in bit-ordered columns (one column per
lane, one per divider stage, bit 0 at the south) before the rest is placed
around them. In the routed database every such register must lie within 1 um
of its scripted site. The registers are FIRM, so the legalizer never moves
them, and a slice register that the global route's repair widened to SDFHx3
was left over a tap, which stopped the flow. The legalization after the tree
stage's and the global route's repairs therefore runs with them PLACED, and
moves only the ones that overlap. Holding them dont_touch through the repairs
instead stopped the tree stage's hold repair, which could not buffer a net
that such a register drives.

Power grid
----------

The grid has M1 rails, M2 and M3 follow-rails as the platform builds them, M5
and M6 straps over the whole floor and over the macros, whose supply pins are
M4 stripes, and M7 straps that form the block's supply pins. The chip's M8
grid lands on those straps, and IR drop is analysed with sources at the
assumed crossings of that grid.

Power
-----

Sign-off's power check gives every instance's internal, switching and
leakage power at TT on the workload run's activity, and adds the
requirements' estimate of each macro (2.5 mW a window bank, 1.2 mW a map
macro, 0.8 mW for the sums macro) on top of the macros' Liberty figures.
``make power-table`` (``scripts/power_table.py``) groups that table by kind of
cell and adds each cell's leakage at SS (100 C) from a session with the slow
Liberty alone. Release 1.0 (run route-6) came out as follows, in mW.

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 12 12 12 14

   * - group
     - cells
     - internal
     - switching
     - leakage
     - total
     - leakage at SS
   * - macros, Liberty
     - 7
     - 21.594
     - 0.129
     - 0.902
     - 22.625
     - 0.902
   * - macros, estimates
     -
     -
     -
     -
     - 13.200
     -
   * - clock buffers
     - 1,527
     - 4.134
     - 3.581
     - 0.007
     - 7.722
     - 0.060
   * - clock gates
     - 22
     - 0.019
     - 0.020
     - 0.000
     - 0.039
     - 0.000
   * - registers
     - 9,617
     - 8.674
     - 1.128
     - 0.026
     - 9.828
     - 0.232
   * - hold buffers
     - 2,717
     - 0.086
     - 0.071
     - 0.000
     - 0.158
     - 0.001
   * - combinational logic
     - 38,835
     - 2.736
     - 2.213
     - 0.064
     - 5.013
     - 0.433
   * - total
     - 52,725
     - 37.243
     - 7.142
     - 1.000
     - 58.584
     - 1.628

The clock buffers count the tree builder's buffers, its 411 dummy loads and
the flow's delay buffers and SRAM clock chains. The standard cells drew
22.8 mW, and the clock network with the registers' clock pins about two
thirds of it: the registers' internal power is almost all clock power, since
their data toggles in a few percent of cycles. Leakage is 0.1 mW of the
standard cells at TT. At SS it is 1.63 mW with the macros' typical figure,
SLVT 0.365 mW in 4,282 cells, LVT 0.311 mW in 13,204 and RVT 0.050 mW in
35,232.

Each clock gate's open fraction is its output's toggle rate over the clock's
on the workload. The search unit's gate is open in 93% of cycles and each lane
gate in 92%, because the workload keeps the search busy; the busiest register
below the search gate toggles in as many cycles as the gate opens. The
propagation unit's gates open in 3.5% of cycles and the decision unit's in
1.4%. No gated unit is clocked while it has no work by a margin that the
activity shows, so no enable is changed and the RTL stays frozen. Two
ungated units are idle most of the time, ``u_ctrl`` (208 registers, idle in
at least 77% of cycles) and ``u_stream_out`` (157 registers, at least 84%).
A gate on each would save at most about 0.3 mW of register clock power, and
it would be a new enable, not a change to one, so it is not made.

Release 1.1 aims the recovery at the groups in that order. The clock
buffers come first: larger leaf clusters without dummy loads, and leaves
and gates sized to the slew that they need, took them from 7.72 to
4.62 mW (698 cells) in route-13. The re-stitched chains took the
hold buffers from 2,717 cells to 635 and 0.16 to 0.006 mW, and the
stream input buffers that take a delay cell's master took the register data
group from 319 hold buffers to 208. The registers and logic gain from the
routed block's threshold-voltage recovery, which moved 13,878 cells one
step slower in route-13 (registers 9.83 to 9.49 mW, logic 5.01 to
4.86 mW, standard-cell leakage at SS 0.726 to 0.231 mW). A macro
path already under the recovery's margin drifted 1.57 ps through the clock
tree's load in route-8, where the recovery withdrew its round; it now
accepts up to 2 ps of such drift, measured by the ECO's own timing, at an
endpoint that was under its margin before the round (route-9, route-10).
The standard cells draw 19.02 mW in route-13, 16.4% less than
release 1.0. Sizing cells down at the tree stage (``repair_timing
-recover_power``) was tried in route-7 and taken out, because it left 2,398
slew limits missed and the global route 26 ps short of setup.

Spare cells and metal-only ECOs
-------------------------------

Once the base layers are frozen on a chip, a functional fix has to be made in
the metal layers alone. The block therefore carries spare cells in islands,
placed and fixed before global placement, and the flow has a stage that
rewires them without touching any cell.

Sizing. We size the islands from a representative change: a sticky
``IRQ_STATUS`` bit for a propagate-map saturation with its ``IRQ_ENABLE``
bit, where the accumulate stage's clamp sets an event flop, the control unit
counts the events in 7 bits that ride in the status mailbox's unused payload
bits 31:25, and the register unit raises the interrupt when the captured count
changes, as it does for the protocol error count. The change also carries the
usual small fixes: an inverted enable, a gated enable, one more mux term and
one more compare bit. ``make spare-sizing`` (spares/size.sh) applies
spares/representative.patch to a copy of the RTL and maps the added logic
alone to the island's cell kinds at LVT, every other kind dont_use, because a
change mapped to the full library needs kinds that no island holds (3-input
gates, half adders, plain flops). It adds 135 cells:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - kind
     - accumulate stage (clk_core)
     - control unit (clk_core)
     - register unit (clk_reg)
     - total
   * - flops
     - 1
     - 14
     - 9
     - 24
   * - NOR2
     - 1
     - 13
     - 20
     - 34
   * - INV
     - 1
     - 17
     - 7
     - 25
   * - AOI21
     - 0
     - 5
     - 11
     - 16
   * - NAND2
     - 0
     - 11
     - 4
     - 15
   * - OAI21
     - 0
     - 7
     - 2
     - 9
   * - XNOR2, XOR2
     - 0
     - 1
     - 7
     - 8
   * - AO22, AOI22
     - 3
     - 0
     - 1
     - 4

Each added flop is one to three gates from a flop, so we allow two hold delay
cells for each of them.

Islands. Every island holds the same 21 LVT cells: two ``SDFHx1`` scan flops
of its clock domain, one ``NAND2x1``, two ``NOR2x1``, one each of
``AOI21x1``, ``OAI21x1`` and ``AOI22x1``, two ``AO22x1``, one each of
``XOR2x1`` and ``XNOR2x1``, two ``INVx1``, one ``BUFx2``, two ``HB1xp67`` and
two ``HB3xp67`` hold delay cells (two for each flop) and a ``TIEHIx1`` and a
``TIELOx1``. The kit has no MUX2, so the island's mux is an ``AO22x1`` with
one of its inverters on the select. Gate inputs and flop data inputs are tied
low by the island's own tie cell, and no output drives anything. The
clk_core islands stand on an 8 x 5 grid over the core, one at the centre of
each grid cell, so that no point of the floor is more than 19.1 um from a
grid point. Points in the notch are dropped, and points on a macro move to
the nearest free sites, which are the channels between the window banks.
The register unit and the control unit share the east end of the strip under
the notch, so that area takes six clk_reg islands and three more clk_core
islands, and one more clk_core island stands between the sums macro and the
notch. That makes 38 clk_core and 6 clk_reg islands, 924 cells.

Every register must lie within 25 um of the centre of a full island of its
own clock domain. scripts/check_spares.tcl measures that distance for every
register, and holds every spare to its master, place, fixed status and
connections. It runs in ``make ci-check`` on the placed block and in ``make
signoff`` on the routed one. Around the register and control units, the
18 islands within reach hold 24 clk_core and 12 clk_reg flops, 36 NOR2, 18
NAND2, 36 INV, 18 AOI21, 18 OAI21 and 72 hold delay cells, against the
representative change's 15 and 9 flops, 33 NOR2, 15 NAND2, 24 INV, 16 AOI21
and 9 OAI21.

Spare flops. The scan and chain scripts stop on a scan flop that has no clock
or no chain, and the tree builder stops on a dont_touch flop. Each spare flop
therefore has its clock pin on its domain's ungated clock port net before the
tree is built, its D tied, its SE on ``scan_en``, and it sits in the
tree-order chains like any other flop, but never at a chain's end, where it
would drive the long wire to the scan output and the resizers would upsize
it. It is not dont_touch. A change that needs an enabled register builds the
enable with a spare AO22 that recirculates the flop's output, because a spare
behind a unit's clock gate would miss the edges of the registers that it
serves. The other spares and the tie nets are dont_touch, which keeps buffer
removal and the resizers off them, and the threshold-voltage recovery and the
routed ECO stage leave every ``spare_*`` instance alone by name.

Threshold voltage. The spares are LVT. A metal-only change can't change a
cell's threshold voltage, and a spare may have to close a 1 GHz path: an LVT
x1 gate is as fast as the logic that synthesis maps, while RVT would be up to
39% slower at SS. SLVT would be faster still but counts against the SLVT cap
of 35% and leaks the most.

Timing reserve. A change taps a net with a spare gate's input up to 25 um
away: 4.3 fF of wire (0.173 fF/um) and 1.0 fF of pin, which an x1 driver turns
into 34 ps at SS (6.4 ps/fF in the kit's tables). A metal-only change can't
win that back by size or threshold voltage, so the threshold-voltage recovery
keeps a reserve of 35 ps on top of its 10 ps setup margin on every path that
starts or ends in the control unit or in a map's accumulate stage
(``u_ctrl.*``, ``u_propagate.g_map*``). A path that was already under 45 ps
before the recovery keeps the slack that it had. The recovery's report gives
the worst setup slack at SS on those paths. In route-14 and route-15 it was
11.9 ps before the recovery and 11.4 ps after, so the reserve is not met on the worst of
those paths, and the reserve's own cost in power was not measured.

Cost. In route-14 and route-15 the spares are 924 of 50,668 cells (1.82%) and 111.0 of
7,998.6 um2 (1.39%). They draw 0.100 mW at TT, nearly all of it the clock
power of their 88 flops, and 0.007 mW of leakage at SS, and the clock buffers
draw 0.011 mW more than in route-13. The standard cells draw 19.13 mW, 0.6%
above release 1.1.

The ECO stage. An ECO keeps the released RTL and scripts as they are, so that
make rebuilds the release. The change is a netlist patch: each new cell with
its kind (and clock domain, for a flop), the nets its inputs join, and the
existing inputs that move onto its output. ``make metal-eco ECO=name``
first compares the start database with the release's base-layer reference,
written at hand-off (every instance's name, master, place, orientation and
status, fill and taps included, as a SHA-256 and a count per master), and
fails on any difference. It maps each new cell onto the nearest free spare
with the same Liberty function, and for a flop the same clock domain, within
50 um of the pins that it joins, releases the spare's inputs from their tie
and rewires them. It removes the fill cells, routes the touched nets again
by an incremental global route, which follows the edits from before the
first one, and the detailed router, puts each fill cell back as it was (name,
master, place, orientation and status), and then fails unless the
base-layer list is exactly as it was. The detailed router keeps the wires
of every untouched net. Where it stops with DRT-1231 at a pin of an
untouched net, that net loses its wires too and the route runs again, up to
four times. A marker that the router leaves on a touched net or a used spare
fails the stage; markers elsewhere are counted in the stage's report and
left to sign-off's DRC on the GDS, which judges the kit's rules. Extraction and timing follow. A hold miss takes the nearest spare
hold delay cell, and a setup miss fails, since spares and wires can't win it
back. A change that needs a cell kind that no island holds, more spares of a
kind than its region holds, or a resize, a new cell or a move, fails. Each
ECO has its own sign-off configuration, which includes the project's
configuration and the same locked limits, names the released database in
``[frozen]`` and keeps ``base_layers``, ``pins``, ``outline`` and ``ports``.

Release 1.3: map saturation as a metal-only change
--------------------------------------------------

Release 1.3 adds the ``map_saturated`` interrupt of the interface document
(Register port, Map saturation interrupt) to release 1.2 in the metal layers
alone. From release 1.4 on, the RTL, model and bench carry the change
themselves and the base layers are built from them, so this section describes
release 1.3 alone, whose stage runs at commit abc88dd. The RTL, bench, model and case-generator changes are patches in
eco/map-saturation/, and ``make eco-copy`` applies them to a copy in
build/eco/map-saturation/, whose own design file and cases the sign-off
configuration signoff/hubnerite-map-saturation.toml reads.

Source of the event. The representative change taps the accumulate stage's
clamp selects. That stage holds the block's worst reserved paths (11.4 ps of
setup at SS in route-15, against the reserve of 45 ps), and a tap costs up to
34 ps on an x1 driver. Synthesis also merged three of the four selects
(even and odd entry, two maps) into the per-bit logic, so only map 0's even
select is a net of its own (``_27914_``, an AND3x4 with six buffers, whose
worst path has 52.7 ps at SS on the flow's parasitics). A register later on
that path doesn't carry the meaning either, since ``forward_word_q`` holds
``2^24 - 1`` just the same after ``2^24 - 2 + 1``. We take the event at the
map's output register instead, where an entry leaves the engine. Its flops
and qualifiers have room to spare (route-15's database, flow parasitics,
scripts/tap_timing.tcl):

.. list-table::
   :header-rows: 1
   :widths: 36 22 14 14 14

   * - tapped net
     - driver
     - loads
     - setup at SS, ps
     - hold at FF, ps
   * - ``map_entry_q`` [23:0], QN
     - SDFHx1
     - 3
     - 483.8 to 646.0
     - 17.6 to 31.6
   * - ``map_valid`` QN
     - SDFHx1
     - 3
     - 265.9
     - 27.6
   * - ``accept_q`` QN (output stream)
     - SDFHx1
     - 7
     - 192.2
     - 34.8
   * - select of a propagate job, inverted
     - OR3x1
     - 3
     - 304.5
     - 56.3
   * - the unit's clock-gate enable, in its complement ahead of the
       gate's inverter
     - AND3x1
     - 1
     - 168.0
     - 170.8
   * - core reset, one buffer ahead of the engine's tree
     - BUFx5
     - 9
     - 336.3
     - 152.1
   * - mailbox load, inverted (control unit)
     - BUFx2
     - 18
     - 453.5
     - 155.1
   * - ``status_capture`` (register unit)
     - BUFx2
     - 20
     - 4411.4
     - 136.3

The hold figures are those of the paths that already end at the tapped
nets' loads. A tap only adds load there, which delays those paths and does
not take hold slack away.

Transport. The representative change counts events in 7 bits and compares
each captured count with the previous one. Mapped to the island kinds, its
control and register parts take 23 flops and 106 gates (``make
spare-sizing``), most of what the 18 islands around the two units hold, and
a core reset's return to 0 would need its own rule. We keep a pending flag
instead. An event sets it, the mailbox's snapshot takes it into payload bit
25 in the one cycle of each handshake round in which the snapshot loads, and
the register unit raises the bit when a captured snapshot has bit 25 set.
Every event goes into exactly one snapshot and every snapshot is captured
once, so nothing wraps or is lost while both domains run, and a core reset
clears the flag without raising anything.

The added logic. eco/map-saturation/delta.sv holds the added logic as one
module whose ports are nets of release 1.2's final netlist.
eco/map-saturation/bindings.txt names each net with the RTL function that it
must carry, and scripts/eco_nets.py checks all 42 bindings by simulating the
final netlist on 4,096 random patterns (flop outputs and ports random, every
gate through its Liberty function). Nets that exist only inverted are bound
to ports ending in ``_n``. scripts/eco_delta.sh maps the module to the
island kinds at LVT with every other kind dont_use, pricing each kind by its
count in an island, and scripts/eco_change.py turns the mapped netlist into
the stage's change file (``make eco-change``). Random patterns miss rare
cases, so ``make eco-change`` then proves the change: scripts/eco_apply.py
applies it to the released netlist as the stage connects it, and
scripts/eco_regs_equiv.py proves with Yosys's SAT solver that the next state
of every register that the change adds or feeds (seven) equals the patched
RTL's synthesized netlist, with all other registers paired by name. This
proof refuted the first binding of the register unit's reset (an OA21 that
also falls on a command write served without credit), which 4,096 random
patterns had passed (runs/eco-3.rst).

The flop-fed terms of the event (the 24 entry bits, valid, ready and the
propagate select) form one tree, and the late terms join only at its last
two gates. In the flow's constraints the clock gate's enable and the core
reset arrive from the ``rst_core_n`` port through the test-mode bypass,
about 130 ps before the setup edge at SS, and with the enable at the bottom
of the tree the event flop missed setup by 315.8 ps. The enable is taken in
its complement at the AND3 ahead of the gate's inverter, so that the gate's
INVx1 does not drive the new wire, and the core reset one buffer earlier in
its tree. The change has 58 cells, which the stage mapped on route-16
(runs/eco-3.rst) as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - kind
     - islands around the output register
     - other islands
     - total
   * - flops
     - 1 (the event flop)
     - 2 clk_core, 2 clk_reg
     - 5
   * - NOR2, NAND2, INV
     - 26
     - 19
     - 45
   * - AOI21, OAI21, AO22
     - 0
     - 8
     - 8

Ten islands lie within the stage's 50 um of the output register (c19, c20,
c21, c26, c27, c28, c32, c33, c36, c37), with 10 NAND2, 20 NOR2 and 20 INV.
The tree takes the NAND2 and both NOR2 of eight of them, and the event flop
sits in c28 beside the tree's last gates, so the long wire is the flop's
output, which has the next cycle to reach the control unit.

For this change the stage gained declared nets between new cells, and it
maps new cells in rounds, each after the cells that it joins. A flop maps by
its input side alone, and cells on paths from a binding marked ``late`` are
``first`` in the change and map ahead of the rest, next to the late nets.
Its hold repair picks delay cells by master, slowest first, and puts the
delay on the short path's own branch where the failing pin's setup can't
afford it. A marker that the router leaves on the change's nets sends every
net that it names back to the router once more, with a temporary keep-out
over a cut marker. Three lists of the change steer the route: spares to
avoid, pins whose nets lose their wires before the first route (where the
router stopped with ``DRT-1231`` in earlier runs), and cut keep-outs. A
preview (``ECO_PREVIEW=1``) maps the change and reports its setup paths with
placement parasitics in about two minutes, before a route of about 25.

Verification
------------

A Python reference model (model/hub_model.py), written from the interface
document, computes every output beat of every bench run, and
model/gen_cases.py writes the stimulus and the expected beats and memory of
each run into tests/cases/. The SystemVerilog testbench (tb/) is the register
master, the fetch DMA and the write DMA over a memory model whose writes
commit after a random latency. Its host pushes each job as soon as credits
and the jobs that write what it reads allow, and it checks every output beat,
the memory written back, and the register and reset rules of the interface.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it covers
   * - ``workload``
     - five 32 x 16 pixel frames, each searched against every older frame, the
       walk and the decisions; prints ``FIGURE block_ref_cycles``
   * - ``stalls`` (two seeds)
     - random gaps on both streams, random lambda and threshold
   * - ``core_reset``
     - core resets in mid-traffic and in each phase of a command handshake,
       of 4 to 160 cycles, with accesses in the first cycle after
   * - ``reg_reset``
     - register resets after commands, held requests across the reset's end
   * - ``protocol``
     - wrong TDEST and TLAST beats
   * - ``registers``
     - register map, full queue, a command while one is in flight, invalid jobs
   * - ``saturate``
     - saturation, blocks with I = 0, one shared vector with a throttled output
   * - ``ties``
     - lambda 0 and repeated frames, so that costs tie within and across
       references
   * - ``narrow``
     - 2-block-wide frames, back-to-back propagate jobs on 2-row frames, a
       2 x 19 block frame whose last rows propagate below the frame, and a
       128 x 1 block frame
   * - ``slot_reuse``
     - a frame slot searched again with fewer references
   * - ``map_saturation``
     - propagate maps with entries at the ceiling, clamped, reached exactly
       and loaded, the interrupt across core and register resets, and
       command writes accepted and refused for credit with bit 5 set

The sign-off command's coverage check passes (90% of lines and branches
required), and its mutants check passes. Three mutants survive the draw of
the last run. Each was read against the design, and none can change an
output under the interface's packet order, so no test can catch them:

- ``hub_propagate`` ``active_next`` stuck at 1 in ``advance_q``'s logic: it
  keeps the propagation engine's pipeline advancing between jobs. A propagate job's first packets are reference rows, which the
  engine refuses until the job starts, so no source block can enter early,
  and the extra cycles only cost power.
- ``hub_decide`` multiplier steps held on: once the multiplier is shifted out,
  further steps add zero and only settle carries that are already settled.
- ``hub_window`` bank 2 enable held on: the bank is read in idle cycles, and
  nothing uses the data of a read that the sequencer did not issue.

A second bench, tb/hub_tb_reset_stream.sv (``make reset-stream-bench``, at
16 and 32 lanes), drops ``rst_core_n`` at 20 phases of a full-rate decide
stream and fails any ``s_axis`` beat from the third ``clk_core`` edge after
the fall through the second edge after the rise. It sees the RTL alone, with
no gate delays, and checks no other port.

The project's own gate-level scripts cover what the sign-off command does not:
scripts/four_state.sh runs a netlist in Icarus and fails if a control output
is unknown after reset, and scripts/scan_shift.sh flushes a random pattern
through all 17 scan chains and fails unless each chain gives it back after
exactly its length. Both were seen to fail on a damaged netlist (the core
reset pin cut, and one chain's input cut). On the routed block,
scripts/check_slices.tcl holds every slice register to 1 um of its scripted
site, scripts/check_targets.py holds the SLVT share and the clock trees to
their budgets from the flow's reports, and scripts/check_floorplan.tcl holds
the outline, keep-outs, pin edges and bus order, macro placement, layers and
scan chains, and scripts/check_sync_flavour.py holds every synchronizer stage
to its synthesized flavour. The hand-off checks read the delivered SDCs in a
plain ``sta`` session with the sign-off installation hidden
(scripts/check_handoff_sdc.sh). ``make signoff`` runs all of them after the
sign-off command.
