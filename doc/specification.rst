==========================
Chizhou-ASQ Specification
==========================

Chizhou-ASQ is the activation spill queue of one compute cluster. It takes
dense rows of 64 bytes (INT8 or FP8 activations) from the producer, stores
them zero-compressed in four lane partitions, spills whole tiles to the
system cache over AXI4 when the lanes fill, and returns rows to the consumer
in tile order. The queue is built in ASAP7 at 1.06 GHz (0.943 ns) as one top
level and one hardened lane partition placed four times.

What is seen at the ports and registers, with every number that verification
needs, is given in the interface reference. This document describes how the
design meets it.

Levels
======

.. list-table::
   :header-rows: 1
   :widths: 10 12 16 12 12 38

   * - level
     - module
     - instances
     - cell estimate
     - first synthesis
     - macros
   * - top
     - ``asq_top``
     - 1
     - 16,000
     - 34,158
     - tile table ``fakeram_256x64``, staging buffers ``fakeram7_64x256`` (2)
   * - lane
     - ``asq_lane``
     - ``u_lane0`` to ``u_lane3``
     - 26,000 each
     - 17,258 each
     - value banks ``fakeram_256x128`` (4), bitmap ``fakeram_256x64`` (1)

The plan was 120,000 cells and 23 macros in all. Lane i owns bytes 16i to
16i+15 of every row. SRAMs, clock gates, synchronizers and clamps are
instantiated only through the wrapper modules ``asq_sram_256x128``,
``asq_sram_256x64``, ``asq_sram_64x256``, ``asq_clock_gate``, ``asq_sync``,
``asq_reset_sync`` and ``asq_clamp``, which both levels share.

An SRAM gives its read data in the one cycle after the clock edge that
samples a read. The kit's models drive the read data unknown after every
edge with ``ce`` low and change it on write cycles, so every user captures
the data into a register in that cycle and never relies on the SRAM output
holding.

The cells may use RVT and LVT freely. SLVT cells are at most 28% of the cells
of each level.

Look-ahead depth
----------------

The sizing parameter is ``LOOKAHEAD_DEPTH``, the number of entries of each
lane's look-ahead buffer. A refill credit is taken when the bank read is
issued and comes back, through a registered return, about 7 cycles later (see
the lane pipeline), so full rate needs at least 7 entries. The requirements
allow 4 to 12, so the parameter moves within 7 to 12, and the lane stops
elaboration outside that range.

At depth 8 the first synthesis gave 4 x 17,258 + 34,158 = 103,190 cells.
Each look-ahead entry adds about 200 cells to a lane, so depth 12, the top of
the range, gives about 106,400 cells, the nearest to the planned 120,000.
``LOOKAHEAD_DEPTH`` is therefore 12. Synthesized at depth 12 the lane has
18,117 cells, as predicted, and 19,423 (7,312 registers) with the deeper
receive FIFOs of the lane boundary (see Credit loops), so the total is about
111,850 cells with the top's figure from its first synthesis. Release 1.6's
three-word packer buffer brings the lane to 19,434 cells (7,453 registers),
and with the top's 41,227 the total is 118,963.

The total stays about 8,150 cells (7%) under the plan because the lane
came in 34% under its estimate of 26,000, since the byte crossbars and prefix
sums map to fewer cells than were estimated. The top is more than twice its
estimate of 16,000, mostly in the skid FIFOs (9,002 cells), the tile manager
(9,285), the transfer unit (3,363), the lane FIFOs (3,342) and the neighbor
bus (1,539), but no parameter of the top sizes it. No logic is added to reach
the planned figure, because cells without a function would only cost area
and power.

Measured figures
----------------

The figures below come from the first synthesis and placement of each level
at ``LOOKAHEAD_DEPTH`` 8, as recorded in the run records Lane placement,
first full-size run and Top placement, first full-size run. At the top, each
lane stood in as an abstract written from the lane's floorplan (134.352 by
134.46 um), and synthesis counts the SRAMs at their Liberty area, which is a little under
their outline.

=====================================  =======================  ==================================
figure                                 lane                     top
=====================================  =======================  ==================================
cells after synthesis                  17,258                   34,158
registers                              5,976                    12,075
standard-cell area (um2)               2,930.9                  5,541.5
macro area (um2)                       6,192 (SRAMs)            76,074.3 (lanes 72,260, SRAMs 3,814)
chosen ``LOOKAHEAD_DEPTH``             12
die (um)                               134.30 x 134.46          400.518 x 400.680
core (um)                              132.14 x 132.30          396.198 x 396.360
starting utilization                   52.9%                    51.97%
scan chains                            4 of 1,494 flops         3 of 3,994 on ``clk``, 1 of 89 on ``ring_clk``
setup WNS after placement, SS          +13.6 ps                 -850.1 ps
=====================================  =======================  ==================================

The top's first placement missed setup by 850 ps, almost all of it at the
lane boundary, and led to the rules given under Lane boundary registers.

The routed lane at depth 12, with the deeper write and fill FIFOs, has a die
of 137.754 by 137.970 um and 10,772 um2 of cells and SRAMs (58% of its core).
It meets setup by +56.4 ps at SS and hold by +10.8 ps at FF in sign-off
timing (run record Lane routing, deeper input and fill FIFOs). The top's lane
array and core grow with it, so the top's outline in the table holds only for
the planned lane outline.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - clock
     - period
     - use
   * - ``clk``
     - 0.943 ns
     - every datapath of both levels, reaching each lane through its own
       clock gate in the top
   * - ``ring_clk``
     - 8.0 ns
     - the ring side of the configuration ring node, asynchronous to ``clk``
   * - both
     - 10 ns
     - scan shift of each domain's own chains

Uncertainty is 30 ps for setup and 8 ps for hold in every mode, with 5% OCV.
Setup is signed off at SS (0.63 V, 100 C), and hold at SS and FF.

Reset structure
---------------

The ASAP7 scan flop has no reset pin, so every reset is synchronized in its
own domain and then used as a synchronous reset. ``asq_reset_sync`` asserts
its active-high output at once when the pin is asserted and releases it
through two stages. ``rst_n`` gives ``rst`` in ``clk`` and ``ring_rst_n`` the
ring side's reset in ``ring_clk``. ``lane_rst_n`` and ``lane_iso_en`` are
brought into ``clk`` by two-flop ``asq_sync`` instances (``lane_rst_sync``
and ``iso_sync``). The raw ``lane_iso_en`` drives only the clamps. The read
row goes from them into always-on flops without a register, so the lane reset
must hold those flops while the pin may change.

The top forms one lane reset, ``lane_reset_q <= rst | lane_rst_sync |
iso_sync``. Its flop clears the top's lane-facing state: write credit
counters, lane read-row FIFOs, read assembly in progress, the lane side of
the transfer sequencer and the read command credit counters. Each lane's
``rst`` pin is driven by a copy of that flop of its own, which loads the same
value on the same edge and stands at the lane's edge. Both ends of every lane
crossing are therefore cleared on the same edge, and no credit is lost or
counted twice.
A rising edge of ``lane_reset_q`` also starts the lost marking of the tile
manager.

The lane clock gate of each lane is enabled by
``!(iso_sync && lane_rst_sync)``, with ``scan_en`` as its test enable, so the
lane clock stops only while ``lane_iso_en`` and ``lane_rst_n`` are both
asserted. In every other state the lanes are clocked, so that a lane reset
always takes effect. With ``test_mode`` at 1 both ``asq_reset_sync``
instances are bypassed, so ``rst`` and the ring side's reset follow their
pins directly.

The neighbor bus flops and the synchronizer flops have no reset.

The configuration registers are cleared by ``rst`` alone. ``CONTROL.enable``
and ``CONTROL.drain`` reset to 0, ``SPILL_BASE`` to 0 and ``LOW_WATER`` to 2.
After a core reset the tile manager therefore holds ``prod_ready`` and
``cons_req_ready`` low until software sets the enable over the ring, which it
does after writing ``SPILL_BASE`` and, where it wants another value,
``LOW_WATER`` (interface reference, section Bring-up). The queue holds no
tile after the reset, so no spill or fill starts either. A ring reset clears
only the ring side of the node, and a lane reset (``lane_rst_n`` or
``lane_iso_en``) only the lanes and the top's lane-facing state, so neither
changes ``CONTROL`` and the ports open again without a register write. Up to
release 1.1 the enable reset to 1. A producer could then write tiles at once
with ``SPILL_BASE`` at 0, and at the ``LOW_WATER`` of 2, once fifteen tiles
were held with none requested, a spill would start and write tile t at
t x 8192 from address 0 (release review RR-5).

Minimum reset lengths
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - reset
     - minimum
     - what it must clear
   * - ``rst_n``
     - 16 ``clk``
     - ``rst`` is asserted at once and reaches the lanes through
       ``lane_reset_q`` on the first edge. The lanes clear their pipelines,
       FIFOs and output flops on the next edge, so every ``clk`` flop with a
       reset is cleared by the second edge. The synchronous release adds two
       edges. No pipeline needs flushing because every stage's valid flop is
       cleared at once. The 16 cycles are four times this need, and they also
       cover the lost-marking time (see Lost marking), so one length serves both ``clk``
       resets. The core side of a ring access is cleared with it and resumes
       from the level of the ring side's request after the release.
   * - ``ring_rst_n``
     - 8 ``ring_clk``
     - The ring side clears its input register, byte counter, response
       shifter and request flop. The core side must then finish its half of
       a handshake in progress: the request is seen through two ``clk``
       synchronizer stages, the access and the acknowledge take about 4
       ``clk`` cycles, and the acknowledge returns through two ``ring_clk``
       stages. That is under 3 ``ring_clk`` cycles in all, and the two
       release stages follow. The 8 cycles leave the ring side with a settled
       acknowledge before it can start the next request.
   * - ``lane_rst_n``
     - 16 ``clk``
     - Two synchronizer stages, the ``lane_reset_q`` flop and the lane's
       first reset edge take 4 edges with the lane clock running. At
       power-up the lane clock starts only after ``iso_sync`` falls and the
       clock gate latches its enable, about 3 more cycles, while the lanes
       still drive unknown values that the top's lane-facing state, held in
       reset, ignores. The 16 cycles cover these 7 cycles twice and match the
       16 cycles that lost marking takes.
   * - ``lane_iso_en``
     - 4 ``clk``
     - enough for two synchronizer stages to see the pin and raise
       ``lane_reset_q``

