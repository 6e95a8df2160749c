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
   :widths: 10 12 16 14 48

   * - level
     - module
     - instances
     - cell estimate
     - macros
   * - top
     - ``asq_top``
     - 1
     - 16,000
     - tile table ``fakeram_256x64``, staging buffers ``fakeram7_64x256`` (2)
   * - lane
     - ``asq_lane``
     - ``u_lane0`` to ``u_lane3``
     - 26,000 each
     - value banks ``fakeram_256x128`` (4), bitmap ``fakeram_256x64`` (1)

The estimate is 120,000 cells and 23 macros in all. Lane i owns bytes 16i to
16i+15 of every row. SRAMs, clock gates, synchronizers and clamps are
instantiated only through the wrapper modules ``asq_sram_256x128``,
``asq_sram_256x64``, ``asq_sram_64x256``, ``asq_clock_gate``, ``asq_sync``,
``asq_reset_sync`` and ``asq_clamp``, which both levels share. An SRAM gives
its read data after the clock edge that samples a read, and its read data
register holds until the next read.

The cells may use RVT and LVT freely. SLVT cells are at most 28% of the cells
of each level.

Look-ahead depth
----------------

The sizing parameter is ``LOOKAHEAD_DEPTH``, the number of entries of each
lane's look-ahead buffer (default 8). A refill credit is taken when the bank
read is issued and comes back, through a registered return, about 7 cycles
later (see the lane pipeline), so full rate needs at least 7 entries. The
requirements allow 4 to 12, so the parameter moves within 7 to 12. It is set
after the first synthesis to bring the total nearest 120,000 cells.

Measured figures
----------------

The figures below are filled in from the first synthesis and the first
floorplan. They are recorded in the run record of that run, and this table
is updated from it.

=====================================  ======================  ======================
figure                                 lane                    top
=====================================  ======================  ======================
cells after synthesis                  see the run record      see the run record
standard-cell area (um2)               see the run record      see the run record
chosen ``LOOKAHEAD_DEPTH``             see the run record
core outline (um)                      see the run record      see the run record
starting utilization                   see the run record      see the run record
scan chain lengths                     see the run record      see the run record
=====================================  ======================  ======================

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
and ``iso_sync``). Only the clamps see the raw ``lane_iso_en``.

Every lane's ``rst`` pin is driven from one flop in the top,
``lane_reset_q <= rst | lane_rst_sync | iso_sync``. The same flop output
clears the top's lane-facing state: write credit counters, lane read-row
FIFOs, read assembly in progress, the lane side of the transfer sequencer and
the read command credit counters. Both ends of every lane crossing are
therefore cleared on the same edge, and no credit is lost or counted twice.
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
     - ``scan_en`` 1, ``test_mode`` 1
     - scan shift at 10 ns on both clock ports

The lane level has the modes func and shift.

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

Tile table and slot table
-------------------------

The tile table SRAM holds one 64-bit entry per index: state, slot, row count
(1 to 64) and the value word count of each lane (0 to 64). A 256-bit valid
vector in flops, cleared by ``rst``, qualifies every entry, so no clearing
walk follows a reset. The state of the 16 slots (index, state, row count,
word counts and a completion sequence number) is also held in flops and
searched by index. A request for a resident tile therefore needs no SRAM
read, and the SRAM is written once when a tile completes and once when it is
freed. This leaves two tile-table accesses for each tile, which gives the
rate of one tile per 4 cycles for short tiles.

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

Rows arrive in the lane's 4-row write input FIFO and pass the packer stages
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
writes second and spill or fill transfers last, and the packer and transfer
sides each have a two-word buffer.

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
       empty, and the consumer port register, visible at the port after the
       seventh edge

The bitmap entry of a row must be read ahead of its value words, so that the
prefix sums are ready at cycle 3.

Credit loops
------------

