Top clock tree and timing repair
================================

The top's clock tree was built with ``make top-cts`` on the placement that the routing run
record describes. The tree for ``clk`` takes the registers and the 506 clock gates of the
top. The three SRAMs leave the clock net before the tree is built and hang on the
register tree afterwards, as in the lane flow. The four lane clock gates leave the tree
as well, and each gets two buffers of its own from a tap in the tree. Clock wires are
estimated on M5, the constraints are read again with ``clock_tree_built`` set, and setup
is repaired at the slow corner and hold at both corners with a margin of 10 ps. The
figures below are the flow's own, at the slow corner for setup and the fast corner for
hold unless a table says otherwise.

Lane clocks
-----------

A lane's view puts 265 to 330 ps of its own tree behind its clock pin at the slow corner.
Left on the tree, the lane clock gates ended up at its leaves, and the builder balanced
them by delaying every register of the top by that insertion delay:

.. code-block:: text

   latency 336.8 to 726.3 ps, skew 389.5 ps, largest slew at a register 50.5 ps
   clk reaches a clock gate 468.8 ps before its last register
   u_lane0/clk 353.6 ps, top registers 700 to 750 ps (slow corner, after repair)

(The tree builder's own lines are among the tools' log excerpts.)

The gates now stand beside their lane's clock pin, where the gate's weak output has only a
short wire to drive. The buffer pair of each gate starts at a tap that is chosen on a
trial global route, so that the lane clock pin arrives the lane's insertion delay
(``LANE_CLOCK_INSERTION``, 330 ps) ahead of the mean arrival at the top's registers. On the
placement estimate the tree looked shorter than it routes, which is why the tap is read
off global routes:

.. code-block:: text

   u_lane0 clock fed from clknet_4_0_0_clk, 97.3 ps later wanted
   u_lane1 clock fed from clknet_4_0_0_clk, 103.2 ps later wanted
   u_lane2 clock fed from clknet_5_0_0_clk, 110.1 ps later wanted
   u_lane3 clock fed from clknet_5_0_0_clk, 111.6 ps later wanted
   mean register clock arrival 726.4 ps on the trial route

Depth of the tree
-----------------

With the stock settings the tree came out at 630 to 650 ps and every corner ran out of
hold buffers. LVT clock buffers, a slew aim of 70 ps at the slow corner (about 50 ps at
typical) and the clock pin in the middle of the west edge brought the placement estimate
down to 418 to 443 ps. On global routes that tree reached 666 to 795 ps, because trunks
that the builder drew across the lanes have to go round them, and some of them had slews
of over 300 ps:

.. code-block:: text

   clknet_leaf_17_clk   slew 349.9 ps, bounding box 264.1 um, BUFx16f_ASAP7_75t_L, fanout 5
   clknet_5_0__f__15578_ slew 307.0 ps, bounding box 202.0 um, BUFx12f_ASAP7_75t_L, fanout 5

A buffer at least every 80 um (``CLOCK_BUFFER_DISTANCE``) makes the tree deeper on the
estimate but keeps it the same on global routes. The tree's default non-default rule
doubled the spacing of its upper levels in the crossing of the channels, which overflowed,
so the tree is built without one.

Hold at the ports
-----------------

The port budgets count from the mean clock arrival, and the 5% derates of the whole tree
fall on one side of every port path, so each input and output needs 50 to 70 ps of hold
delay. Buffers alone took over 12,000 cells, hit the repair's limit and left hold failing.
The kit's delay cells (``HB1xp67`` to ``HB4xp67``) are free for hold repair only, which
met hold with 7,000 to 8,300 cells. The ``scan_en`` setup paths are false in the layout
session, because their setup belongs to the shift mode at 10 ns and the enable's tree
missed the 0.943 ns clock by 1.6 ns.

Results
-------

======================================  ================  ================  ================
Figure                                  Stock tree        Gates from root   Chosen
======================================  ================  ================  ================
Clock buffers, LVT share                RVT               RVT               LVT
Latency of clk, placement estimate      336.8 - 726.3 ps  629.3 - 652.7 ps  623.9 - 642.1 ps
Skew of clk, placement estimate         389.5 ps          23.4 ps           18.2 ps
Path depth                              not kept          11 - 14           19 - 23
Latency of ring_clk                     374.7 - 375.4 ps  374.5 - 375.2 ps  314.9 - 315.7 ps
Hold cells added                        12,610 (limit)    12,549 (limit)    8,273
Setup WNS / TNS, slow, after repair     -1,238 / -1.59e6  -146.6 / -997.5   -34.0 / -159.7
Hold WNS, slow, after repair            -43.7 ps          -28.7 ps          +17.8 ps
Hold WNS, fast, after repair            -44.5 ps          -34.4 ps          +9.6 ps
Design area                             89,919 um2        89,936 um2        89,501 um2
======================================  ================  ================  ================

The first column still timed the ``scan_en`` paths at 0.943 ns, which accounts for most of
its setup miss. The chosen tree took 41 s of tool time in the step, at a peak of 1.7 GB.
The setup misses left after the step are clock gate enables and consumer skid entries,
which the repair on global routes takes on; that step is described in the routing run
record.

Not checked
-----------

Only the func mode was timed in the flow, with ``scan_en`` left free. Clock pin slew at the
typical corner, port skew and the lanes' balance at the fast corner were not read from
sign-off, since its extraction refused the routed layout. The tap for the lane clocks
follows one trial global route, and the routed tree can differ from it.