The power-down sequence raises ``lane_iso_en`` at least 4 cycles after
``lane_rst_n`` is asserted. ``lane_reset_q`` is then high before the raw
clamp edge, even when the first synchronizer stage misses the pin's edge by
one cycle, so the top's lane-facing state is already in reset when the
clamps change and no live row is cut.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - mode
     - case analysis
     - what is timed
   * - func
     - ``scan_en`` 0, ``test_mode`` 0, ``lane_iso_en`` 0
     - everything at 0.943 ns and 8 ns
   * - lanes_off
     - ``scan_en`` 0, ``test_mode`` 0, ``lane_iso_en`` 1
     - the top with clamped lane outputs and the lane clock gated off
   * - shift
     - ``test_mode`` 1, ``scan_en`` left free
     - scan shift and capture at 10 ns on both clock ports

The lane level has the modes func and shift.

In shift, ``scan_en`` is not held at 1 by case analysis. With the test
enable of the kit's clock gate held at 1 the timer finds no rising edge
through the gate, which left 5,731 top and 9,305 lane endpoints untimed. Left
free with the tester's budget, both the shift path and the capture path of
every scan flop are timed at 10 ns.

In func and lanes_off the resets and ``lane_iso_en`` are asynchronous. Each
is bounded by one period with the clock latency ignored and has no hold check,
because its synchronizer takes it. In shift, ``test_mode`` at 1 passes
``rst_n`` and ``ring_rst_n`` straight to the synchronous resets of their
domains, so both are timed as tester inputs, with the 3.0 ns budget and a
minimum input delay of 0, as every other test input. Only the paths from each
pin into its own synchronizer's two flops carry no hold or removal check in
shift, because the bypass leaves those flops driving nothing, which ``make
reset-bypass-proof`` proves for any state of the flops.
``lane_rst_n`` is not bypassed and stays asynchronous in every mode.

Tiles and storage
=================

A tile is 1 to 64 rows with one index from 0 to 255. The lanes hold 16 tile
slots of 64 rows. Slot s owns value words 64s to 64s+63 and bitmap entries
16s to 16s+15 in every lane.

Each lane packs the nonzero bytes of its 16 bytes of each row into a byte
stream and writes it as 16-byte value words. A value word address a
(10 bits, 64 slot + w) selects bank a[1:0] and entry a[9:2], so consecutive
words fall in different banks. A bitmap entry holds the 16-bit bitmaps of
four consecutive rows at address 16 slot + row/4 of the bitmap SRAM.

A zero byte is exactly 0x00. An FP8 negative zero (0x80) is stored as a
value, so the queue returns every byte exactly and needs no format pin.

A tile that reaches its 64th row without ``prod_last`` goes to the lanes with
``wr_last`` on that row. It becomes error once every lane has reported
``wr_done``, which frees its slot, and the producer port drops the rows that
follow through ``prod_last``.

Tile table and slot table
-------------------------

A tile in a slot (writing, resident, reading, spilling before its slot is
freed, filling) is described only by the slot table, which is held in flops
and searched by index. Each of its 16 entries holds the index, the state, the
row count and the value word count of each lane. A 256-bit valid vector in
flops, cleared by ``rst``, marks the indexes that are not free, so no clearing
walk follows a reset.

The tile table SRAM holds one 64-bit entry per index for tiles outside the
slots:

==========  ==============================================
bits        field
==========  ==============================================
3:0         state: 1 spilled, 2 lost, 3 error
10:4        row count (1 to 64)
17:11       value words of lane 0 (0 to 64)
24:18       value words of lane 1
31:25       value words of lane 2
38:32       value words of lane 3
63:39       0
==========  ==============================================

An entry is written when a spill starts, before the spill can free the slot,
when a tile is marked lost, and when a tile ends in error (an AXI error or an
overflow). It is never written at completion or when the index is freed,
because the slot table and the valid vector cover those. An entry is read
only for a valid index that holds no slot, so a tile that is written and read
without a spill never touches the SRAM. Short tiles are therefore bound by
the slot table update and by the head of the request queue, which serves at
most one request every two cycles, and run at one tile per 4 cycles.

Every spill is tracked from its start to its last write response in an
in-flight list of 8 entries, each with its tile index and a loss bit. For a
spill whose slot has already been freed (every beat staged) the list is the
only record besides the table entry. A ninth spill waits for a free entry.

Spill regions
-------------

Each index has a fixed region of 8 KB in the system cache at
``SPILL_BASE * 2 MiB + index * 8192``. Value beats fill the first 4 KB and
bitmap beats the next 512 bytes, with lane i in bytes 8i to 8i+7 of every
beat. The layout of a beat is given in the interface reference (section
System-cache image). Because the four lanes together supply 32 bytes, a
spill moves one 256-bit AXI beat per cycle when each lane sends one 64-bit
chunk per cycle.

Lane pipeline
=============

Write path
----------

Rows arrive in the lane's 8-row write input FIFO and pass the packer stages
below at one row per cycle while the bank accepts the words.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - P0
     - lane input register: row bytes, slot, row index and last
   * - P1
     - zero detect of each byte, bitmap, prefix sums and popcount
   * - P2
     - write offset recurrence, offset = (offset + popcount) mod 32, closed in
       this cycle alone, and compaction of the nonzero bytes by prefix sum
   * - P3
     - alignment crossbar, a rotate of the compacted bytes onto the 32-byte
       window at the offset
   * - P4
     - merge into the window, a full 16-byte word to its bank and the bitmap
       to a four-row gather register

The offset restarts at 0 at row 0 of a tile. The gather register is written
to the bitmap SRAM as one entry every 4 rows, or at the tile's last row. At
the last row the partial word in the window is also written, and the lane
reports ``wr_done`` with its word count once the last word and bitmap entry
are in SRAM. The offset recurrence is the path that the packer is built
around, because it must close in one cycle ahead of a crossbar heavy in
wiring. It is closed in P2 alone, so the crossbar of P3 starts from a
registered offset.

Bank arbiter
------------

Each value bank takes one access per cycle. Refill reads go first, packer
writes second and spill or fill transfers last. The packer side has a
three-word buffer and the transfer side a two-word buffer. The two oldest
words of the packer's buffer are offered to the banks. The oldest is written
unless the refill reads its bank, and the second is written in the same cycle
when neither the refill nor the oldest word holds its bank, so the packer can
write two words in one cycle and makes up a cycle that the refill took. The
third entry is not offered. It holds the word that arrives while both others
wait, such as the partial word that the last row of a tile pushes with a full
one. The bitmap SRAM serves the bitmap fetch of the refill first, packer
bitmap writes second and transfers last, except that a full packer bitmap
buffer goes ahead of the fetch.

The second word can therefore reach its bank before the oldest, even across
a tile boundary. The completion trackers of ``wr_done`` count the words from
the head of the buffer up to the tile's last word, so a write of the second
word lowers only the counts of 2 or more, and a tile is reported only when
every word up to its last is in its bank.

Refill
------

Read commands queue in the lane's 4-entry command FIFO. The refill unit reads
ahead, across the boundary into the next commanded tile, while the
look-ahead buffer has credits. A credit is taken when the bank read is
issued and returned when the row leaves the lane. The path from the bank read
to the consumer port is budgeted at 7 cycles:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 0
     - bank read issued, address at the SRAM pins
   * - 1
     - SRAM data (218 ps typical clock to output) captured in a register
   * - 2
     - byte window update and extraction of the row's packed bytes
   * - 3
     - expansion crossbar, scatter by the row's bitmap prefix sums
   * - 4
     - look-ahead buffer write, with a bypass to its head when it is empty
   * - 5
     - lane output register
   * - 6
     - top clamp, the read-row FIFO passing the row straight through when
       empty, the join of the four lanes' rows and the consumer port
       register, visible at the port after the seventh edge

The bitmap entry of a row must be read ahead of its value words, so that the
prefix sums are ready at cycle 3. The read row is the one lane output that
the top does not register right after its clamp (see Lane boundary
registers), which keeps this budget at 7 cycles. A register there would make
it 8.

Lane boundary registers
-----------------------

The first top placement showed that the lane's output budget of 350 ps
covers only the wire, the clamp and a register's setup, and that the input
budget of 300 ps leaves no time for logic ahead of a lane pin. The top
therefore keeps these rules at every lane:

- Every lane output is registered in the top right after its clamp, with no
  logic between clamp and register. This covers ``wr_credit``, ``wr_done_*``,
  ``rd_cmd_credit``, ``xfer_done``, ``sp_valid``, ``sp_data`` and
  ``fl_credit``. The valids are then masked with a registered copy of the
  inverted lane reset, so that unknown outputs of a lane coming out of
  power-down never reach the always-on state.
- The read row (``rd_row_valid``, ``rd_row_data``, ``rd_row_last``) is the
  exception. It passes from the clamp into the read FIFO's pass-through and
  the consumer port register, and a register right after the clamp captures
  it at the same time for the FIFO entries, which are written a cycle later.
  Every pointer, count and credit of the read FIFO works from that register.
- Every lane input comes from a register of its own for that lane, placed at
  that lane's edge with no logic between register and pin: ``wr_*``,
  ``rd_cmd_*``, ``rd_credit``, ``xfer_cmd_*``, ``sp_credit``, ``fl_*`` and
  the lane's ``rst``, which is one copy of ``lane_reset_q`` per lane.

Three long paths of the tile manager were also cut by a register: the
delivery select into the consumer port (about 30 levels and a select of 512
loads), the victim's sizes, which are read into registers a cycle after the
victim is chosen, and the head of the request queue, which is kept in
registers so that its lookup starts from flops.

