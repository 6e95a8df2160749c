=================
Integration Notes
=================

Chizhou-ASQ (``asq_top``) is the activation spill queue of one compute
cluster, and the chip places sixteen copies of it, one in each cluster. It is
handed over as a hard block in ASAP7 for a 0.943 ns ``clk`` (1.06 GHz). The
block holds four hardened lane partitions (``u_lane0`` to ``u_lane3``) on a
switchable rail, ``VDD_LANE``, and the always-on rest of the queue on
``VDD``. Both levels are signed off by the sign-off command. What the queue
does at its ports and registers is given in the interface reference, and this
document covers only what the chip needs to place, power, clock, reset and
test the block.

Outline
=======

The figures below are read from the final DEF of each level.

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
the bits along an edge follows the pin placer and not the bit index, so the
chip takes each pin from the LEF abstract. The table below is printed by
``scripts/integration_tables.py`` from the final DEF of the top. A position
is the pin's y coordinate on the west and east edges and its x coordinate on
the north and south edges.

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
out from the crossing of the lane channels. Every M9 strap is a bundle of four
2 um straps at 3 um pitch, with a power bundle every 25 um and a ``VSS``
bundle half way between two power bundles.

The bumps stand on a 50 um pitch for each rail. With the crossing at
(215.565, 203.985) um as origin, a power bump stands at (50 i, 50 j) um and a
``VSS`` bump at (12.5 + 50 i, 25 + 50 j) um for whole numbers i and j, and a
bump whose 16 um pad would reach past the die is left out. A power bump is
``VDD_LANE`` where it lands over a lane and ``VDD`` in the bands and the
channels. Each bump feeds the four straps under it at its middle and 4 um to
either side, so every bump has 12 feed points.

===============  =======  ===========  ===================================================
rail             bumps    feed points  bump positions (um)
===============  =======  ===========  ===================================================
``VDD``          48       576          power sites x 15.565 to 365.565, y 53.985 to 403.985,
                                       outside the lanes
``VDD_LANE``     16       192          power sites over the lanes, four a lane, x 115.565,
                                       165.565, 265.565, 315.565 and y 103.985, 153.985,
                                       253.985, 303.985
``VSS``          64       768          x 28.065 to 378.065, y 28.985 to 378.985
===============  =======  ===========  ===================================================

The feed points of every bump are listed in ``signoff/asq_top_bumps.toml``,
which the top's floorplan stage writes and the layout checks against its own
copy.

The top routes its signals on M2 to M7, and M8 and M9 carry its grid, so the
chip routes nothing of its own over the block on M1 to M9. It reaches the
three rails only through bumps on the M9 straps at the positions above.

Sign-off computes static IR drop from ideal supplies at these feed points. It
found 0.78% on ``VDD``, 1.21% on ``VDD_LANE`` and 1.40% on ``VSS`` of 0.7 V
against a limit of 1.8% at the top, and 0.54% inside a lane against 0.6%, at
the workload's power of 254.2 mW (49.9 mW in each lane), in the run of record
``make_signoff_01``. The requirement of 3%
at 1.25 times that power leaves 2.4% at the workload's power, and the two
levels take all of it. Any drop in the package and the bumps therefore comes
on top of the block's share.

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
       resident tiles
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
In scan shift both clocks run at 10 ns.

The port budgets count from a reference register near the mean clock arrival
at the block's registers, which the constraints choose, and sign-off holds
every register on a port path within 5% of the period (47 ps) of the port
registers' mean. The figures below come from the final top of the run of
record ``make_signoff_01``, the reference from sign-off's timing reports and
the rest from ``make measure-top``. Insertion is counted from the clock pin,
and skew is the spread from the earliest to the latest port register.

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 18 20 16

   * - clock
     - corner
     - reference of the budgets (ps)
     - port registers
     - mean insertion of the port registers (ps)
     - skew of the port registers (ps)
   * - ``clk``
     - SS
     - 681.5
     - 4,550
     - 623.9
     - 50.6
   * - ``clk``
     - FF
     - 422.7
     - 4,550
     - 384.5
     - 33.5
   * - ``ring_clk``
     - SS
     - 357.3
     - 46
     - 323.8
     - 2.8
   * - ``ring_clk``
     - FF
     - 243.0
     - 46
     - 218.9
     - 3.0

