=================
Integration Notes
=================

Chizhou-ASQ (``asq_top``) is the activation spill queue of one compute
cluster, and the chip places sixteen copies of it, one in each cluster. It is
handed over as a hard block in ASAP7 for a 0.943 ns ``clk`` (1.06 GHz). The
block holds four hardened lane partitions (``u_lane0`` to ``u_lane3``) on a
switchable rail, ``VDD_LANE``, and the always-on rest of the queue on
``VDD``. Both levels are checked by the sign-off command, and in release 1.4
the lane is signed off and the top passes every check but its power goal.
What the queue does at its ports and registers is given in the interface
reference, and this document covers only what the chip needs to place,
power, clock, reset and test the block.

Outline
=======

The figures below are read from the final DEF of each level in the run of
record ``make_signoff_06``; releases 1.5 and 1.6 (records ``make_signoff_07``
and ``make_signoff_08``) keep them, and the lane's LEF of release 1.6 is
release 1.5's byte for byte. Release 1.4 keeps the outline, the rows, the
macro positions and every signal pin of release 1.3 at both levels (the pin
sections of both final DEFs are release 1.3's line for line), and the lane's
LEF is release 1.3's byte for byte, which was release 1.2's, so the block
drops into a floorplan made for release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - value
   * - die of ``asq_top``
     - 411.804 x 412.020 um (169,671 um2), origin at its lower left corner
   * - core
     - 407.484 x 407.700 um, 2.16 um inside the die on every side
       (1,510 rows of 0.270 um, 7,546 sites of 0.054 um)
   * - lane partition ``asq_lane``
     - 137.754 x 137.970 um, four placed R0
   * - ``u_lane0`` and ``u_lane2``
     - lower left corners at (72.384, 209.520) and (220.992, 209.520) um
   * - ``u_lane1`` and ``u_lane3``
     - lower left corners at (72.384, 60.480) and (220.992, 60.480) um
   * - channels between the lanes
     - 10.854 um between the columns and 11.070 um between the rows, crossing
       at (215.565, 203.985) um
   * - SRAMs of the top
     - tile table and two staging buffers in the west band, flush with the
       core's west edge

Pins
====

Every signal pin lies on the die edge. Pins on the west and east edges are on
M4 and M6, and pins on the north and south edges on M5 and M7. The order of
the bits along an edge is the pin placer's and not the bit index, so the
chip takes each pin from the LEF abstract. The table below is printed by
``scripts/integration_tables.py`` from the final DEF of the top in
``make_signoff_06``. A position is the pin's y coordinate on the west and
east edges and its x coordinate on the north and south edges.

=============================================================  =====  ======  ===============================  =====
pins                                                           edge   layers  pin centres along the edge (um)  count
=============================================================  =====  ======  ===============================  =====
producer, bytes 0 to 31, valid, ready, tile, last              north  M5, M7  72.396 to 210.060                267
producer, bytes 32 to 63                                       north  M5, M7  221.004 to 356.940               256
consumer, bytes 0 to 31, requests, handshake, tile, last, err  south  M5, M7  72.396 to 210.064                278
consumer, bytes 32 to 63                                       south  M5, M7  221.004 to 358.672               256
AXI4 master                                                    west   M4, M6  153.420 to 301.200               682
neighbor bus in                                                west   M4, M6  379.788 to 407.824               513
resets, isolation, test mode, scan                             west   M4, M6  7.184 to 148.332                 45
``clk``                                                        west   M4      202.476                          1
neighbor bus out                                               east   M4, M6  377.388 to 407.824               513
configuration ring                                             east   M4, M6  153.360 to 301.164               23
``ring_clk``                                                   east   M6      206.480                          1
=============================================================  =====  ======  ===============================  =====

The producer and consumer bytes of each lane column lie above and below that
column. The neighbor bus enters and leaves within 35 um of the north-west and
north-east corners, at nearly the same height on both edges, so the buses of two
blocks placed side by side line up.

Every input was timed as driven by a ``BUFx2_ASAP7_75t_R`` and every output
into 5 fF. A stronger driver or a lighter load keeps the block's timing, and
anything else must be timed with the Liberty view.

Power
=====

Supplies and bumps
------------------

The block has three supply pins, ``VDD`` (always on), ``VDD_LANE`` (the
lanes) and ``VSS`` (common to both, joined in metal). Each pin is the set of
the rail's straps on M9. The M8 and M9 mesh covers the whole die and is laid
out from the crossing of the lane channels. M9 alternates power and ``VSS``
bundles of five 2 um straps at 3 um pitch every 16.67 um, so each net has an
M9 bundle every 33.33 um.

The bumps form one array on a 50 um pitch, shared by the three rails. With
the crossing at (215.565, 203.985) um as origin, a site stands at (50 i,
25 + 50 j) um for whole numbers i and j, and a site whose 16 um pad would
reach past the die is left out, which leaves 8 columns and 8 rows. A site in
an even column (i even) is a power bump and one in an odd column a ``VSS``
bump. A power bump is ``VDD_LANE`` where it lands over a lane and ``VDD`` in
the bands and the column channel. Each bump feeds the five straps under it at
its middle and 4 um to either side, so every bump has 15 feed points.

===============  =======  ===========  ===================================================
rail             bumps    feed points  bump positions (um)
===============  =======  ===========  ===================================================
``VDD``          20       300          x 15.565 and 215.565 at y 28.985 to 378.985, and
                                       x 115.565 and 315.565 at y 28.985 and 378.985
``VDD_LANE``     12       180          x 115.565 and 315.565 at y 78.985 to 328.985
``VSS``          32       480          x 65.565, 165.565, 265.565 and 365.565 at y 28.985
                                       to 378.985
===============  =======  ===========  ===================================================

The feed points of every bump are listed in ``signoff/asq_top_bumps.toml``,
which the top's floorplan stage writes and the layout checks against its own
copy.

The top routes its signals on M2 to M7, and M8 and M9 carry its grid, so the
chip routes nothing of its own over the block on M1 to M9. It reaches the
three rails only through bumps on the M9 straps at the positions above.

Sign-off computes static IR drop from ideal supplies at these feed points,
and inside a lane from the lane's M6 supply pins. The drops below are given
in percent of 0.7 V, at the workload's power of 206.8 mW with the lanes
(40.3 mW in each lane), in the run of record ``make_signoff_08``. The
positions in the lane's rows are in the lane's own coordinates.

============  =====  =====  =================================================  =====
net           drop   mV     worst point (um)                                   limit
============  =====  =====  =================================================  =====
``VDD``       1.25%  8.76   ``u_lane3_clock_near10811`` at (113.562, 204.930)  1.8%
``VDD_LANE``  1.61%  11.27  ``u_lane3`` at (289.869, 127.257)                  1.8%
``VSS``       1.68%  11.73  ``clkbuf_leaf_128_clk`` at (5.346, 405.000)        1.8%
lane ``VDD``  0.28%  1.94   ``clkbuf_1_0__f_clk`` at (65.178, 67.770)          0.6%
lane ``VSS``  0.37%  2.58   ``clkbuf_0__08061_`` at (65.178, 68.040)           0.6%
============  =====  =====  =================================================  =====

The requirement of 3% at 1.25 times that power leaves 2.4% at the workload's
power, and the two levels take all of it. The worst drops of the two levels
add up to 2.05% on ``VSS``. Any drop in the package and the bumps comes on
top of the block's share.

Power domains
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - domain
     - supply
     - contents
   * - ``PD_TOP``
     - ``VDD``
     - everything outside the lanes: tile table, AXI master, configuration
       ring, neighbor bus, clamps, lane clock gates, synchronizers
   * - ``PD_LANE``
     - ``VDD_LANE``
     - ``u_lane0`` to ``u_lane3``

``VDD_LANE`` is switched off at the package regulator, and the block holds no
power switch. The library has no isolation cell, so every lane output is
clamped to 0 in the top by a kit AND2 gate on ``VDD``, enabled by the raw
``lane_iso_en`` pin. The UPF (``upf/asq_top.upf``) records these clamps as
existing isolation at the parent, with no input isolation, because every lane
input comes from an always-on register. Its power states are ``lanes_on`` and
``lanes_off``, with both supplies at 0.70 V when on.

Power-down and power-up
-----------------------

The power controller switches the lane rail in the order below, which the
interface reference gives with its outcomes (section Power-down and power-up).

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - step
     - power-down
     - minimum time
   * - 1
     - set ``CONTROL.drain`` over the ring, or accept the loss of the
       resident tiles. Requested tiles in slots, filled ones included, are
       lost.
     -
   * - 2
     - wait for ``STATUS.axi_idle``
     -
   * - 3
     - assert ``lane_rst_n``
     -
   * - 4
     - raise ``lane_iso_en``
     - 4 ``clk`` cycles after step 3
   * - 5
     - wait for ``STATUS.isolated``, then switch ``VDD_LANE`` off
     -

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - step
     - power-up
     - minimum time
   * - 1
     - switch ``VDD_LANE`` on and let it settle, with ``lane_rst_n``
       asserted and ``lane_iso_en`` high
     -
   * - 2
     - lower ``lane_iso_en``
     -
   * - 3
     - release ``lane_rst_n``
     - 16 ``clk`` cycles after step 2
   * - 4
     - clear ``CONTROL.drain`` if it was set
     -

``clk`` must run throughout. ``lane_iso_en`` drives the clamps directly, so it
must be free of glitches and must change only while ``lane_rst_n`` is
asserted. The lane clock stops at most 3 ``clk`` cycles after ``lane_iso_en``
is high and ``lane_rst_n`` is low together. The ring and the neighbor bus keep
working while the lanes are off.

Clocks
======

``clk`` enters at the middle of the west edge and ``ring_clk`` on the east
edge (see Pins). The two are asynchronous to each other. ``clk`` reaches the
top's registers and, through one clock gate per lane, the four lanes, whose
own trees stand inside them. ``ring_clk`` has a small tree at the ring node.
In scan shift both clocks run at 10 ns. At both levels every SRAM's clock
passes a gate of its own beside the memory's clock pin, enabled by the
memory's chip enable, so a memory is clocked only in the cycles that read or
write it. These gates are internal and change nothing at the pins.

The lane's own tree is built of LVT buffers, and the four lane clock gates in
the top are LVT as well, like the top's tree. The way from ``clk`` to a
lane's registers therefore shrinks from SS to FF nearly as the top's tree
does. The lane's Liberty views hold its insertion from its ``clk`` pin as
clock tree paths. The lane's registers' mean insertion from its pin is
259.2 ps at SS and 154.2 ps at FF (release 1.5: 273.8 ps and 158.0 ps), and
the top's registers' mean insertion at SS is 442.8 ps and at FF 282.4 ps
(release 1.5: 439.2 ps and 283.3 ps), with the lanes fed so that their
registers meet the top's mean (record ``make_signoff_08``). The chip meets the
lanes' trees only through the top's insertion below, and a chip flow that
times the lanes from their own views must use release 1.6's top views.

The port budgets count from a reference register near the mean clock arrival
at the block's registers, which the constraints choose, and sign-off holds
every register on a port path within 5% of the period (47 ps) of the port
registers' mean. The figures below come from the final top of the run of
record ``make_signoff_08``, the reference (its late arrival) from the
reference table of the views that ``make views`` built from that run and
the rest from the clock measurement of ``make measure-top``. Insertion is
counted from the clock pin, skew is the spread from the earliest to the
latest port register, and the offset is the largest distance of a port
register from their mean.

.. list-table::
   :header-rows: 1
   :widths: 12 9 19 13 19 14 14

   * - clock
     - corner
     - reference of the budgets (ps)
     - port registers
     - mean insertion of the port registers (ps)
     - skew of the port registers (ps)
     - offset from the mean (ps)
   * - ``clk``
     - SS
     - 492.6
     - 4,550
     - 442.3
     - 49.8
     - 27.0
   * - ``clk``
     - FF
     - 316.3
     - 4,550
     - 282.7
     - 39.5
     - 23.6
   * - ``ring_clk``
     - SS
     - 407.0
     - 46
     - 368.5
     - 1.3
     - 0.9
   * - ``ring_clk``
     - FF
     - 262.7
     - 46
     - 236.9
     - 1.7
     - 1.1

The budgets hold when the registers at the other end of each port are clocked
at the reference in the table. The clock tree of the chip must therefore reach
the ``clk`` pin of every copy earlier than those registers by that delay, at
the slow and the fast corner alike. Release 1.6's reference of ``clk`` lies
10.2 ps later at SS and 4.8 ps later at FF than release 1.5's, so a chip tree
balanced for release 1.5 must be balanced again. The Liberty view of the
top holds this delay with a source latency of 0. A register outside that is
clocked later than the reference takes that skew from the budget of the paths
into the block, and one clocked earlier takes it from the paths out of the
block. Hold was checked with an external delay of 0, so the minimum delay
outside the block must cover any skew that runs the other way. The block was
timed by sign-off with 30 ps of setup and 8 ps of hold uncertainty on both
clocks, which must cover the jitter of the clocks at the pins. ``ring_clk``
needs no balancing against ``clk``.

Where the chip joins one block's ``nbr_out`` straight to another block's
``nbr_in``, each block may use 943 - 470 - 30 = 443 ps of the period for its
own part of the path, while the receiving block allows 470 ps outside it. The
budgets then leave 27 ps for the wire between the blocks and for any lag of
the reference of the sending block behind that of the receiving one. Chip
timing with the Liberty views gives each port's own slack beyond its budget.

Port budgets
============

A budget is the share of the period outside the block, given as input and
output delay against the reference above. The constraints are in
``constraints/asq_top_func.sdc``, ``asq_top_lanes_off.sdc`` and
``asq_top_shift.sdc``, which share ``asq_top_ports.sdc``, and sign-off holds
them to the same figures.

.. list-table::
   :header-rows: 1
   :widths: 22 34 14 30

   * - interface
     - ports
     - clock
     - budget, in and out
   * - producer
     - ``prod_*``
     - ``clk``
     - 380 ps
   * - consumer
     - ``cons_*``
     - ``clk``
     - 420 ps
   * - AXI4 master
     - ``axi_*``
     - ``clk``
     - 500 ps
   * - neighbor bus
     - ``nbr_in_*``, ``nbr_out_*``
     - ``clk``
     - 470 ps
   * - configuration ring
     - ``ring_in_*``, ``ring_out_*``, ``ring_node_id``
     - ``ring_clk``
     - 3.2 ns
   * - scan, outside shift
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``, ``ring_clk`` for port 19
     - 500 ps
   * - every port in shift
     -
     - both at 10 ns
     - 3.0 ns
   * - resets and isolation
     - ``rst_n``, ``lane_rst_n``, ``lane_iso_en``, ``ring_rst_n``
     - none
     - asynchronous, bounded by one period of the capturing clock

The minimum input and output delay is 0 on every port. In the functional mode
the setup paths of the lane chains' scan ports are false, because they carry
data only while ``scan_en`` is 1.

Resets and static inputs
========================

Every reset is asserted asynchronously and released through a synchronizer,
and the resets may be asserted together in any order, except that
``lane_iso_en`` may rise only at least 4 ``clk`` cycles after ``lane_rst_n``
is asserted and fall only while ``lane_rst_n`` is still asserted. The lengths
below hold with the named clock running (the interface reference, section
Resets, gives what each reset clears).

==================  ============================  ==============================
reset               active                        minimum length
==================  ============================  ==============================
``rst_n``           low                           16 ``clk`` cycles
``ring_rst_n``      low                           8 ``ring_clk`` cycles
``lane_rst_n``      low                           16 ``clk`` cycles
``lane_iso_en``     high                          4 ``clk`` cycles
==================  ============================  ==============================

A core reset returns ``CONTROL.enable`` to 0, so the block takes no row and
no request until software writes it (see Bring-up). A ring reset and a lane
reset, the lane power-down and power-up included, leave ``CONTROL`` as it
is. After ``ring_rst_n`` is released the ring controller must wait 4 ``ring_clk``
cycles before the first byte. ``rst_n`` abandons the AXI bursts in flight, so
the chip must reset the AXI slave and its interconnect path together with the
block. ``test_mode`` and ``scan_en`` are 0 in functional use, and
``ring_node_id`` is a strap that must be held constant while ``ring_clk``
runs. Each copy on one ring needs its own ``ring_node_id``, and the 4-bit
field gives exactly the 16 numbers that sixteen copies need.

Scan
====

Scan is full, with mux-D flops, in 20 chains. ``scan_in[4i+3:4i]`` and
``scan_out[4i+3:4i]`` serve the four chains of lane i, and ports 16 to 19 the
top's own. For scan test ``test_mode`` and ``scan_en`` are 1, both clocks run
at 10 ns, ``lane_iso_en`` is held at 0 (the lane chains leave through the
clamps) and ``VDD_LANE`` is on. ``test_mode`` bypasses the two reset
synchronizers, whose four flops have no scan twin and are on no chain. The
lane clock gates and the SRAM clock gates pass the clock while ``scan_en``
is 1. The top's four chains are stitched again once its clock tree is built,
leaf by leaf, each keeping its registers, ports and inversion. The tables are
printed by ``scripts/integration_tables.py`` from the final DEF and netlists
of ``make_signoff_08``, and the scan shift check of the final netlists in that
run (``make checks-top``) traced and shifted the same 20 chains with the same
lengths and inversions.

=====  =================================  =======  ============  =====  =======
chain  ports                              block    clock         flops  inverts
=====  =================================  =======  ============  =====  =======
0      ``scan_in[0]``, ``scan_out[0]``    u_lane0  ``clk``       1,863  yes
1      ``scan_in[1]``, ``scan_out[1]``    u_lane0  ``clk``       1,863  yes
2      ``scan_in[2]``, ``scan_out[2]``    u_lane0  ``clk``       1,863  yes
3      ``scan_in[3]``, ``scan_out[3]``    u_lane0  ``clk``       1,864  no
4      ``scan_in[4]``, ``scan_out[4]``    u_lane1  ``clk``       1,863  yes
5      ``scan_in[5]``, ``scan_out[5]``    u_lane1  ``clk``       1,863  yes
6      ``scan_in[6]``, ``scan_out[6]``    u_lane1  ``clk``       1,863  yes
7      ``scan_in[7]``, ``scan_out[7]``    u_lane1  ``clk``       1,864  no
8      ``scan_in[8]``, ``scan_out[8]``    u_lane2  ``clk``       1,863  yes
9      ``scan_in[9]``, ``scan_out[9]``    u_lane2  ``clk``       1,863  yes
10     ``scan_in[10]``, ``scan_out[10]``  u_lane2  ``clk``       1,863  yes
11     ``scan_in[11]``, ``scan_out[11]``  u_lane2  ``clk``       1,864  no
12     ``scan_in[12]``, ``scan_out[12]``  u_lane3  ``clk``       1,863  yes
13     ``scan_in[13]``, ``scan_out[13]``  u_lane3  ``clk``       1,863  yes
14     ``scan_in[14]``, ``scan_out[14]``  u_lane3  ``clk``       1,863  yes
15     ``scan_in[15]``, ``scan_out[15]``  u_lane3  ``clk``       1,864  no
16     ``scan_in[16]``, ``scan_out[16]``  asq_top  ``clk``       4,664  no
17     ``scan_in[17]``, ``scan_out[17]``  asq_top  ``clk``       4,664  no
18     ``scan_in[18]``, ``scan_out[18]``  asq_top  ``clk``       4,665  yes
19     ``scan_in[19]``, ``scan_out[19]``  asq_top  ``ring_clk``  89     yes
=====  =================================  =======  ============  =====  =======

A chain that inverts gives at ``scan_out`` the complement of what entered at
``scan_in``.

The first stages of four synchronizers are scan flops on chains 16, 17 and
19. They capture an asynchronous pin (``lane_rst_n``, ``lane_iso_en``) or a
signal of the other clock, and their capture is not timed for hold, so a
pattern generator must take what they capture as unknown. Loading and
unloading them by shift is timed as usual. A position counts the flops from
the chain's end, 1 being the flop next to the port. The positions changed
with the new order of release 1.4, so patterns made for release 1.3 must be
generated again.

=====  =================================  ================  =================
chain  first stage                        from ``scan_in``  from ``scan_out``
=====  =================================  ================  =================
16     ``u_lane_rst_sync.meta``           4,103             562
17     ``u_iso_sync.meta``                2,915             1,750
17     ``u_config_regs.u_req_sync.meta``  4,625             40
19     ``u_ring_node.u_ack_sync.meta``    33                57
=====  =================================  ================  =================

Spare cells
===========

Both levels carry spare cells for later metal-only changes, named
``spare_ROW_COLUMN_CELL_INDEX`` (the specification, section ECO provision).
The top holds 101 groups of 15 cells (1,515 cells) in its bands and channels,
and each lane 22 groups (330 cells, 1,320 in the four lanes), all inputs tied
low and all outputs open. The spare flops are scan flops on no chain and no
clock tree, with their clock pins tied low, so a pattern generator finds them
unclocked and a timer lists them among the unclocked register pins. The
counts were measured by the layout measurement of ``make measure-lane`` and
``make measure-top`` on the final DEFs of the run of record
``make_signoff_08``.

System cache
============

The AXI4 master spills tiles to the system cache and reads them back. The
interface reference gives the image of a tile and the bursts (section
System-cache image). The system cache and the interconnect can rely on the
following:

- Every ID is 0 (``axi_awid``, ``axi_arid``), and responses are expected in
  order on each channel. A write response or read beat with a nonzero ID
  counts as an error.
- Every burst is INCR (``axi_awburst`` and ``axi_arburst`` 1) of 32-byte beats
  (size 5), with 1 to 16 beats.
- Every burst starts on a 512-byte boundary (address bits 8 to 0 are 0), so
  none crosses a 4 KB boundary. Tile t has its own 8 KB region at
  ``SPILL_BASE`` x 2 MiB + t x 8192.
- Every write beat is whole (``axi_wstrb`` all ones). An AW is issued only
  when the whole burst is staged. Once the beats of the burst ahead have
  gone, ``axi_wvalid`` of the first beat rises 2 cycles after the AW
  handshake (3 when R takes the same staging SRAM), and there is no gap
  between the beats of a burst.
- ``axi_rready`` is high whenever a read beat can arrive, so R is never held
  back.
- At most four write bursts and four read bursts are outstanding, and at most
  one AW and one AR are issued every other cycle.
- Only bit 1 of ``axi_bresp`` and ``axi_rresp`` is read, so OKAY and EXOKAY
  both count as success. ``axi_rlast`` is not read, because the master counts
  the beats of each burst itself.

The master has no AxLOCK, AxCACHE, AxPROT, AxQOS or AxREGION signals, so the
interconnect supplies its own values for them.

Configuration ring
==================

The ring node takes 6-byte packets on ``ring_clk`` and forwards foreign
packets with one register stage. Its registers (``CONTROL``, ``SPILL_BASE``,
``LOW_WATER``, ``STATUS`` and three counters) and the packet format are given
in the interface reference (section Configuration ring and its part
Registers). The power controller needs ``CONTROL.drain``,
``STATUS.axi_idle`` and ``STATUS.isolated`` for the sequences above, and
``SPILL_BASE`` (reset 0) places the spill area.

Bring-up
--------

Release 1.2 changed the reset value of ``CONTROL.enable`` from 1 to 0, and
releases 1.3 and 1.4 keep it. Software written for releases 1.0 and 1.1
must now write it, or the block takes no row and no request after a core
reset.

Chip software opens each copy after power-up and after every core reset with
the writes below, addressed to the copy's ``ring_node_id``, each waiting for
its response. Every copy needs a spill area of its own, because the area
holds a fixed 8 KB region for each of the 256 tile indexes.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - step
     - bring-up
     - minimum time
   * - 1
     - release ``rst_n``, and ``ring_rst_n`` at power-up
     - their minimum lengths (see Resets and static inputs)
   * - 2
     - write ``SPILL_BASE`` with bits 39:21 of the copy's spill area
     - 4 ``ring_clk`` cycles after ``ring_rst_n`` is released
   * - 3
     - write ``LOW_WATER`` if a value other than 2 is wanted
     -
   * - 4
     - write ``CONTROL`` with enable 1 and drain 0
     -

The response to step 4 carries enable 1, and by then ``prod_ready`` and
``cons_req_ready`` are high unless the queue holds them low for another
reason. The chip must not assert ``rst_n`` while a write of ``CONTROL`` is
outstanding, because that write may be performed after the reset and open the
ports before ``SPILL_BASE`` is written (the interface reference, section
Bring-up).

Hand-off views
==============

``make views`` collects the views of both levels in ``build/views/asq_lane``
and ``build/views/asq_top``, from the final layouts that the run of
``make signoff`` built and signed off. It resolves the constraints of every
mode and corner on those layouts, checks the views against them (see Check of
the views) and writes ``build/views/MANIFEST.txt``, which lists each file
with its size, checksum, origin and commit. The manifest is written only when
the check passes.

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - view
     - ``asq_lane``
     - ``asq_top``
     - source
   * - GDS
     - ``final.gds``
     - ``final.gds``
     - the signed-off layout
   * - netlist
     - ``final.v``
     - ``final.v``
     - the final database
   * - netlist with supply pins
     - ``final_pg.v``
     - ``final_pg.v``
     - the final database, for the chip's LVS
   * - SPEF
     - ``SS.spef``, ``TT.spef``, ``FF.spef``
     - ``SS.spef``, ``TT.spef``, ``FF.spef``
     - sign-off's extraction
   * - SDC, one file a mode and corner
     - ``asq_lane_MODE_CORNER.sdc`` for func and shift at SS, TT and FF
     - ``asq_top_MODE_CORNER.sdc`` for func, lanes_off and shift at SS, TT
       and FF
     - ``constraints/``, resolved on the final layout
   * - reference registers of the budgets
     - ``asq_lane_reference.csv``
     - ``asq_top_reference.csv``
     - the sessions that resolve the SDC
   * - LEF abstract
     - ``asq_lane.lef``
     - ``asq_top.lef``
     - the final database
   * - Liberty
     - ``asq_lane_slow.lib``, ``asq_lane_typical.lib``,
       ``asq_lane_fast.lib``
     - ``asq_top_slow.lib``, ``asq_top_typical.lib``,
       ``asq_top_fast.lib``
     - func mode, one corner a session, with sign-off's parasitics of that
       corner
   * - UPF
     -
     - ``asq_top.upf``
     - ``upf/``
   * - report of the check
     - ``view_check.txt`` beside both folders
     -
     - the check of the views

Each Liberty view models its level in the func mode, from its final layout,
with the clock tree's own insertion and no source latency. It is timed with
the parasitics that sign-off extracted at the view's corner (``SS.spef`` for
the slow view, ``TT.spef`` for the typical one, ``FF.spef`` for the fast
one), the files that the views hold, so the views wait for ``make signoff``.
A view is written again when the content of its SPEF changes. Its session
stops when the SPEF is missing or does not fit the layout (see Check of the
views). The router writes the views with its reduction of the early delay
through a gate whose inputs switch together turned off, because sign-off's
timer makes no such reduction.