Credit loops
------------

Rows, commands and chunks cross the lane boundary with credits. With the
boundary registers, a row or chunk credit loop takes 5 cycles from the cycle
in which a credit is spent to the first cycle in which it can be spent again,
so 5 credits keep one transfer per cycle. The lane's FIFOs have a power-of-two
depth, so they hold 8 entries, and their senders start with 8 credits.

.. list-table::
   :header-rows: 1
   :widths: 22 12 46 20

   * - crossing
     - sender
     - receiver
     - credits after reset
   * - write rows
     - top
     - lane write input FIFO, 8 rows
     - 8 per lane
   * - read commands
     - top
     - lane read command FIFO, 4 entries
     - 4 per lane
   * - read rows
     - lane
     - top read FIFO of the lane, 5 rows
     - 5
   * - spill chunks
     - lane
     - top spill FIFO of the lane, 5 chunks
     - 5
   * - fill chunks
     - top
     - lane fill FIFO, 8 chunks
     - 8 per lane

Read commands need no more than 4 credits, because the head of the queue
sends at most one command every two cycles. Each counter and FIFO is cleared
by the lane reset of its own side, so both ends of a crossing restart
together.

Top
===

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - contents
   * - producer port
     - skid buffer with ``prod_ready`` from a flop, the always-on receive
       state (tile in progress, index, row count, dropping), and the write
       distribution to the four lanes with their write credits
   * - tile manager
     - tile table, slot table, valid vector, slot allocator, victim choice,
       spill and fill sequencing with the in-flight list, the request queue
       (one ring of 16 entries for waiting requests and those in delivery,
       at most 14 open), and lost marking
   * - transfer unit and AXI master
     - eight staging buffers of 16 beats in the two staging SRAMs, the lane
       spill and fill FIFOs, AW, W, B, AR and R handling with up to four
       writes and four reads outstanding, each tagged with its tile index
       and a loss bit, and a W data FIFO of three entries that load through
       enables (see Clocking)
   * - read assembly and consumer port
     - the four lanes' read-row FIFOs, the row assembly, the error row, and
       the consumer port's two entries, the port register and the row behind
       it, which load through enables (see Clocking) and take ``cons_ready``
       only at local flops
   * - ring node and registers
     - ring side in ``ring_clk``, core side in ``clk``, joined by a
       four-phase request and acknowledge through two-flop synchronizers
   * - neighbor bus
     - two stages without reset, one near the west edge and one near the
       east edge
   * - lane crossings
     - the clamps, one clock gate per lane, and the ``lane_reset_q`` flop

Victim choice and fills
-----------------------

When fewer than ``LOW_WATER`` slots are free, the tile manager spills one
victim at a time: the resident, completed tile that has no queued request
and is not being read, and that completed last. A tile that is requested or
in the read-ahead is never a victim, so a filled tile is not spilled again
before it is read, and the victim is the tile that is needed last when tiles
are consumed in write order. The completion order is kept as a 16 by 16
matrix of flops, one bit for each pair of slots, so it never wraps. When two
slots complete in the same cycle, the lower slot counts as the newer one.

The victim is chosen into a register one cycle ahead of the spill start. The
spill start checks that slot again (still resident and unrequested) and
compares its index with the request taken in the previous cycle, so that a
tile whose request was accepted in between is not spilled. A request counts
as queued from the cycle after its transfer. A spill that starts in the
cycle of the request's transfer goes ahead, and the request then waits for
the spill and the fill.

With the request queue limited to 14, at most 14 slots hold tiles that cannot
be spilled (13 requested tiles and the one being written), so a victim always
exists while the producer waits for a slot. This holds only while the queue
is no deeper than the number of slots. A deeper queue lets a head request for
an unwritten tile, with requests for every resident tile behind it, leave no
victim and no free slot, so any change of either number must keep the queue
depth at or below the slot count.

Fills for queued requests start as soon as a slot is free, in queue order. A
fill scan walks the queue and takes the first request whose tile is spilled,
when the sequencer is idle and any slot is free, and it may take the last
free slot. A free slot goes to a ready fill before the producer. While no
transfer runs the fill starts at once, and the producer's first row waits for
it. While a transfer runs, the ready fill holds the producer off only while at
most two slots are free, because the free-slot count lags the slot table by up
to two cycles, so the slot that the running spill frees goes to the fill.
Spill and fill take turns a tile at a time when both wait.

Spill and fill sequencing
-------------------------

The tile manager sends every lane the same word count, the tile's largest,
so that every beat has a chunk from each lane. Chunks beyond a lane's own
words go to memory as 0, and a fill writes them back. A spill then proceeds
as follows:

#. The spill start sets the slot to spilling, enters the tile in the
   in-flight list and writes its table entry as spilled.
#. The lanes send their chunks. When every beat is staged, the lanes report
   ``xfer_done`` and the slot is freed.
#. The tile is spilled only when both ``xfer_done`` and the last write
   response have arrived, in either order.

A write error response counts in ``AXI_ERRORS`` at once but does not end the
spill. The tile stays spilling until every write response of that spill has
returned and ``xfer_done`` was taken, and then becomes error. A request for
it waits until then and gets the error row.

