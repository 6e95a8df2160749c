Top routing, first full run
===========================

The top was floorplanned, placed, given its clock tree and routed with ``make top-route``
from the netlist of the third placement record, against the lane views with spread pins
that the lane routing run record 4 describes. Global routing uses M2 to M7 with no layer
adjustment, detailed routing fills the rows first with the kit's fill and decap cells,
and the GDS is the routed DEF streamed with the cells' and the lane's own layouts. The
flow's figures are at the slow corner for setup and the fast corner for hold, on global
routes until detailed routing.

Congestion
----------

The trial route of the chosen placement had 1,025 short gcell edges, at most 145% at the
west mouth of the channel between the lane rows. Two things brought wires into that
stretch which did not need to be there. The inverter behind each scan flop that drives a
lane input was free while its flop was fenced, and the placer pushed it out of the crowded
strip to the west band, so both of its wires ran the length of the channel. The lane pins
themselves sat in two clusters near the lanes' west corners:

.. code-block:: text

   u_lane1 north: 153 loads, mean |pin x - cell x| 29.2 um
      cell x from lane corner: 0 109 10 5 20 3 60 9 ...

The floorplan now fences the buffers and inverters between a lane input and its register
with the register, and the lane spreads its north and south pins over the whole edge. The
clock enters at the middle of the west edge, which shortens the tree's trunks, and the
crossing of the two channels is a placement blockage without taps, because repair buffers
that legalization put into a soft blockage there overflowed it.

=========================================================  ==============  =============
Change                                                     Short edges     Tightest
=========================================================  ==============  =============
Chosen placement of the placement record                   1,025           145%
Inverters fenced with their flops                          408             145%
Lane pins spread                                           111             141%
Clock pin at the middle of the west edge                   0               136%
Crossing blocked, after the tree and its repair            0               134%
=========================================================  ==============  =============

Global routing at the stock adjustment of 0.15 on every layer had 6,004 short edges, so the
top routes with none. The repair on global routes added about 10,000 hold cells when it
padded the ends that already met hold, and the incremental route around them overflowed
(77 to 88 edges). It now repairs only the ends that miss (``ROUTE_HOLD_MARGIN`` of -1 ps),
which took 2,560 cells.

The router found no access point for 71 west pins of lane 2: the column step of 148.560 um
put its west edge off the M3 tracks (0.036 um pitch) that lane 0 lies on. The column step
is now a multiple of 0.144 um, and the channel between the columns is 10.854 um.

Timing
------

=========================================  ==============  ==============  ==============
Stage                                      Setup WNS/TNS   Hold WNS slow   Hold WNS fast
=========================================  ==============  ==============  ==============
Placement, ideal clocks                    met             not timed       -5.6 ps
Clock tree, before repair                  -326.9 / -1880  -105.2 ps       -73.4 ps
Clock tree, after repair                   -34.0 / -160    +17.8 ps        +9.6 ps
Global route, before repair                -36.6 / -223    -8.0 ps         -20.3 ps
Global route, after repair                 -91.7 / -251    +25.3 ps        +7.1 ps
Detailed route, extracted                  not timed       not timed       not timed
=========================================  ==============  ==============  ==============

Ten setup endpoints fail on global routes. The worst runs from a lane's read row through
its clamp and the flow-through select to the consumer skid buffer, over 150 um of wire
that goes round lane 1 with repair buffers in the west band:

.. code-block:: text

   u_lane0/rd_row_data[5] (asq_lane)                          897.1
   g_lane_out[0].u_clamp.g_bit[20].u_and/Y (AND2x2)           942.1
   load_slew24645/Y (BUFx2_ASAP7_75t_R)    slew 308.9        1083.7
   ...
   u_consumer_port.u_skid.g_entry[0].value[5]$_DFF_P_/D      1615.2   slack -91.7

The others are clock gate enables behind the consumer and AXI input ports, whose gates sit
high in the tree and see the clock about 370 ps before the mean arrival that the port
budgets count from.

Detailed routing
----------------

The first routes, with the lane's west pins on M4 and M6, ended with 1,211 violations
after 6 rounds, at the west entrance of the channel crossing and at the M6 pins of lanes
0 and 2. With the west pins on M4 alone the router stopped after 18 rounds and 740 s:

The router left 104 violations after 18 rounds, and the extraction then refused the
layout with 357 faults and kept no parasitics (the lines are among the tools' log
excerpts).