Every signal that crosses the lane boundary starts and ends at a flop, and
rows, commands and chunks cross with credits. A credit loop takes 3 cycles
(the sender's flop, the receiver's FIFO and the registered credit), so each
receiver has a FIFO of 4 entries: the lane's write input FIFO and fill FIFO,
and the top's read-row FIFO and spill FIFO of each lane. Every sender starts
with 4 credits after reset.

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
     - tile table, slot table, slot allocator, victim choice, spill and fill
       sequencing, the request queue of 14 entries, and lost marking
   * - transfer unit and AXI master
     - the two staging SRAMs as a ping-pong pair, the lane spill and fill
       FIFOs, AW, W, B, AR and R handling with up to four writes and four
       reads outstanding
   * - read assembly and consumer port
     - the four lanes' read-row FIFOs, the row assembly, the error row, and
       the consumer port register with ``cons_ready`` loading only local
       flops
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
and is not being read, with the latest completion sequence number. A tile
that is requested or in the read-ahead is never a victim, so a filled tile
is not spilled again before it is read, and the victim is the tile that is
needed last when tiles are consumed in write order. With the request queue
limited to 14, at most 14 slots hold tiles that cannot be spilled (13
requested tiles and the one being written), so a victim always exists while
the producer waits for a slot.

Fills for queued requests start as soon as a slot is free, in queue order.
Spill and fill take turns a tile at a time when both wait, and a fill never
starts before every write response of that tile's spill has returned.

Staging
-------

The two staging SRAMs of 64 entries of 256 bits are single-port, so they
work as a ping-pong pair: the lanes fill one while the other is read to W,
and the fill direction works the same way from R. One beat per cycle moves in
each direction of a transfer. An AW is issued only when every beat of its
burst is staged, so W never waits on a lane, and an AR only when staging
space for its beats is reserved.

Lost marking
------------

On a rising edge of ``lane_reset_q``, the tile manager walks the 16 slots,
one a cycle, and marks every tile that holds one lost in the tile table. The
ports stay closed during the walk, and until every AXI response outstanding
at the loss has returned, so that no response from before the loss is taken
for a new tile with the same index. Issued write bursts complete from the
staging buffer, which the lane reset does not clear.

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
dont_touch and recorded in the UPF as existing isolation logic. Each lane has
215 outputs (the four scan outputs included), so the top holds 860 clamps.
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
pins are on M6. The top adds M7 stubs and an M8 and M9 mesh over the whole
die. Over the lanes the mesh carries ``VDD_LANE`` and ``VSS``, and elsewhere
``VDD`` and ``VSS``. Bumps on a 50 um pitch feed each rail where it lies,
alternating between the rail and ``VSS``, and they are the top's power
sources in sign-off. On a 404-um die that is a grid of 8 by 8 sites, of which
the sites over the 2x2 lane array feed ``VDD_LANE``.

The requirement is a static drop within 3% of 0.7 V at 1.25 times the
workload's power. Static drop is linear in current, so the limit at the
workload's power is 3% / 1.25 = 2.4% (16.8 mV). The drops of the two levels
add, so the budget is split into 0.6% (4.2 mV) inside a lane, from its M6
pins, and 1.8% (12.6 mV) at the top, from the bumps to the lane pins and the
top's cells. Sign-off computes the drop at the workload's power, in which
dense rows move both ways with spill traffic and a toggling neighbor bus. The
SRAMs are taken at 5 mW for each 256x128 and 3 mW for each 256x64 and 64x256,
which is 23 mW in each lane and 9 mW at the top.

Clocking
--------

``clk`` enters on the west edge. The top's tree drives the top's registers
and the four lane clock gates, which stand beside each lane's west clock pin.
Each lane builds its own tree, and its timing views carry its insertion
delay, which the top's tree balances against the top's registers at the lane
crossings. ``ring_clk`` enters on the east edge and has a small tree of its
own at the ring node.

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
chain starts or ends on a synchronizer's first stage. Clock gates are
``ICGx*`` cells behind ``asq_clock_gate``, with their test enable on
``scan_en``, and the reset synchronizers are bypassed by ``test_mode``. Shift
runs at 10 ns on both clocks. The RTL ties ``scan_out`` to 0, and the flow
connects the chains.

Throughput
==========