A fill never starts before every write response of that tile's spill has
returned, and its reads wait until no spill data remains in staging. A read
error response does not free the slot, because the lanes' fill cannot be
cancelled and keeps writing its slot. The remaining bursts of the fill are
still read, every beat goes to the lanes (its data is then don't-care), and
the slot is freed and the tile marked error at the fill's ``xfer_done``. No
new transfer command goes to a lane before its ``xfer_done`` for the
previous one.

Every outstanding burst carries its tile index and a loss bit, which is set
on every burst outstanding when ``lane_reset_q`` rises. Responses come back
in order, because every ID is 0. A write response counts for its tile only
while that tile is spilling. A response whose burst has the loss bit changes
no tile state, and the read data of such a burst is dropped.

Staging
-------

The two staging SRAMs of 64 entries of 256 bits are single-port and together
hold eight buffers of 16 beats, one burst each. Beat k of buffer b is in SRAM
k[0] at entry {b, k[3:1]}, so consecutive beats alternate between the SRAMs.
Each SRAM takes one access per cycle in the order R, W, fill beats to the
lanes, spill beats from the lanes. R is therefore never held back, the W
beats of a burst go out back to back, and a stream that yields one cycle to
the other then runs on the opposite SRAM, so both directions keep one beat
per cycle.

An AW is issued only when every beat of its burst is staged, so W never waits
on a lane, and an AR only when staging space for its beats is reserved. At
most one AW and one AR are issued every other cycle, so that ``axi_awready``
and ``axi_arready`` load only the valid flop and the pointers. An address
that waits for its ready counts as outstanding.

Lost marking
------------

On a rising edge of ``lane_reset_q``, the tile manager walks the 16 slots, one
a cycle, and writes the tile of every busy slot as lost into the tile table,
except a tile that is being read. A read in delivery is not marked. Its queue
entry is turned into an error row instead, so the rows already taken stay
correct and one error row ends the tile, and its slot is freed when that row
is taken. A row in the consumer port register is still delivered, but a lane
row behind it is not. A middle row there is dropped, because the queue ends
the tile with its own error row. A last row has already left the queue, so it
becomes the tile's error row in place.

Every spill in flight is lost as well, including one whose slot was already
freed because every beat was staged. Such a spill is marked in the in-flight
list at once, its table entry is rewritten as lost, one a cycle after the
walk, before the ports open again, and its late write responses change no
state. Staged bursts without an AW are dropped, and a write burst whose AW is
already valid completes from the staging buffer, which the lane reset does
not clear. ``LOST_TILES`` counts the marked slots, the cut deliveries and the
spills whose slot was already free.

The ports stay closed during the walk, and until every AXI response
outstanding at the loss has returned, so that no response from before the
loss is taken for a new tile with the same index. Error rows for lost and
error tiles are still served while the lanes are in reset or isolated,
except during the 16 marking cycles.

Pipeline hazards
----------------

The tile manager is pipelined, and the protocol models found five places
where a change of a tile in the same or the next cycle breaks the plain
reading. They are decisions 9 to 13 of the chapter Protocol models, called P1
to P5 here, and the RTL handles them as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - rule
     - hazard
     - design
   * - P1
     - the victim register is one cycle old at the spill start, and a
       request for the victim may have been accepted in between
     - the spill start checks the slot and the request register again (see
       Victim choice and fills)
   * - P2
     - a lookup in flight while its tile changes state keeps a stale class
     - no class is kept. The head compares its index with the slot table in
       flops in one cycle and decides in the next from the current slot
       state, and it goes back to the lookup after every decision. A table
       read is abandoned when its index is freed or the marking runs, and
       the table holds only states outside the slots, which change only
       when the index is freed, a fill takes it or a failed spill ends.
   * - P3
     - a completion write to the tile table lands after the loss mark and
       makes a lost tile look resident
     - the table is never written at completion. A pending spill record is
       dropped at the loss, because that spill is lost and its entry is
       written as lost anyway.
   * - P4
     - a read started as the lane reset rises delivers a row of a reset lane
     - the read assembly and the lane read commands are cleared by
       ``lane_reset_q``, no read starts while it is high, and the request
       gets the error row
   * - P5
     - with a short ``lane_reset_q`` pulse the lanes run again before every
       slot is marked
     - no read, spill or fill starts while the ports are closed, which
       includes the 16 marking cycles

Power domains
=============

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - domain
     - supply
     - contents
   * - always-on
     - ``VDD``
     - the top: tile table, AXI master, ring, neighbor bus, clamps, lane
       clock gates and reset synchronizers
   * - lanes
     - ``VDD_LANE``
     - the four lanes, switched off at the package regulator

``VSS`` is common to both domains and joined in metal. Both domains are described in UPF. The
library has no isolation cells, so every lane output is clamped in the top by
``asq_clamp``, a kit AND2 gate with ``lane_iso_en`` inverted, kept by
dont_touch and recorded in the UPF as existing isolation logic. The RTL clamps
all 215 outputs of each lane, the four scan outputs included. The read
assembly takes a row's last flag from lane 0, so ``rd_row_last`` of
``u_lane1`` to ``u_lane3`` has no load in the top, and synthesis leaves no
clamp on these three outputs. A lane output with no load in the always-on
domain needs no isolation, and the routed top holds 857 clamps.
The scan outputs are clamped like the rest so that the top's ``scan_out``
stays known with the lanes off.

The power-down and power-up sequences are given in the interface reference.
Power-down asserts ``lane_rst_n`` before ``lane_iso_en`` so that the lanes and
the top's lane-facing state are in reset when the clamps change. Power-up
lowers ``lane_iso_en`` with ``lane_rst_n`` still asserted, so the lane clock
restarts and the lanes are reset before the top accepts any lane output.
Before either, the AXI master must be idle, because a spill reads its data
from the lanes.

Floorplan and clocking
======================

Starting utilization is the area of the standard cells and macros over the
core area at the floorplan, from the synthesized netlist, as OpenROAD's
``initialize_floorplan -utilization`` computes it. At the top each lane counts
as a macro at its full outline. The targets are 53% in the lane and 52% at
the top, and both outlines are derived from the first synthesis, the lane's
first.

==========================  =============  ============
macro                       size (um)      area (um2)
==========================  =============  ============
``fakeram_256x128``         16.72 x 84     1,404.48
``fakeram_256x64``          16.72 x 42     702.24
``fakeram7_64x256``         33.25 x 46.8   1,556.10
==========================  =============  ============

The lane's macros take 6,320 um2 and the top's 3,814 um2. With the
estimates of 26,000 cells per lane and 0.156 um2 a cell, the lane core is
(4,056 + 6,320) / 0.53 = 19,580 um2, about 140 um square. The top core is
then (4 x 19,600 + 3,814 + 16,000 x 0.156) / 0.52, about 163,000 um2 or
404 um square. These are estimates, and the outlines used are those in the
measured figures.

Lane floorplan
--------------

A value bank is 16.72 by 84 um with every signal pin on its west edge, and
two stacked banks would need 168 um. The four banks therefore stand as two
mirrored pairs (MY and R0), each pair facing a logic channel of about 10 um
that holds its bank interface, with the bitmap SRAM beside them. The rest of
the lane holds the packer, the refill unit and the receive FIFOs.

The lane's pins are on M4 to M6 at its edges: write rows and their credits on
the north edge, read rows and their credits on the south edge, and the spill
and fill port, clock, reset and scan on the west edge. All four lanes are
placed R0, so every lane's write pins face north and its read pins south.
Signals route on M2 to M6.

===========  ======  ==========================================
lane edge    pins    ports
===========  ======  ==========================================
north        153     write rows, write credit, write done
south        144     read commands and credits, read rows
west         162     clock, reset, scan, transfer commands, spill and fill chunks
===========  ======  ==========================================

Top floorplan
-------------

The top is a rectangle whose core is sized from the starting utilization
above. The lanes stand in a 2x2 array with channels of at most 12 um between
them. A west band of about 70 um holds the AXI master, the staging SRAMs, the
tile table and the tile manager, so the west lanes' spill ports face it
directly and the east lanes reach it through the vertical channel and the
outer bands. A north band holds the producer skid buffer and the write
distribution, and a south band the clamps and the consumer output stage. The
horizontal channel between the lane rows carries the write rows of the
southern lanes and the read rows of the northern lanes, with their flops and
clamps at the lane edges.

The core of 407.484 by 407.700 um (7,546 sites by 1,510 rows) was derived
from the synthesized netlist with the lane boundary registers (6,489.7 um2
of cells and 79,838.1 um2 of macros over 0.52, with the routed lane's outline
of 137.754 by 137.97 um) and is kept fixed, so that the power mesh and its
bumps stay in place. The floorplan stage stops when the starting utilization
moves more than 0.5 points from 52%. A margin of 2.16 um on every side gives
the die of 411.804 by 412.020 um. The lane array and the west band are fixed,
and the rest of the core goes to the other bands. The lane corners sit on the
0.144 um step of the M3 and M5 tracks across and on the 2.16 um step of the
M4 tracks and rows up. Both steps round up from the lane size plus 10.8 um,
and the next step up between the rows, 13.23 um, would break the 12-um limit.

==========================  ==============================================================
part                        size (um)
==========================  ==============================================================
lane array                  286.362 x 287.010
channel between columns     10.854
channel between rows        11.070
west band                   70.224, the three SRAMs mirrored and flush with the core edge,
                            pins facing east, with the AXI master, transfer unit and tile
                            manager
east band                   50.898, ring node and east neighbor stage
north band                  62.370, of which the outer 20.25 carry the neighbor bus
south band                  58.320, read FIFOs and consumer port
==========================  ==============================================================

The crossing of the two channels holds no cells and no taps, because the
traffic of all four lane corners passes it. The registers that drive a lane
input and the clamps with the registers right behind them are fenced in a
strip in front of the lane edge that they serve, and the buffers and
inverters between a register and its lane pin go with the register. The read
FIFOs of each column stand in the south band below it. Nets that run from a
lane's far edge across the lane to a band, such as the northern lanes' read
rows on their way to the south band, are kept free of buffers (at most 12
pins, clock nets aside), so they run straight over the lane on M7. Buffered,
they went round through the channels, and their buffers crowded the mouth of
the channel crossing until global routing overflowed there after repair.

The neighbor bus runs in an outer band and never in a 12-um channel, because
its 513 wires need about 20 um of M4 and M6 tracks (513 of about 728). Its
first stage stands near the west edge and its second near the east edge.
Over the lanes the top routes only on M7, which is vertical, so horizontal
top traffic uses the bands and channels. Signals route on M2 to M7 at the
top.

===========  ======  ============================================================
top edge     pins    ports
===========  ======  ============================================================
north        523     producer
south        534     consumer requests and rows
west         1,241   AXI master, neighbor bus input, clock, resets, isolation, scan
east         537     neighbor bus output, configuration ring
===========  ======  ============================================================

Power grid and IR drop
----------------------

The lane grid is M1 and M2 rails with M5 and M6 straps, and the lane's power
pins are on M6. The top's own grid has M1 and M2 rails and M5 and M6 straps
at 5.4 um. M7 stubs of 0.6 um join both to the mesh above, every 6.25 um over
the top's cells and every 3.125 um over the lanes, which draw about four times
the top's current through them. An M8 and M9 mesh covers the die. It is laid
out from the middle of the channel crossing, so that the always-on rail
reaches the cells in both channels from above:

* M9 runs upright and M8 across. M8 has a power bundle every 25 um, half the
  bump pitch, with a ``VSS`` bundle halfway between, and each bundle is four
  straps of 2 um, the kit's widest on these layers, on a 3 um pitch. M9
  alternates power and ``VSS`` bundles every 16.7 um, a third of the bump
  pitch, so that bump columns one pitch apart fall on power and ``VSS`` in
  turn. Each net has an M9 bundle every 33.3 um, of five straps on the same
  pitch, which is about the metal of four straps every 25 um.
* The row channel is too low for a whole bundle and its ``VSS``. M8 carries
  two ``VDD`` straps in its middle and a 1 um ``VSS`` strap 4 um either side,
  since the stubs there are too short to meet a ``VSS`` bundle over the lanes.
* A power bundle is ``VDD_LANE`` where it crosses the lane array and ``VDD``
  elsewhere. The bundles in the channels are ``VDD``. Every other bundle that
  crosses a channel carries a short piece of ``VDD`` there instead of
  ``VDD_LANE`` (a feed to the cells in the channel), and the bundles between
  keep ``VDD_LANE`` in one piece over the four lanes.

The bumps form one array on the 50 um pitch, 64 sites on the die. Its columns
stand at the crossing and every 50 um from it, on power and ``VSS`` bundles
in turn, so that a power column runs along the column channel. Its rows stand
25 um north of the crossing and every 50 um from there, so that no bump lands
in the row channel. A bump feeds the rail of the bundle under it: the power
sites over the lanes feed ``VDD_LANE``, and those in the channel and the bands
feed ``VDD``. A bump is a 16-um pad fed on each strap of its bundle at its
middle and 4 um either side, and a site closer than half a pad to the die edge
is left out. The floorplan stage writes the feed points, and the layout stops
if they differ from the sign-off configuration's copy (64 bumps: 20 for
``VDD``, 12 for ``VDD_LANE`` and 32 for ``VSS``).

The requirement is a static drop within 3% of 0.7 V at 1.25 times the
workload's power. Static drop is linear in current, so the limit at the
workload's power is 3% / 1.25 = 2.4% (16.8 mV). The drops of the two levels
add, so the budget is split into 0.6% (4.2 mV) inside a lane, from its M6
pins, and 1.8% (12.6 mV) at the top, from the bumps to the lane pins and the
top's cells. Sign-off computes the drop at the workload's power, in which
dense rows move both ways with spill traffic and a toggling neighbor bus. The
SRAMs are taken at 5 mW for each 256x128 and 3 mW for each 256x64 and 64x256,
which is 23 mW in each lane and 9 mW at the top.

Power
-----

Sign-off computes the workload's power at TT on the final netlist of each
level, with its extracted parasitics and the activity of the ``workload``
testbench run between its power marks. A level's figure holds its cells, the
SRAMs' own Liberty power and the fixed SRAM figures of the requirements (5 mW
a 256x128, 3 mW a 256x64 or 64x256), and the top counts each lane at the
lane's own figure. Two figures are derived from it. The cells and SRAM models'
power is the figure less the 101 mW of fixed SRAM figures (23 mW in each lane
and 9 mW at the top). The standard cells alone are that less the SRAM models'
own Liberty power. Release 1.3's goal was the first, 10% below release 1.2's,
and release 1.4's is the second, 5% below release 1.3's 82.7 mW, so at most
78.5 mW, with the top's ``power_mw`` at most 202.7 mW. ``make power-breakdown``
breaks each level's figure down by class, unit and threshold voltage from
sign-off's own inputs, gives both derived figures, fails where its total is
more than 2% from sign-off's and checks the standard cells alone against the
goal.