The budgets hold when the registers at the other end of each port are
clocked at the reference in the table. The clock tree of the chip must
therefore reach the ``clk`` pin of every copy earlier than those registers by
that delay, at the slow and the fast corner alike. The Liberty view of
the top holds this delay with a source latency of 0. A register outside that is
clocked later than the reference takes that skew from the budget of the paths
into the block, and one clocked earlier takes it from the paths out of the
block. Hold was checked with an external delay of 0, so the minimum delay
outside the block must cover any skew that runs the other way. The block was signed off with 30 ps of setup and 8 ps of hold uncertainty
on both clocks, which must cover the jitter of the clocks at the pins.
``ring_clk`` needs no balancing against ``clk``.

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
and the resets may be asserted together in any order. The lengths below hold
with the named clock running (the interface reference, section Resets, gives
what each reset clears).

==================  ============================  ==============================
reset               active                        minimum length
==================  ============================  ==============================
``rst_n``           low                           16 ``clk`` cycles
``ring_rst_n``      low                           8 ``ring_clk`` cycles
``lane_rst_n``      low                           16 ``clk`` cycles
``lane_iso_en``     high                          4 ``clk`` cycles
==================  ============================  ==============================

After ``ring_rst_n`` is released the ring controller must wait 4 ``ring_clk``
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
lane clock gates pass the clock while ``scan_en`` is 1. The tables are
printed by ``scripts/integration_tables.py`` from the final netlists, and the
scan shift check of the final netlists (``make checks-top``) agrees with them.

=====  =================================  =======  ============  =====  =======
chain  ports                              block    clock         flops  inverts
=====  =================================  =======  ============  =====  =======
0      ``scan_in[0]``, ``scan_out[0]``    u_lane0  ``clk``       1,828  no
1      ``scan_in[1]``, ``scan_out[1]``    u_lane0  ``clk``       1,828  no
2      ``scan_in[2]``, ``scan_out[2]``    u_lane0  ``clk``       1,828  no
3      ``scan_in[3]``, ``scan_out[3]``    u_lane0  ``clk``       1,828  no
4      ``scan_in[4]``, ``scan_out[4]``    u_lane1  ``clk``       1,828  no
5      ``scan_in[5]``, ``scan_out[5]``    u_lane1  ``clk``       1,828  no
6      ``scan_in[6]``, ``scan_out[6]``    u_lane1  ``clk``       1,828  no
7      ``scan_in[7]``, ``scan_out[7]``    u_lane1  ``clk``       1,828  no
8      ``scan_in[8]``, ``scan_out[8]``    u_lane2  ``clk``       1,828  no
9      ``scan_in[9]``, ``scan_out[9]``    u_lane2  ``clk``       1,828  no
10     ``scan_in[10]``, ``scan_out[10]``  u_lane2  ``clk``       1,828  no
11     ``scan_in[11]``, ``scan_out[11]``  u_lane2  ``clk``       1,828  no
12     ``scan_in[12]``, ``scan_out[12]``  u_lane3  ``clk``       1,828  no
13     ``scan_in[13]``, ``scan_out[13]``  u_lane3  ``clk``       1,828  no
14     ``scan_in[14]``, ``scan_out[14]``  u_lane3  ``clk``       1,828  no
15     ``scan_in[15]``, ``scan_out[15]``  u_lane3  ``clk``       1,828  no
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
the chain's end, 1 being the flop next to the port.