Detailed routing took 740 s of wall time and 1,687 s of processor time, with a peak of
3.4 GB.

All of the 104 lie between x = 200 and 210 um and y = 200 and 210 um, in the last 10 um of
the channel between the lane rows before the crossing, mostly end-of-line and short
markers on M2 and M4. A blockage that reached 8 um into the row channel on either side of
the crossing overflowed the global route after repair (37 edges) and was not kept. The
flow's own extraction refuses a layout with shorts, so its final timing report is missing.

Results
-------

==========================================  ======================
Figure                                      Value
==========================================  ======================
Die                                         411.804 x 412.020 um
Lane channels, across and up                10.854, 11.070 um
Cells, taps and fill excluded               70,060 and 7 macros
Design area after global route repair       90,293 um2 (54%)
Hold cells (tree step, global route)        8,273 and 2,768
Clock buffers (clk, ring_clk)               1,097 and 15
Global route overflow                       0 before and after repair
Wire length, detailed route                 981,029 um
Router violations                           104
Tool time, floorplan / place / tree         4 / 33 / 41 s
Tool time, routing step                     763 s, peak 3.4 GB
==========================================  ======================

Sign-off
--------

Sign-off ran its timing and layout groups (``--only timing,layout``) on the routed DEF and
GDS. The names that the tree step had made from the escaped names of the lane clock gates
and the staging SRAMs (``g_lane_clock\_0\_...``) broke the SPEF reader of the first try,
so ten clock nets and eight buffers of the delivered layout were renamed by a short script
after routing, with no change of geometry. The tree step now names them after the lane or
the SRAM in plain words, with different names for a buffer and its net, and has not been
run again since.

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 4 pins over; worst load_slew24715/A 0.3272 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed
   PASS  corners      14 of 14 items passed
   FAIL  slack        61 of 63 items passed
           fail setup/func/SS: -0.009291 ns, u_lane0/rd_row_data[5] to
                u_consumer_port.u_skid.g_entry[0].value[5]$_DFF_P_/D; 3 of 30202 endpoints miss
           fail setup/lanes_off/SS: -0.001215 ns, cons_ready to
                u_consumer_port.u_skid.g_entry[0].g_gated.u_gate.u_icg/ENA; 2 of 28409 endpoints miss
   PASS  macros       15 of 15 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           2 of 3 items passed
           fail drop/VDD: 11.573 % (at most 1.8), 81 mV at clkbuf_18_2__f_clk (193.968, 207.09)
   FAIL  routing      3 of 17 items passed
           fail rules/Short/M2: 21 in routing/violations.txt: _11066_ and net28073 at 207.711 203.769 um, ...
           fail rules/Lef58EolKeepOut/M4: 33 in routing/violations.txt: VDD and _22048_ at 207.728 203.289 um, ...

=============  ==============  ==============  ==============
Mode, corner   Setup WNS       Hold WNS        Output setup
=============  ==============  ==============  ==============
func, SS       -9.3 ps         +19.7 ps        +79.8 ps
func, TT       +114.5 ps       +11.2 ps        not read
func, FF       +179.5 ps       +3.8 ps         not read
lanes_off, SS  -1.2 ps         +21.7 ps        not read
lanes_off, TT  +114.5 ps       +12.9 ps        not read
shift, SS      +4,861 ps       +19.7 ps        not read
=============  ==============  ==============  ==============

The router's checker found 125 markers, all between x = 196 and 210 um and y = 200 and
210 um, and the trace found 36 shorts there on M2. The extracted timing is far better than the flow's estimate on global routes (-91.7 ps),
and the worst path is the same flow-through read row. The IR drop fails on VDD in the
channel between the lane rows: the power straps of M8 and M9 over the lane array carry
VDD_LANE, so the always-on cells of that channel are fed from the bands through the lower
straps alone.

Not checked
-----------

This layout was synthesized from the RTL of the third placement record. The top's RTL has
changed since (consumer port, AXI master, tile manager), and a run of the same flow from
synthesis on it met no overflow before repair on global routes (setup -191.9 ps, hold
-48.2 ps at the fast corner) but overflowed after repair (37 edges), so it has no routed
layout. The routed netlist was not proved equal to the RTL, only the func mode was timed
in the flow, and sign-off's clocks, constraints, exceptions and SDC checks had not ended
when this record was written. The lane's sign-off was not run again on its new pins.