In release 1.2 the SRAMs' Liberty power was the largest share after the fixed
figures at both levels, 15.0 mW of each lane's 26.7 mW and 8.9 mW of the
top's own 46.1 mW. The kit's SRAM views charge 1.345 pJ on every edge of the
clock pin whatever the chip enable holds, while the workload enables the value
banks in about a third of the cycles, the bitmap memory in 42%, each staging
buffer in a tenth and the tile table almost never. Release 1.3 therefore gates
each SRAM's clock with its chip enable (see Clocking and RTL freeze). The
gain rests on the kit's views, so it is an estimate: a compiled memory that
stops its own clock when its chip enable is low would save much less. The
standard cells themselves draw about what they drew in release 1.2.

=============================================  ===========  ===========  ===========  ===========
figure                                         release 1.2  release 1.3  release 1.4  release 1.5
=============================================  ===========  ===========  ===========  ===========
lane ``power_mw``                              49.68 mW     40.12 mW     40.12 mW     40.03 mW
lane SRAM Liberty power                        15.32 mW     5.76 mW      5.76 mW      5.76 mW
top's own cells and SRAM Liberty power         46.06 mW     37.38 mW     37.14 mW     35.57 mW
top ``power_mw``, four lanes included          253.78 mW    206.88 mW    206.62 mW    204.69 mW
cells and SRAM models' power (less 101 mW)     152.78 mW    105.88 mW    105.62 mW    103.69 mW
standard cells alone, four lanes included      83.98 mW     82.66 mW     82.40 mW     80.48 mW
=============================================  ===========  ===========  ===========  ===========

Release 1.2 figures are from record ``make_signoff_03``, release 1.3's from
``make_signoff_04``, release 1.4's from ``make_signoff_06`` and release 1.5's
from ``make_signoff_07``; the standard
cells alone are ``make power-breakdown``'s (record ``power_01`` for release
1.2). Release 1.4 took 8,627 hold cells out of the top and 304 out of each
lane, but they drew little, and the goal stays open (records ``power_04``
and ``make_signoff_06``). Release 1.5's shallower tree at the top took
0.43 mW off its buffers and 1.08 mW off the slew and capacitance fixes, and
the goal still stays open (record ``make_signoff_07``).

The next shares at the top are the registers' clock
pins, the clock tree and the buffers that repair adds on the long nets of the
neighbor bus and the read path. Nearly all of the buffers that repair adds
for slew and capacitance at the top sharpen the edges of nets into and over
the lanes against crosstalk. Leaving them out saved only 0.9 mW and cost 5 ps
of hold at FF in a trial (record ``power_03``), so they stay.

Clocking
--------

``clk`` enters at the middle of the west edge and drives one root buffer. The
top's tree drives the top's registers and the four lane clock gates, which
stand beside each lane's west clock pin. Each lane gate is fed by two buffers
of its own, one beside the tree buffer that it taps and one halfway to the
gate. The lane's own tree is about 260 ps deep at SS and the top's register
tree about 400 ps, so the register tree starts two buffers after the root
(``TOP_TREE_DELAY``). The tap is chosen once the tree is built. Each buffer on
the way from the root to the leaf nearest the gate that comes early enough is
tried in place on placement estimates, and the one that brings the lane's
registers nearest the mean arrival of the top's registers is kept. The lane's
registers are taken at ``LANE_CLOCK_INSERTION`` behind its pin, the routed
lane's mean register arrival at SS, 259.2 ps, times the late derate (272 ps). A lane that
no tap brings within ``LANE_CLOCK_TOLERANCE`` (30 ps) of the mean stops the
flow. A trial global route, on which release 1.4 chose the taps, read the tree
11% late and fed two lanes 60 ps late, and placement estimates came within 5%
(record ``clock_02``).

The tree builder balances every branch against the deepest one, so the depth
of the whole tree follows the branch below the worst clock gate. A gate whose
registers lie far apart is therefore copied before the tree is built. The
write distribution's lane registers feed all four lanes, so their gate is
copied once for each lane, and each copy clocks the 139 registers beside that
lane's write pins. Any gate whose registers span more than ``GATE_SPAN``
(100 um, half the perimeter of their box), the lane copies included, is cut in
two halves across the longer side of the box until each part fits. At 160 um
the lane copies' rows of 135 um took 140 ps below their gates, and every
branch was balanced against them (record ``clock_03``). A copy shares the
original's clock, enable and test enable, and is placed at the middle of its
own registers, where the legalizer then finds it a row. The builder places a
buffer at least every ``CLOCK_BUFFER_DISTANCE`` (150 um) and gives the upper
half of the tree's levels its non-default routing rule. Release 1.4 fed the
producer path's four gates from one leaf, but the lane registers' branch then
came 85 ps after the others and set the top's skew (design review CR-10), and
one leaf for the copies spread its gates over the north band, so every gate
now takes the leaf that the builder gives it.

Both trees and the lane clock gates are LVT, because a tree shrinks from SS to
FF by its share of cell delay: with an RVT lane tree (release 1.3, 0.55
against the top's 0.62) a lane balanced at SS launched its outputs 50 to 70 ps
early at FF, and the top spent 2,678 hold cells on them (record ``hold_01``).
The clock gates inside the top's tree are LVT ``ICGx2``. The lane keeps the
gates that synthesis maps (RVT ``ICGx1``): with LVT ``ICGx2`` its tree came
to 213 ps, but its leaf buffers then stood in the column beside the value
banks (x = 22.4 um), and the static IR drop there reached 0.67% of VDD and
0.72% of VSS, over the lane's 0.6% (record ``clock_02``).

Every SRAM's
clock passes a clock gate of its own in its wrapper, enabled by the memory's
chip enable, so the memory is clocked only in the cycles that read or write
it. The gate stands beside the memory's clock pin and drives it alone. The
gates leave the clock net while the tree is built, and each is then fed by a
strong buffer of its own from two levels above the nearest leaf of the
register tree. ``ring_clk`` enters on the east edge and has a small tree of its
own at the ring node.

Register groups are clock-gated, through ``asq_clock_gate`` in the RTL or by
synthesis, except two groups at the top. The consumer port's two entries
(the port register and the row behind it) and the three entries of the AXI
W data FIFO (``asq_top_fifo`` with ``GATED`` at 0) load through enables, and
the synthesis settings keep them from being gated again. Their load enables
follow ``cons_ready`` and ``axi_wready``, which arrive 420 ps and 500 ps into
the cycle (their port budgets), while a clock gate's clock pin sat about
350 ps ahead of the registers' mean clock arrival in the top's tree. A gate's
enable would be due before these inputs settle, and with gates the routed
top missed setup there by 44 to 56 ps. Release 1.5's tree brings the gates to
about 70 ps ahead of their registers, and these groups were not tried gated
again, since this release keeps the synthesis settings.

Hold is repaired three times at the top: after the tree on placement
estimates with a margin of 10 ps, on the global routes at the ends that miss,
and on the extracted routes with a margin of 12 ps, again only at the ends
that miss. Before that last repair, a hold cell of the earlier steps is taken
out where its paths keep 17 ps of hold at both corners without it. Each
corner's slack is judged against that corner's delay of the cell, and of two
hold cells on one path only one goes. The lane's hold is repaired twice, after
its tree and on its global routes, with a margin of 10 ps, and the second repair
also mends only the ends that miss, as the top's repairs do. The last repair
of the top aims at 30 ps of setup.
Sign-off counts the port budgets from the register nearest its mean clock
arrival, which its constraints pick when they are read. Release 1.4's last
layout step read them before the extracted parasitics and took a register
17 ps earlier at SS than sign-off's (record ``hold_03``), so the layout steps
now read the constraints again on their own parasitics. Timed on sign-off's
parasitics of release 1.5, the layout's reference came 2.2 ps after sign-off's
at SS and 1.4 ps at FF, and the flat timing's 2.7 and 0.4 ps (``make
clock-split``, record ``make_signoff_07``).

Lane port budgets
-----------------

Every lane port is registered on both sides, so a crossing is a top flop,
the wire across the channel and a flop in the lane, or the reverse with the
clamp in between. The budgets follow from the top floorplan, with cell delays
from the kit's slow-corner RVT Liberty at about 20 ps input slew and 3 to 6 fF
of load.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - part of the top's share
     - input (top to lane)
     - output (lane to top)
   * - top flop clock to output (``SDFHx1``, 97 to 118 ps)
     - 110 ps
     -
   * - wire across the channel with one buffer (``BUFx4``, 55 to 75 ps)
     - 130 ps
     - 150 ps
   * - clamp (``AND2x2``, 48 to 67 ps)
     -
     - 50 ps
   * - top register setup (``SDFHx1``, 24 to 36 ps)
     -
     - 40 ps
   * - clock skew between the top and the lane trees
     - 60 ps
     - 60 ps
   * - OCV on the top's share
     -
     - 50 ps
   * - budget of the 943 ps period
     - 300 ps
     - 350 ps

The output wire is longer than the input wire because the read rows of the
northern lanes reach their clamps in the south band over the southern lanes
on M7 (about 150 um, 20 to 70 ps). The lane keeps 643 ps for its input paths
and 593 ps for its output paths, far more than a flop beside its pin needs,
so the budgets hold at every corner.

Scan
----