The lane's layout writes a second set of Liberty views in ``build/lane``,
timed with the layout's own extraction (``final.spef``) but otherwise written
by the same script. The top's layout reads them from its floorplan on, and
the top's sign-off reads them as the lane macro's timing. They stay the
lane's timing in the top's flow for two reasons. ``make signoff`` builds both
layouts before it runs either sign-off, so views from the lane's sign-off
parasitics would hold the top's layout back until the lane's sign-off had
ended. The top's sign-off must also judge the top with the lane model that
its layout was closed with, because a model that changes at sign-off leaves
no layout step to repair what it moves. The hand-off's lane views are
written into ``build/lane/handoff`` after the lane's sign-off, and the top
does not read them. The two sets differ by the extraction alone.

Since release 1.3 the hand-off holds lane views written from sign-off's
parasitics, like the top's. Releases 1.1 and 1.2 handed over those of the
lane's own extraction. On the release 1.2 lane the two extractions gave views
that differed by up to 12 ps in a port group, and they moved the top's paths
through the lane pins by up to 5.8 ps but left its worst slack as it was,
because its worst paths do not pass the lanes' pins. The difference between
the two sets was not measured on the lanes of releases 1.3 and 1.4.

As the check of the views times them, their setup and hold checks already hold
the block's derates of 5%, while their delays from ``clk`` to the outputs are
nominal, so chip timing must derate the views like its own cells. Each delay
arc stands twice, and the early one is the timing group with an ``sdf_cond``,
as the comment at the head of each view says. The lanes_off and shift modes
have no model, so chip timing of those modes needs the netlists, the SPEF and
the SDC. The model writer leaves out exceptions given with ``-through`` or
``-to`` (the false setup paths of the lane chains' scan ports), so the models
may be tighter than the block. The kit's SRAMs have typical views only, which
every corner reuses with a derate of 10% instead of 5%, so the timing of paths
through the SRAMs and every power figure are estimates. ASAP7 has one set of
extraction rules, so the three SPEF files hold the same parasitics.

Resolved constraints
--------------------

The constraints in ``constraints/`` source the sign-off command's SDC script,
which picks the reference register of the port budgets when the file is read.
Sign-off keeps reading them so. For the views, each level's constraints of
every mode are read at each corner as sign-off reads them, on the final layout
with that corner's libraries and sign-off's parasitics of that corner alone,
the lanes by their Liberty views and the clock tree taken as built, and the
timer writes them back. The written files hold plain SDC commands only. They
source nothing, use no Tcl variable or procedure, and name the reference pin
of every port delay, so a chip flow reads them without the sign-off command
and counts every budget from the same register as the block. Every command of
sign-off's own constraints as read is kept, the driving cells included. Times
are in ps and capacitances in fF.

The script picks the reference again in each session, so it differs by corner.
``LEVEL_reference.csv`` gives, for each mode, corner and clock, the reference
pin and its clock arrival from the level's clock pin, early, late and midway
between the two as the script computes it. The mode does not change the
choice. The func rows are below.

The table below is printed by ``scripts/integration_tables.py`` from the
views of release 1.6, which ``make views`` built from the run of record
``make_signoff_08`` at its commit, ``5a35be3``.

============  ============  ======  ==========  =========  ===========
level         clock         corner  early (ps)  late (ps)  midway (ps)
============  ============  ======  ==========  =========  ===========
``asq_top``   ``clk``       SS      422.8       492.6      457.7
``asq_top``   ``clk``       TT      326.2       381.8      354.0
``asq_top``   ``clk``       FF      273.9       316.3      295.1
``asq_top``   ``ring_clk``  SS      357.7       407.0      382.3
``asq_top``   ``ring_clk``  TT      277.2       315.6      296.4
``asq_top``   ``ring_clk``  FF      231.1       262.7      246.9
``asq_lane``  ``clk``       SS      235.2       281.5      258.3
``asq_lane``  ``clk``       TT      174.6       208.1      191.4
``asq_lane``  ``clk``       FF      141.1       167.4      154.2
============  ============  ======  ==========  =========  ===========

The script takes the register nearest the mean arrival, and several lie within
a fraction of a picosecond of it, so the choice depends on the timer. The
sessions run in OpenROAD, where sign-off's own timing runs, and on the layouts
of releases 1.1 to 1.4 they named sign-off's reference pin for every level,
mode, corner and clock, on the same number of port delays (24 of 24, compared
with sign-off's constraints as read). In the router the script takes another
branch, and on the release 1.0 layouts it picked other ``clk`` registers, up
to 2.8 ps apart in late arrival.

Sign-off's timer counts each budget from the reference's late arrival in
setup checks and from its early arrival in hold checks, on inputs and
outputs alike, with no credit for clock tree that the reference shares with
the register at the other end. To time the block with its Liberty view as it
was signed off, the chip gives each budget against a virtual clock of the
same period whose source latency is the chip's own latency at the block's
clock pin plus the reference's late arrival for setup and plus its early
arrival for hold, and reaches the clock pin with the real clock. The model's
arcs start at that pin and hold the tree, so the reference's arrival must not
be given as a latency of the real clock.

Check of the views
------------------

The check is part of ``make views`` and runs on both levels. ``make
views-check`` runs it again on ``build/views``. Each part passes as below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - part
     - passes when
   * - constraints
     - every resolved SDC of each mode and corner is present, holds plain
       SDC commands only, sources nothing, uses no Tcl variable or command,
       and counts every port delay of a clock from one reference pin, the
       one in the reference table
   * - pins
     - the LEF abstract has every pin of the final DEF with its direction,
       use, layers and shapes, and no other pin, and its size is the die's.
       Each Liberty view has every signal pin of the DEF with the same
       direction, each bus expanded into exactly the DEF's bits and as its
       type gives, and the DEF's supply pins, and the three views agree
   * - port timing
     - at SS and FF, the setup and hold slack of every input and output in
       the model agrees with that of the final netlist within the bound
       below, and every port is in the results of both sessions and timed
       in both or in neither
   * - supplies
     - in the top's ``final_pg.v`` every supply port of the UPF is a port,
       every cell connects to the supplies of its domain in the UPF (``VDD``
       and ``VSS`` in ``PD_TOP``, ``VDD_LANE`` and ``VSS`` for
       ``u_lane0`` to ``u_lane3``), and in the lane's every cell connects to
       the lane's own supply pins of its abstract

The port timing part times each level in the func mode, the only one with a
model, at SS with the slow view and at FF with the fast one, one corner a
session. The model's session reads the hand-off files alone, with the kit's
technology LEF and the cells of the driving cell: the level's LEF and Liberty
view, a wrapper netlist that connects every port of the level to a port of its
own, and from the resolved SDC the clocks, the port budgets, driving cells and
loads, and the derates that name no object. Each budget is given against a
virtual clock whose source latency is the reference's late arrival for the
setup slacks and its early arrival for the hold slacks, from the reference
table, and the real clock reaches the clock pin with none, as the chip would
time it (see Resolved constraints). This counts every budget from the edge
that sign-off counts it from, without counting the tree twice. The netlist's
session reads the final layout with the lanes by the views that sign-off
reads, the hand-off's SPEF of the corner, which is sign-off's and the one
that the model was written from, and the same resolved SDC. Every session
runs in OpenROAD, whose port slacks with sign-off's parasitics are sign-off's
own. The router's timer counts an output budget from the reference's early
arrival with credit for the shared tree, and on release 1.0 it read
``scan_out[18]`` at -4.7 ps where sign-off read +52.8 ps.

Every session that reads a SPEF stops with an error when the SPEF does not
fit its layout. These are the sessions that write the Liberty views, those
that resolve the constraints and the netlist's port timing. A session stops
on any warning of the SPEF reader (such as STA-1650, a net that the layout
does not have, or STA-1648, an instance), on a driver whose net is annotated
in part, and on a net with a load that has no parasitics. A driver without a
load, such as a spare cell's output, has none in sign-off's extraction and
is passed over.

Every port is compared on its own, in setup and in hold, and a port that
lies outside the bound fails the check whatever its group's slack. A port
that is in the results of one session and not of the other, or that is an
input in one and an output in the other, fails too. The report also lists
the ports by group, inputs and outputs apart, with the worst slack of the
group in each session and the largest difference of any of its ports. At the
top the groups are the producer (``prod_*``), the consumer's requests
(``cons_req_*``) and rows (the other ``cons_*``), the AXI master
(``axi_*``), the neighbor bus in (``nbr_in_*``) and out (``nbr_out_*``), the
ring (``ring_in_*``, ``ring_out_*``, ``ring_node_id``) and the scan ports. In
the lane they are ``rst``, the write rows (``wr_*``), the read commands and
rows (``rd_*``), the spill and fill port (``xfer_*``, ``sp_*``, ``fl_*``) and
the scan ports. A port in no group is compared on its own. The clocks, the
ports held by case analysis (``scan_en``, ``test_mode``, ``lane_iso_en``) and
the checks under an exception (the resets' maximum delay and their false
hold, the lane chains' false setup) are not compared, because the model holds
no such exception, and the report lists each of them with its reason. It also
lists the ports that no session times, such as the constant AXI fields.

The model's slack of a port may differ from the netlist's by the bound of 6 ps
either way (``VIEW_SLACK_BOUND`` in ``flow/views.mk``). The model is written
with the parasitics that the netlist is timed with, and the router that writes
it makes no reduction for inputs that switch together, as sign-off's timer
makes none, so the bound covers what the model approximates, as below. The
first three rows act on every port and are measured together, as the largest
difference of any port and check of either level. The bound is that spread on
the views of release 1.3 (4.9 ps, on the layouts and sign-off parasitics of
``make_signoff_04``) rounded up, with a margin for the next layout. A port can
differ by more than its group's worst slack does, because the worst port of a
group need not be the one that the model approximates least well.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - approximation
     - effect on the model's slack
     - allowance
   * - clock edge at the pin
     - The views are written with an ideal edge at ``clk``, because a
       driving cell there would be counted into every arc. The chip's driver
       slows the edge through the first buffers of the tree, which the
       tables follow only by the transition at the pin.
     - in the spread
   * - driving cell and load
     - The model holds each port's net as one pin capacitance, where the
       netlist's driver and load see the extracted net.
     - in the spread
   * - table interpolation
     - The tables have 5 to 8 points an index, linear between them.
     - in the spread
   * - spread on ``make_signoff_06``
     - largest difference of the 12,752 port checks of both levels, 3.2 ps
       (``axi_arready`` in setup at SS, higher in the model).
       ``axi_wready`` sets the AXI inputs' setup slack and agrees within
       0.1 ps. The lane's largest is 1.5 ps (``xfer_cmd_words[0]`` in setup
       at SS). On ``make_signoff_05`` the largest was 3.7 ps, at the same
       port.
     - 5 ps in the bound
   * - margin
     - for the next layout
     - 1 ps in the bound
   * - inputs that switch together
     - The router takes a gate's early delay lower when several of its
       inputs switch at once, and sign-off's timer does not. The views are
       written with this off.
     - none
   * - derates
     - The model's delays to the outputs are nominal, and the session derates
       them by 5% like the netlist's cells. Its checks hold the block's
       derates already and are not derated again.
     - none
   * - extraction
     - The views of both levels are written with sign-off's parasitics of
       their corner, which the netlist is timed with.
     - none
   * - exceptions and case analysis
     - The model holds no exception given with ``-through`` or ``-to`` and
       no case analysis of its own ports.
     - not compared, listed

On release 1.2's views every group of the top agreed with the netlist within
2 ps but the hold of the consumer's row inputs (``cons_ready``), which read
9.7 ps lower in the model at SS and 5.0 ps at FF. The router had written
those views with its reduction for inputs that switch together. The hold
paths of ``cons_ready`` pass through cells whose inputs the router found
switching together, such as the ``AO32x1`` cell ``_054870_`` on the path to
``u_consumer_port.behind_data[205]``, whose falling delay it took as 15.0 ps
at SS where sign-off's timer takes 26.3 ps. With the reduction off, the
group reads 0.2 ps lower at SS and 0.3 ps lower at FF. On release 1.4's
views no port group of either level has a negative slack in its model. The
lowest at the top is the setup of the AXI inputs at SS, +23.6 ps in the
model and in the netlist, and in the lane the hold of the spill and fill
inputs at FF, +6.4 ps in the model against +6.7 ps in the netlist. On
the views of release 1.1, written from the top's own extraction, the
top's groups differed by up to 17 ps and its ring inputs by 30 ps.

``make views-check-bad``, run by hand and not among the landing checks,
builds a copy of the views of hard links for each case below, replaces one
file with a damaged copy written by ``tests/cases/damage_views.py``, and
requires the part named to fail on it with its own message.

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - damaged file
     - damage
     - part that must fail
   * - ``asq_top.lef``
     - the first signal pin moved 1 um along its edge
     - pins
   * - ``asq_lane.lef``
     - a shape of the first signal pin put on M3
     - pins
   * - ``asq_lane_fast.lib``
     - the first input outside a bus, other than the clock, made an output
     - pins
   * - ``asq_top_typical.lib``
     - the first pin outside a bus, other than a clock, left out
     - pins
   * - ``asq_top_slow.lib``
     - every delay table of ``prod_ready`` 500 ps later
     - port timing
   * - ``asq_lane_slow.lib``
     - every delay table of ``wr_credit``, the port that sets the write row
       outputs' setup slack at SS, 10 ps later
     - port timing
   * - ``asq_lane_slow.lib``
     - every delay table of ``wr_done_valid`` 10 ps later. It sets neither
       slack of the write row outputs, so the groups' worst slacks do not
       change.
     - port timing
   * - ``asq_lane/SS.spef``
     - the first net between cells with a load left out
     - port timing, whose netlist session stops
   * - ``asq_lane/FF.spef``
     - replaced by the top's ``FF.spef``
     - port timing, whose netlist session stops
   * - ``asq_top/final_pg.v``
     - the first cell's ``VDD`` pin on ``VDD_LANE``
     - supplies
   * - ``asq_top_func_SS.sdc``
     - the sign-off command's SDC script sourced again
     - constraints

``make views-spef-bad``, also run by hand, gives the sessions that write the
views the same kind of SPEF. It requires the session of the lane's slow
Liberty view to stop on sign-off's ``SS.spef`` with the first net between
cells left out, and the session that resolves the lane's func constraints
at FF to stop on the top's ``FF.spef``.

What was run on the views
-------------------------

The views of release 1.6 come from the layouts and sign-off of the run of
record ``make_signoff_08`` (commit ``5a35be3``). ``make -j 4 views`` ran in the
run's own clone in 431 s and passed every part of its check at both levels:
pins, constraints, supplies, and the timing models within 2.8 ps of the
netlists (``axi_awready`` setup at SS at the top, bound 6 ps). It wrote the
manifest, which notes the two paths that the sign-off run's record changed
(``runs/signoff.csv`` and ``runs/measured.csv``). The lane's LEF is release
1.5's byte for byte. The port timing below is release 1.6's, and the checks
that follow are release 1.4's, whose outline and pins release 1.6 keeps.

The views of release 1.4 come from the layouts and sign-off of the run of
record ``make_signoff_06`` (commit ``e8df238``). ``make -j 4 views`` ran at
the same commit, in the run's own clone and on its layouts and sign-off
outputs, in 659 s. It passed every part of its check, wrote the report to
``view_check.txt`` and wrote the manifest of 40 files, which notes one path
changed from the commit (``runs/signoff.csv``, as the sign-off run's record
left it). Both LEF abstracts are release 1.3's byte for byte, and the
Liberty views, GDS, netlists, SPEF and resolved SDC are new.

The checks below were run on the layouts of ``make_signoff_06`` (record
``release_1_4`` for the release bars and the damaged views).

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - check
     - result
     - figures
   * - sign-off of ``asq_lane``
     - SIGNOFF PASS
     - 28 checks; setup +117.9 ps at SS, hold +6.7 ps at FF
   * - sign-off of ``asq_top``
     - SIGNOFF OPEN
     - 28 of 29 checks pass; setup +23.6 ps at SS, hold +9.1 ps at FF.
       The goals check is open on ``power_mw``, 206.62 mW against a goal of
       202.7 mW
   * - release bars of both levels (``signoff run --release``)
     - lane PASS, top FAIL
     - lane 29 checks; the top fails on the open power goal alone, 29 checks
       pass
   * - flat timing of the top with the lanes (``make flat-timing``)
     - pass
     - every path in func, lanes_off and shift at SS and FF; setup +27.3 ps,
       hold +12.1 ps
   * - own scripts: scan shift, reset and lanes-off simulations, equivalence
       of the placed top with its RTL
     - pass
     - 20 chains shifted
   * - own scripts: layout and clock figures and the hold cell goal
       (``make measure-lane``, ``make measure-top``, ``make hold-goal``)
     - pass
     - the top's 6,111 hold cells are within its goal of 7,369, the lane's
       1,032 within 1,336
   * - resolved SDC against sign-off's constraints as read, by hand
     - not repeated
     - done on the views of ``make_signoff_05``: the same reference pin, on
       the same number of port delays, for all 24 levels, modes, corners and
       clocks
   * - check of the views: constraints, pins, supplies
     - pass
     - 15 SDC files; 2,835 and 459 signal pins; 69,391 and 22,800 cells
   * - check of the views: port timing of both levels
     - pass
     - 10,928 port checks in 56 groups at the top, 1,824 in 36 groups in the
       lane; largest difference 3.2 ps
   * - damaged views (``make views-check-bad``, ``make views-spef-bad``)
     - pass
     - every part failed on each of the eleven damaged copies with its own
       message, and both view sessions stopped on the damaged parasitics
   * - chip-level timing of the views in a chip's netlist
     - not run
     -
   * - LVS of the netlist with supply pins, outside the sign-off's own LVS
     - not run
     -

The top's port groups of release 1.6 at the binding corner of each check are
below, in ps, as the report of its check of the views gives them (the worst slack of
each group in each session). Setup of the scan ports covers ports 16 to 19
only, because the lane chains' setup is false in the func mode. The report
holds both checks at both corners.

==========================  ==================  ====================  =================  ===================
ports                       setup at SS, model  setup at SS, netlist  hold at FF, model  hold at FF, netlist
==========================  ==================  ====================  =================  ===================
AXI, inputs                 +32.0               +32.1                 +11.3              +11.2
AXI, outputs                +107.6              +108.7                +54.6              +54.6
consumer requests, inputs   +93.4               +93.1                 +59.1              +57.7
consumer requests, outputs  +163.9              +164.6                +156.7             +156.7
consumer rows, inputs       +62.0               +61.8                 +16.5              +16.7
consumer rows, outputs      +75.5               +75.9                 +54.4              +54.3
neighbor bus in, inputs     +112.3              +112.2                +18.4              +18.3
neighbor bus out, outputs   +236.6              +237.5                +45.4              +45.3
producer, inputs            +82.6               +82.3                 +5.7               +6.0
producer, outputs           +306.9              +307.9                +85.5              +85.6
ring, inputs                +3707.3             +3707.5               +162.3             +161.9
ring, outputs               +3841.1             +3841.8               +217.8             +217.6
scan, inputs                +135.2              +135.0                +14.6              +14.9
scan, outputs               +140.0              +140.9                +93.1              +93.0
==========================  ==================  ====================  =================  ===================

Known limitations
=================

The specification (section Known limitations) lists the design's own. Those
below concern the chip.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - consequence
   * - SRAM views typical only
     - The timing of paths through the SRAMs, the power and the IR drop rest
       on the kit's typical SRAM views and on fixed SRAM power figures
       (5 mW for each 256x128 and 3 mW for each 256x64 and 64x256), so they
       are estimates. Nearly all of the power that the SRAM clock gates save
       is the clock energy of the kit's views, and a compiled memory that
       stops its own clock when its chip enable is low would show much less
       of it.
   * - power from a simulation without delays
     - The workload's power leaves out glitch power, and the top counts each
       lane at the power of the lane's own run.
   * - DRC and LVS coverage
     - The top's DRC ran on 353 of the die's 1,764 windows. ASAP7 has no LVS
       deck, so the sign-off's LVS traces the metal to the cells' pins and
       extracts no device, and it takes the lanes and the SRAMs at their pins.
   * - spill in flight at a lane reset
     - A tile whose spill is in flight when the lanes are reset or isolated
       is lost, even with every beat staged. The power-down sequence avoids
       this by waiting for ``STATUS.axi_idle``.
   * - verification gaps
     - Seven mutants survive at the top and four in the lane in the
       sign-off's mutant check of ``make_signoff_08``, within its bars, and
       the lane pin check catches two of the top's (the specification,
       section Mutants and coverage). The lane clock and ``xfer_done`` are
       checked only at the lane instances' pins, by that check, not by the
       sign-off's testbench.