The rates and their conditions are given in the interface reference (section
Throughput). They follow from the design as below.

Sparse rows, with at most 8 nonzero bytes in each lane's share of a row, need
at most half a value word per row in each direction, so the banks and the
32-byte windows keep one row per cycle. The look-ahead depth of at least 7
covers the refill credit loop, and the 4-entry FIFOs cover the 3-cycle credit
loops of the crossings. Dense rows need a full value word per row each way,
two accesses per row on four single-port banks. The promised rate of one row
per two cycles leaves margin for bank collisions and the refill's priority.

Tiles shorter than 4 rows are limited by the two tile-table accesses and the
slot-table update of each tile, and by the refill window's restart at each
tile, so they run at one tile per 4 cycles.

A request for a resident tile reaches the consumer port within 16 cycles:

=========  ==========================================================
cycle      step
=========  ==========================================================
0          request transfer at the port
1          request register
2          slot table search by index
3          read command register in the top
4          lane read command FIFO
5          refill issue, cycle 0 of the 7-cycle budget
12         first row at ``cons_valid``
=========  ==========================================================

The 4 remaining cycles are margin for the bitmap read ahead of the first
value word.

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
       ``bench_dense_rows_per_cycle``, asserts the 7-cycle refill latency, and
       writes the activity for power from dense traffic both ways with spills
       and a toggling neighbor bus.
   * - resets
     - Each reset alone and together, at its minimum length, in mid-traffic,
       from a random start state and in each cycle of a ring handshake, with
       an access in the first cycle after each ends. Credit counts are
       checked after recovery. A request for a lane-held tile is made in each
       of the first 20 cycles after a lane reset, and a lane reset falls in
       mid-tile at both ports.
   * - lanes_off
     - The power-down and power-up sequences with bursts outstanding both
       ways and a slow AXI responder. Spilled tiles are served after
       power-up and lost tiles are answered with error rows, while the
       neighbor bus and the ring are checked throughout.
   * - spill
     - More tiles than slots, consumed in write order. No requested tile may
       be spilled, and the W and R beat rates, the AXI-bound producer rate,
       every burst and every region image are checked.
   * - short_tiles
     - Tiles of 1, 2, 3 and 4 rows at full offered rate, and requests for
       tiles that are still being written.
   * - bytes
     - Rows with 0x80 and 0xFF bytes, all-zero rows and dense rows, compared
       bit for bit.
   * - axi_errors
     - SLVERR, DECERR and nonzero IDs on spills and fills, the
       ``AXI_ERRORS`` count, and responses outstanding across a lane reset.
   * - ring
     - Every register, forwarding of other nodes' packets and of responses
       with gaps, unknown addresses, counter clearing and the 40-cycle bound.
   * - iso_phase
     - ``lane_iso_en`` raised and lowered at each phase of a ``clk`` cycle
       within the sequences.
   * - order
     - A request before the write, a rewrite before the read, two requests
       for one index, the 14-request limit, the order of error rows, and
       tiles of 65 and 130 rows with no ``prod_last`` on row 64.

Mutants and coverage
--------------------

The sign-off command's mutant check runs from the first landing whose
testbench passes, and a surviving mutant is answered with a better test.
Coverage is collected from RTL freeze on.

Own scripts
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - script
     - check
   * - scan shift simulation
     - a pattern shifted through each of the 20 chains of the final netlist
       arrives intact at its ``scan_out``
   * - four-state reset simulation
     - after each reset no control output and no valid or ready flop is
       unknown, in a short four-state simulation
   * - lanes-off simulation
     - on the final netlist, lane outputs go unknown behind the clamps while
       no top output and no always-on flop does, and after power-up and a
       lane reset the queue passes traffic again
   * - flat timing
     - setup and hold across the hierarchy with the lanes' parasitics read
       into the top, in every mode and corner
   * - floorplan check
     - starting utilization, keep-outs, pin sides, macro orientation, scan
       chains and routing layers of the placed design against this document,
       in CI
   * - SLVT share
     - SLVT cells at most 28% of the cells of each level