Scan is full, with mux-D flops (``SDFH``), in 20 chains by level and clock
domain: four in each lane (16 in all), three on ``clk`` in the top and one on
``ring_clk``. Top ports ``scan_in[4i+3:4i]`` and ``scan_out[4i+3:4i]`` serve
the chains of lane i, and ``scan_in[19:16]`` and ``scan_out[19:16]`` the top's
own. Chains are stitched by location after a first global placement, and no
chain starts or ends on a synchronizer's first stage. Once the clock tree is
built, each chain keeps its registers and ports but is stitched again in a
snake over the centres of its registers' leaf clock nets, so that the
registers of one leaf follow each other and a shift path rarely crosses from
one branch of the tree to another. The lane has done so from its first
release. At the top it took the hold cells on shift paths from 5,750 in
release 1.3 to 136 in release 1.4 (records ``hold_01``, ``hold_02`` and
``make_signoff_06``). The first stages of
four synchronizers are scan flops inside chains 16, 17 and 19
(``u_lane_rst_sync.meta``, ``u_iso_sync.meta``,
``u_config_regs.u_req_sync.meta`` and ``u_ring_node.u_ack_sync.meta``). They
capture an asynchronous pin or a signal of the other clock, so a pattern
generator must take what they capture as unknown (the integration notes give
their positions). Clock gates are
``ICGx*`` cells, behind ``asq_clock_gate`` or added by synthesis, with their
test enable on ``scan_en``, and the reset synchronizers are bypassed by
``test_mode``. Shift runs at 10 ns on both clocks. The RTL ties ``scan_out``
to 0, and the flow connects the chains.

ECO provision
=============

Both levels carry spare cells for later metal-only changes. They are added by
their own step of the placement script (``flow/spares.tcl``), after global
placement and scan stitching, and every spare instance is named ``spare_*``
with its grid row and column (``spare_3_7_nand2x1_0``). A spare group holds
the cells below, all RVT.

=====================  =====  =============================================
cell                   count  use in a patch
=====================  =====  =============================================
``NAND2x1``            2      gating, an AND or OR with the inverters
``NOR2x1``             2      gating, an OR or AND with the inverters
``INVx1``              2      a polarity, the select of a multiplexer
``AOI22x1``            1      a two-term sum of products, inverted
``OAI22x1``            1      a two-term product of sums, inverted
``XOR2x1``             1      a comparison bit, a conditional inversion
``AO22x1``             1      a 2:1 multiplexer with one inverter
``BUFx2``              1      a repeater or a hold delay
``SDFHx1``             1      a register stage (scan flop, QN output)
``TIELOx1``            3      ties of the group's inputs
=====================  =====  =============================================

Every input of a group is tied low through one of its three tie cells, each
of which holds at most ten inputs, and every output is open. The gates and tie
cells are ``dont_touch``, so repair neither sizes nor removes them. The flop is
left free because the clock tree builder stops on a ``dont_touch`` register.
Its clock, data, scan input and scan enable are tied low, so it is on no
clock tree and no scan chain (the flow's chain stitching and chain checks skip
``spare_*`` flops, and the project's floorplan check fails a spare flop on a
chain). The timer lists its tied clock pin among the unclocked register pins,
and the sign-off command's constrained check passes with it at both levels.

Groups stand on a regular grid over the core, one to each square of the grid
pitch, at the standard-cell row point nearest the square's centre. A square
with no row in it gets no group, so at the top no group stands over a lane:
the top's groups lie in the bands and in the channels between the lanes. The
groups of the lane are on the lane's own supply, which is ``VDD_LANE`` at the
top, and the top's on ``VDD``. The outline is unchanged.

=======================================  ===============  ===============
figure (run ``make_signoff_04``)         lane             top
=======================================  ===============  ===============
grid pitch                               30 um            35 um
groups                                   22               101
spare cells                              330              1,515
placed cells without spares              22,746           76,175
spares as a share of the placed cells    1.45%            1.99%
farthest placed cell from a group        21.3 um          24.9 um
=======================================  ===============  ===============

The project's layout measurement (``make measure-lane``, ``make
measure-top``) counts the groups from the final layout and fails where a
placed cell stands farther from the nearest group centre than the grid pitch,
or where a spare cell stands inside a lane. The pictures below show the group
positions (red) over the routed levels, with the macro and lane outlines in
blue.

.. image:: images/asq_lane_spares.png
   :width: 240

.. image:: images/asq_top_spares.png
   :width: 360

A metal-only change
-------------------

A patch starts from the final layout of the release that it changes and
leaves the base layers as they are: every cell, spare and fill cell keeps its
master and place, and only wires and vias change, on the fewest routing layers
that serve. It takes the spare cells that it needs from the group nearest the
logic that it changes, disconnects their inputs from the tie nets and
connects them to the patch's nets, and disconnects the old logic's output from
the register that the patch feeds. Only the nets whose pins changed are routed
again, and every other net is held as it is. The patch has its own sign-off
configuration with the same limits and a ``[frozen]`` table whose start is
the base release's final DEF, and its synthesized netlist is the synthesis of
the changed RTL, so the equivalence checks prove the patched netlist against
the new function.

A patch can invert or gate a condition, add a term to an enable, change a
multiplexer select, fix a wrong constant (by moving a pin from a tie net to
another net), or add one register stage a group for a small number of bits.
A spare flop needs a clock: the patch connects its clock pin to the nearest
leaf net of the clock tree, which adds one load to that leaf, and its timing
must be signed off again. A patch cannot add an SRAM word or port, widen a
datapath by more than a few bits (a group holds one flop), add a scan chain
or put a spare flop on one (so a patched register is not scanned, which the
test patterns must allow for), or use a cell across the boundary of a lane.
A change of the lane is made once in the lane's layout and appears in all four
lane instances, and it can use only the lane's spares, which are on the
switched supply. A change of always-on logic uses the top's spares.

Release 1.2 was made this way. It changed the reset value of
``CONTROL.enable`` (see RTL freeze) on the top of release 1.1 by one spare
``AO22`` and four rerouted nets on M2 to M4, and its sign-off proved every
cell and every layer from V4 up unchanged. Its patch stage, the base RTL
that it reversed the patch to, and the checksums of the base layouts are
kept at its commit, from which release 1.2 still builds. Release 1.3 is a new
base-layer release and is built as a whole from ``rtl/``.

Throughput
==========

The rates and their conditions are given in the interface reference (section
Throughput). They follow from the design as below.

A lane's share of a row needs at most one value word in each direction, since
it has at most 16 nonzero bytes. The refill reads at most one bank per cycle,
and the packer writes up to two words to the other banks, so the packer makes
up a cycle that a refill read took from its oldest word. A lane with 16
nonzero bytes in every row packs exactly one word per row and has no slack,
so it depends on these two-word writes. A lane with 9 to 15 nonzero bytes ends
most tiles with a row that pushes a full and a partial word together, and the
third entry of the packer's buffer takes the partial word while the refill
holds the bank of the second. Rows with at least 32 zero bytes, wherever they
lie, therefore keep one row per cycle. The look-ahead depth of at least 7
covers the refill credit loop, and the receive buffers of 5 and 8 entries
cover the 5-cycle credit loops of the crossings.

Dense rows need a full value word per row each way in every lane, like a lane
with 16 nonzero bytes above. The promised rate of one row per two cycles
leaves margin for spills and fills, which take the banks last.

Tiles shorter than 4 rows are limited by the slot-table update of each tile,
by the head of the queue, which serves at most one request every two cycles,
and by the refill window's restart at each tile, so they run at one tile per
4 cycles.

A request for a resident tile reaches the consumer port within 16 cycles. The
steps below were seen in simulation of the order run, in the cycle given:

=========  ==========================================================
cycle      step
=========  ==========================================================
0          request transfer at the port
1          request register, and the slot table compared by index
2          head decision and serve
3          read command register of each lane
4          lane read command FIFO
5 to 7     bitmap entry read ahead of the value words
8          refill issue, cycle 0 of the 7-cycle budget
15         first row at ``cons_valid``
=========  ==========================================================

One cycle is left. A register added anywhere on this path, such as one behind
the read-row clamps, uses it up.

While tiles spill, every new tile needs a victim's spill, and a tile of R rows
whose lanes used W0 to W3 value words needs B = 2 max(Wi) + ceil(R/4) W beats
at up to one beat per cycle. The producer rate is then bound by R / B rows per
cycle. A dense 64-row tile needs 128 + 16 = 144 beats, so the bound is 0.44
rows per cycle, below the dense rate. A tile of 64 rows with 8 nonzero bytes
in every lane's share needs 64 + 16 = 80 beats, a bound of 0.8 rows per
cycle.

Verification plan
=================

The reference model in ``model/`` and the protocol models (see the
chapter Protocol models) come before the RTL. The self-checking top-level
testbench is written from the interface reference by an engineer other than
the RTL's author. It compares every consumer row and every spill region
against the reference model.

RTL freeze
----------

The RTL of both levels is frozen at commit ``feea78b``. Two changes of the
implementation review followed the first freeze at ``a8b2dcd``, and both
levels were synthesized, routed and signed off again from the new one. A
write of 0 to ``LOW_WATER`` is now held at 1 where the ring writes it (IR-1),
and the top's count of converted request entries is written as explicit
full and half adders, so that the equivalence check can match the netlist's
adder tree node by node (IR-5). A later change to ``rtl/`` needs a reason
from a sign-off report, a review finding or a failing test. Release 1.1
changes no RTL: its bench case of fills that start as a lane reset ends
(release review RR-3) passes on the frozen design, and the spare cells are
added by the layout.

Release 1.2 changes the RTL after the freeze for release review finding RR-5
alone. ``CONTROL.enable`` resets to 0 instead of 1, so that no tile is taken,
and none spilled, before software has placed the spill area (see Reset
structure). This is the only change to ``rtl/``, and the lane is unchanged.
It is made as a metal-only change of the top on the layout of release 1.1
(see ECO provision).