=====  =================================  ================  =================
chain  first stage                        from ``scan_in``  from ``scan_out``
=====  =================================  ================  =================
16     ``u_lane_rst_sync.meta``           4,110             555
17     ``u_iso_sync.meta``                3,145             1,520
17     ``u_config_regs.u_req_sync.meta``  4,605             60
19     ``u_ring_node.u_ack_sync.meta``    51                39
=====  =================================  ================  =================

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
- Every write beat is whole (``axi_wstrb`` all ones), and the W beats of a
  burst follow its AW without a gap. An AW is issued only when the whole
  burst is staged.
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

Hand-off views
==============

``make views`` copies the views of both levels into ``build/views/asq_lane``
and ``build/views/asq_top``, from the final layouts that the run of
``make signoff`` built and signed off, and writes ``build/views/MANIFEST.txt``,
which lists each file with its size, checksum, layout and commit.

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
   * - SDC
     - ``asq_lane_func.sdc``, ``asq_lane_shift.sdc``, ``asq_lane_ports.sdc``
     - ``asq_top_func.sdc``, ``asq_top_lanes_off.sdc``, ``asq_top_shift.sdc``,
       ``asq_top_ports.sdc``
     - ``constraints/``
   * - LEF abstract
     - ``asq_lane.lef``
     - ``asq_top.lef``
     - the final database
   * - Liberty
     - ``asq_lane_slow.lib``, ``asq_lane_typical.lib``,
       ``asq_lane_fast.lib``
     - ``asq_top_slow.lib``, ``asq_top_typical.lib``,
       ``asq_top_fast.lib``
     - func mode, one corner a session
   * - UPF
     -
     - ``asq_top.upf``
     - ``upf/``

Each Liberty view models its level in the func mode, from its final layout
and extracted parasitics, with the clock tree's own insertion and no source
latency. The lanes_off and shift modes have no model, so chip timing of those
modes needs the netlists, the SPEF and the SDC. The model writer leaves out
exceptions given with ``-through`` or ``-to`` (the false setup paths of the
lane chains' scan ports), so the models may be tighter than the block. The kit's SRAMs have typical
views only, which every corner reuses with a derate of 10% instead of 5%, so
the timing of paths through the SRAMs and every power figure are estimates.
ASAP7 has one set of extraction rules, so the three SPEF files hold the same
parasitics. The SDC files source the sign-off command's SDC helper by its
absolute path for the reference of the budgets, so a chip flow without that
command must set the reference itself (a reference pin or a clock latency).

What was run on the views
-------------------------

The views come from the layouts of the run of record ``make_signoff_01``
(commit ``53a427a``), and ``make views`` built them from that run in half a
minute. The checks below were run on the same layouts. The views themselves
were not read back into any tool.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - check
     - result
     - figures
   * - sign-off of ``asq_lane``
     - SIGNOFF PASS
     - 28 checks; setup +54.5 ps at SS, hold +10.5 ps
   * - sign-off of ``asq_top``
     - SIGNOFF PASS
     - 29 checks; setup +12.0 ps at SS, hold +10.3 ps at FF
   * - release bars of both levels (``signoff run --release``)
     - SIGNOFF PASS
     - record ``release_1_0``
   * - flat timing of the top with the lanes (``make flat-timing``)
     - pass
     - every path in func, lanes_off and shift at SS and FF; setup +7.7 ps,
       hold +11.0 ps
   * - own scripts: scan shift, reset and lanes-off simulations, layout and
       clock figures
     - pass
     - 20 chains shifted; figures in ``runs/measured.csv``
   * - chip-level timing with the Liberty views
     - not run
     -
   * - LVS of the netlist with supply pins, outside the sign-off's own LVS
     - not run
     -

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
       are estimates.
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
     - Five mutants survive at the top and four in the lane in the
       sign-off's mutant check, within its bars, and the lane pin check
       catches two of the top's (the specification, section Mutants and
       coverage). The lane clock and ``xfer_done`` are checked only at the
       lane instances' pins, by that check, not by the sign-off's testbench.