Release 1.3 changes the RTL for power alone, where the power breakdown of
release 1.2 named the SRAMs' clock pins and their enables as the cause (see
Power). Each SRAM wrapper (``asq_sram_256x128``, ``asq_sram_256x64`` and
``asq_sram_64x256``) gates its memory's clock with its own chip enable,
through ``asq_clock_gate`` with the test enable on ``scan_en``. No register,
pipeline stage, port or reset changes, and the function is release 1.2's.
The change was reviewed before the layout (design review, section Power
review).

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - content
   * - workload
     - Sustained sparse and dense traffic both ways at full offered rate. It
       measures ``bench_sparse_rows_per_cycle`` and
       ``bench_dense_rows_per_cycle``, and writes the activity for power from
       dense traffic both ways with spills and a toggling neighbor bus.
   * - resets
     - Each reset alone and together, at its minimum length, in mid-traffic,
       from scrambled inputs and in each cycle of a ring register access,
       with the rate checked after recovery. At ``LOW_WATER`` 16, with
       ``axi_awready`` held low, a lane reset follows ``axi_awvalid`` of a
       spill by 0 to 31 cycles, so that it meets bursts staged behind the
       held AW, and the tile gives exactly one error row. A core reset in
       mid-traffic and one at its minimum length with the inputs scrambled
       during the reset keep ``prod_ready`` and ``cons_req_ready`` low and
       issue no AW or AR, with a row and a request offered from the first
       cycle after the reset, until ``CONTROL.enable`` is written. The ports
       must open after the write's last byte is sampled and before it is
       answered, and the offered row and request are taken in that first
       cycle. A ``SPILL_BASE`` written between the reset and the enable
       places the first spill. A ring reset and a lane reset alone, each in
       mid-traffic, leave the enable at 1 and traffic flowing. A lane reset
       that acts 0 to 6 cycles before the last write response of a spill
       leaves ``LOST_TILES`` counting the tile exactly when its request is
       answered with an error row.
   * - lanes_off
     - The power-down and power-up sequences with bursts outstanding both
       ways and a slow AXI responder, and after a drain. Spilled tiles are
       served after power-up and lost tiles are answered with error rows,
       while the neighbor bus and the ring are checked throughout. It also
       starts fills as a lane reset ends, resets the lanes with a fill's read
       bursts outstanding and their data late, and checks the error rows of
       lost tiles while the lanes stay isolated.
   * - lanes_off, seed 3
     - The same run with another draw, in which a write response arrives in
       the cycle of the loss. It hung the ports until the count of
       responses outstanding at the loss left that response out.
   * - spill
     - More tiles than slots, consumed in write order. No requested tile may
       be spilled, and the W and R beat rates, the AXI-bound producer rate,
       every burst and every region image are checked. At ``LOW_WATER`` 16,
       twelve spilled tiles are requested while the producer writes tiles
       that each spill, and at most one spill may start between two fills,
       each fill within 400 cycles of the one before. With a fill ready
       behind a running spill and six slots free, 256 sparse rows may wait
       at most 8 cycles.
   * - short_tiles
     - Tiles of 1, 2, 3 and 4 rows at full offered rate, and a lost tile and
       a new one requested in each of the first 20 cycles after a lane reset.
       Tiles of 2 and 3 rows are read with ``cons_ready`` low and cut by a
       lane reset while their last or middle row waits behind the port
       register, and each gives one data row and one error row.
   * - bytes
     - Rows with 0x80 and 0xFF bytes, all-zero rows and dense rows, compared
       bit for bit, with offers withdrawn and changed before they are taken,
       tiles of 65 and 130 rows with no ``prod_last`` on row 64, and the same
       patterns through the system cache.
   * - axi_errors
     - SLVERR, DECERR, EXOKAY and nonzero IDs on spills and fills, and the
       ``AXI_ERRORS`` count.
   * - ring
     - Every register, forwarding of other nodes' packets and of responses
       with gaps, unknown addresses, counter clearing, ``CONTROL.enable`` and
       drain, ``LOW_WATER`` above 16 and the 40-cycle bound. In two cases a
       packet starts in the cycle after the last byte of a request, while
       that request is open. A write for this node is dropped and changes no
       register, another node's packet is forwarded except for the bytes
       that meet the response, and in both cases the open request is
       answered with its own address and value. A request whose first byte
       comes in the first cycle of a response is performed and answered. With
       ``test_mode`` high, ring resets straight from the pin with a packet
       on the first ``ring_clk`` edge after each release.
   * - iso_phase
     - ``lane_iso_en`` raised and lowered at each phase of a ``clk`` cycle
       within the sequences, short pulses of it alone, ``lane_rst_n``
       released while ``lane_iso_en`` is still high, and isolation while
       64-row tiles are read.
   * - half_zero
     - Rows with exactly 32 nonzero bytes laid out unevenly over the lanes
       (two lanes of 16 in each placement, 12, 12, 8 and 0, and others), at
       full offered rate both ways and measured as the interface reference
       measures throughput. The worst layout gives
       ``bench_half_zero_rows_per_cycle``, which must be 1 row per cycle.
   * - order
     - A request before the write, a rewrite before the read, requests served
       in order, the 14-request limit, the first-row latency of resident
       tiles, requests during the write and during a spill, two requests for
       one index, a second request for an index in each cycle from 0 to 23
       around the end of its first read, then a rewrite, with both tiles
       returned every time, a spill error and a fill error with held
       responses, and write responses in the cycle after the last beat. A
       second request for an index right behind the error row of its first
       tile (after an overflow, a loss while resident or in delivery, a spill
       error or a fill error), with the error row held 1 to 30 cycles, reads
       the tile written next with that index.

The testbench also relies on two properties of the AXI master and checks
them in every run. The W beats of a burst follow one another without a gap
once its AW is issued, because the whole burst is staged, and R is never held
back after an AR, because its staging space is reserved.

Protocol model counterexamples
------------------------------

Each counterexample of the protocol models (chapter Protocol models, section
Counterexamples, under the names given here) is a case for the testbench.
Each is a directed case in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - case
     - what it breaks
     - testbench
   * - CE-1, spill error
     - a write error ends the spill at once, and the index is rewritten while
       the old spill's second response is outstanding
     - order, spill error with a held response, then the rewrite and a
       second spill
   * - CE-2, fill error
     - a read error frees the slot while the fill still writes it
     - order, fill error with held beats while 16 one-row tiles are written
   * - CE-3, early response
     - the last write response arrives before the lanes' ``xfer_done``
     - order, write responses in the cycle after the last beat, with 20
       one-row and 20 four-row tiles and then a drain of 16 tiles
   * - CE-4, low-water mark 0
     - ``LOW_WATER`` 0 deadlocks
     - order, low-water mark of one: 16 one-row tiles at ``LOW_WATER`` 1 leave
       one free slot after exactly one spill, and a request for a tile written
       afterwards is answered. ``LOW_WATER`` 0 itself is forbidden, so only
       the recovery after writing 1 is checked.
   * - CE-5, deep queue
     - a queue deeper than the slots leaves no victim and no free slot
     - order, deep queue: a request for an unwritten tile and 13 requests for
       resident tiles, with 14 queued and 2 free slots in ``STATUS``
   * - CE-P1, victim register
     - the victim register against a request accepted in between
     - order, victim register: at ``LOW_WATER`` 16 a request follows the row
       by 0 to 32 cycles. The ports cannot show on which side of the request
       the spill began, so the rule itself rests on the model.
   * - CE-P2, lookup in flight
     - a lookup in flight when the lane reset rises
     - resets, lookup in flight: a tile and its request in one cycle, with a
       lane reset from 4 cycles before to 20 cycles after the request
   * - CE-P3, buffered write
     - a completion write buffered behind the loss mark
     - resets, buffered write: a lane reset 0 to 16 cycles after a one-row
       tile's row, then the request and a rewrite
   * - CE-P4, read at reset
     - a read started as the lane reset rises
     - resets, read at reset: an 8-row resident tile with a lane reset 0 to
       14 cycles after its request

Mutants and coverage
--------------------

The sign-off command's mutant and coverage checks are part of the landing
checks, and a surviving mutant or an uncovered item is answered with a better
test where one can reach it. The coverage check of release 1.6's sign-off
(record ``make_signoff_08``) gives these figures.

=====  ========================  ======================
level  lines                     branches
=====  ========================  ======================
top    99.9% (1,614 of 1,616)    99.9% (731 of 732)
lane   100% (373 of 373)         100% (150 of 150)
=====  ========================  ======================

Two lines and one branch of the top stay uncovered, the saturation of the
``LOST_TILES`` counter, which needs 65,536 lost tiles, more than any run of the testbench
can lose in its time.

At the top the testbench catches 28 of the 30 mutants drawn over all modules
and 15 of the 20 drawn in control logic, and in the lane 27 of 30 and 19 of
20 (release 1.5: 16 of 20 at the top). Release 1.1 caught 17 of the top's 20: the fill scan's mutant below was
caught then only by a coincidence of timing in the axi_errors run, which the
opening of the queue over the ring at the start of each run of release 1.2
moved by about 300 cycles. With the RTL of release 1.3 the mutant checks give the same scores and the same survivors,
and no drawn mutant falls on the SRAMs' clock gates. A gate whose enable is held at 1 changes no function,
only the power, so such a mutant would survive any testbench. The survivors below are known weaknesses of the testbench. Two of them
are caught by the lane pin check (see Own scripts), which reads the lane
instances' pins that the sign-off's testbench may not read. It was run by
hand on a copy of the RTL with each of the two changes made in the source,
and failed on both.

.. list-table::
   :header-rows: 1
   :widths: 10 36 54

   * - level
     - survivor
     - why no testbench run catches it
   * - top
     - lane 3 ``xfer_done`` with the constant of its reset inverted
     - The false report during the lane reset cannot reach a port, because
       the top takes ``xfer_done`` only from a live lane. The lane pin check
       fails on it.
   * - top
     - lane 1 clock-gate enable with ``lane_rst_sync`` inverted
     - Lane 1 is then clocked while isolated and in reset and stopped while
       isolated alone. Its outputs are clamped in both cases, so no port
       shows it. The lane pin check fails on it.
   * - top
     - two tile-table lookup aborts stuck at 1
     - An abort restarts a lookup and costs cycles only when another tile
       completes or is freed during the lookup. Then something else is in
       flight, and the interface reference bounds the first row exactly only
       with nothing else in flight.
   * - top
     - ``u_tile_manager.u_queue.scan_at_head`` stuck at 0
     - The fill scan's pointer then stays on an entry that was served while
       the scan still stood on it, so the next fill never starts and the
       queue hangs. It needs an error row to be given for a tile whose spill
       failed while the scan reads that request's table entry and still sees
       the tile as spilled with responses in flight. Three directed cases
       (a held spill error with a fill queued behind it, a long tile
       requested 0 to 15 cycles into its spill, and the same with table
       traffic from tile writes) reached the situation but never that
       ordering, so none was added, and the mutant stays a known miss.
   * - top
     - lane 0 bank 0's write enable stuck at 1 through the packer's second
       word
     - Every access of bank 0 then also writes. A read returns the old word,
       and each value word is read once after it is written, by the refill
       or by a spill, so the stray word lands on a word that is never read
       again, as for the bitmap SRAM below.
   * - top
     - lane 0 ``bitmap_granted`` stuck at 1
     - The lane's write tracker then counts a bitmap write as done while it
       still waits for its bank, so ``wr_done`` comes up to 3 cycles early.
       A read of that tile starts only after the report has passed the
       lane's output register, the top's register behind the clamp, the
       tile manager and the read command registers of the top and the lane,
       so the write has landed before any read reaches the bitmap SRAM.
   * - lane
     - the reset of ``rd_row_last`` left out
     - In reset ``send`` is 0, so the other branch loads 0 as well.
   * - lane
     - the clock of one command FIFO entry inverted
     - The entry then loads half a cycle later. It is read a cycle after it
       is written at the earliest, so a simulation without delays shows no
       difference, and sign-off timing covers the real clock.
   * - lane
     - the bitmap SRAM's write enable stuck at 1
     - Every access then also writes. A read returns the old word, and each
       bitmap entry is read once, for the consumer or for a spill, before
       the tile's next write, so the stray word is never read.
   * - lane
     - the second word's grant taken also when the oldest word wants the same
       bank
     - The second word is then counted as written while the bank writes the
       oldest, and is lost. The two oldest words share a bank only across a
       tile boundary, when a lane's last word of one tile stands in bank 0 and
       a refill read held it back for a cycle as the next tile's first word
       arrived. No run of the lane's testbench reached that order, nor the
       ``half_zero`` run when it was tried there, so the mutant stays a known
       miss.

Own scripts
-----------

These scripts cover what the sign-off command leaves out, on the final
netlists and layouts of both levels.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - script
     - check
   * - scan shift, ``scripts/scan_shift.py``
     - Traces every chain of the final netlist from its ``scan_in``, the top
       with the lane netlists, and compares each length with the flow's chain
       report, chains 0 to 15 with the lane's own report. It fails a chain
       that runs through more than one block or mixes clocks, a scan flop on
       no chain and a clock gate whose test enable does not come from
       ``scan_en``. A walking one, alternating bits and a scrambled run are
       then shifted through every chain at 10 ns and compared at its
       ``scan_out``.
   * - four-state reset simulation, ``scripts/reset_sim.py``
     - Starts the final netlist with every flop unknown and every input but
       the clocks and resets at 0. The top runs two phases, first power-on
       with ``rst_n`` low for 16 ``clk`` and ``ring_rst_n`` for 8 ``ring_clk``
       cycles and ``lane_rst_n`` released, then ``lane_rst_n`` alone for 16
       cycles. For 64 cycles after each, no output and no valid or ready flop
       of either level may be unknown (a data output only while its valid is
       1, ``scan_out`` not checked). The lane holds ``rst`` for 16 cycles.
   * - lanes-off simulation, ``scripts/lanes_off_sim.py``
     - Checks structurally that every lane output bit ends, through buffers,
       at an AND2 whose other input traces to ``lane_iso_en``. The simulation
       makes each lane's output flops and SRAM words unknown at power-off,
       follows the power-down and power-up sequences at the minimum lengths
       of the interface reference, and fails if any always-on signal goes
       unknown with the lanes off or is still unknown after the lane reset
       (the paths from the lanes' last scan flops to ``scan_out`` aside).
       Traffic, the lost tile's error row, the ring and the neighbor bus are
       checked around it. It also runs on the RTL.
   * - lane pin check, ``scripts/lane_pins.py``
     - Runs every testbench run again, built in two states as the sign-off
       builds it, with a monitor on the pins of the four lane instances,
       which the sign-off's testbench may not read
       (``tests/harness/lane_pin_monitor.sv``). It fails a lane clock edge
       after ``lane_iso_en`` has been high and ``lane_rst_n`` low at three
       ``clk`` edges in a row, a missing lane clock edge once the two have
       not been asserted together at three edges in a row or while
       ``scan_en`` is 1, and an
       ``xfer_done`` with no transfer command outstanding in that lane since
       its last reset. It runs on the RTL with plain models of the kit cells
       and lane SRAMs that the RTL instantiates.
   * - flat timing, ``scripts/flat_timing.tcl`` and
       ``scripts/flat_summary.py``
     - Times the top's final netlist and parasitics with every lane's final
       netlist and parasitics, in every mode at SS and FF, one corner per
       session, and judges setup and hold of every path, ports included, at
       both corners. The port budgets count from the register that a session
       of the top alone, with the lanes as blocks as in the top's sign-off,
       chooses as the constraints' reference, because a mean over the flat
       design would also take in the lanes' registers. A driver with loads
       and no parasitics fails the run.
   * - layout figures, ``scripts/measure_layout.py``
     - Starting utilization from the synthesized netlist over the floorplan's
       core, final utilization without fill and decap, the spare groups and
       cells (see ECO provision), and at the top the channels between the
       lanes, which fail above 12 um. It fails where a placed cell stands
       farther from the nearest spare group than the grid pitch, or a spare
       cell inside a macro or lane.
   * - clock figures, ``scripts/measure_clock.tcl``
     - Skew and insertion delay of each clock's whole tree and of its port
       registers, on the routed level with its parasitics at SS and FF.
   * - floorplan check, ``scripts/check_floorplan.py``
     - The placed lane's starting utilization, SRAM orientations, bank
       channels and keep-outs, pin sides and layers, scan chains and the
       flow's routing layers against this document, in CI. Every scan flop
       but the spare flops must be on a chain, and no spare flop on one.
   * - SLVT share, ``scripts/vt_share.py``
     - SLVT cells at most 28% of the standard cells, after synthesis and
       placement of each level and in CI.
   * - view check, ``scripts/check_views.py``
     - The hand-off views against the final layouts: the resolved SDC, the
       pins of the LEF and Liberty views, the port slacks of the Liberty
       views against the netlist, and the supplies of the netlists with
       supply pins against the UPF (see the integration notes, section
       Check of the views).
   * - figures, ``scripts/record_figures.py``
     - Writes the layout and clock figures and the flat timing results, with
       the commit, to ``runs/measured.csv``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - make target
     - runs
   * - ``checks-lane``
     - the lane's scan shift and reset simulation on its final netlist
   * - ``checks-top``
     - the top's scan shift, reset and lanes-off simulations on the final
       top netlist with the lane netlists
   * - ``checks-bad-inputs``
     - each of these simulations on a damaged copy of its input (a cut chain,
       an output or valid flop without its reset, a clamp replaced by a
       buffer, a clamp removed from the RTL), failing unless each check fails
       with its own verdict
   * - ``lane-pins``, ``lane-pins-bad``
     - the lane pin check on the RTL, and the same on a lane clock that runs
       through isolation, a lane clock that never runs and a false
       ``xfer_done``, failing unless the check fails on each; both are part
       of the landing checks
   * - ``flat-timing``
     - flat timing in func, lanes_off and shift at SS and FF, with its summary
   * - ``measure-lane``, ``measure-top``
     - the layout and clock figures of one level
   * - ``signoff``
     - both levels built to GDS, the sign-off command on each level, then
       the own checks, flat timing and the figures into ``runs/measured.csv``,
       every part run even when one fails. With ``RECORD=--record`` the
       sign-off command also renews its own figures in ``runs/signoff.csv``.
   * - ``views``
     - the hand-off views of both levels from the layouts and sign-off of
       ``make signoff``: GDS, netlists with and without supply pins, the
       sign-off's SPEF, SDC of every mode and corner resolved on the final
       layout, LEF and Liberty views at three corners, the UPF, the view
       check and a manifest (see the integration notes)
   * - ``views-check-bad``
     - the view check on copies of the views with one damaged file each (a
       LEF pin moved or on another layer, a Liberty pin turned or left out,
       a Liberty arc 500 ps late, a cell on the wrong rail, an SDC that
       sources a file), failing unless the part concerned fails on each; run
       by hand
   * - ``spare-checks-bad``
     - the floorplan check on a placed lane netlist with a spare flop at the
       head of a chain, and the layout measurement on a placed lane with a
       spare group moved onto a bank and with one group left, failing unless
       each fails; part of the landing checks
   * - ``lane-spares-picture``, ``top-spares-picture``
     - the pictures of the spare groups in ECO provision

Each own check is seen to fail on a damaged input. Besides the simulations
of ``checks-bad-inputs``, flat timing fails on a tighter clock, a damaged
constraint and a stale lane extraction, the floorplan check on a lane DEF
with a turned bank (``tests/cases``), the channel measurement on a lower
limit and the SLVT share on a netlist over its limit.

Known limitations
-----------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - case
     - consequence
   * - every spill in flight is lost at a lane reset
     - A spill whose beats were all staged is lost too, so its tile gets an
       error row where it could have been filled after the lanes return. The
       message model passes with this reading (decision 5), but the pipeline
       model marks only the slots and so checks the other one.
   * - the tile manager is not organized as the pipeline model
     - The RTL has no completion writes, no table write buffer and no class
       per request, so it meets P2 and P3 by construction (see Pipeline
       hazards) rather than by the mechanism that the model checked. The
       testbench cases of Protocol model counterexamples exercise them at
       the ports only.
   * - read rows are not registered behind the clamps
     - The top's share of these paths holds the clamp, the read FIFO's
       pass-through, the join of the four lanes and the load of the consumer
       port register, more than the wire, clamp and setup that the 350 ps
       output budget was set for. They meet setup in the flow's timing of the
       routed top's extracted routes.
