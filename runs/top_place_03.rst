Top placement with the lane boundary registers
==============================================

The top was synthesized from the RTL that registers every lane output right after its
clamp and drives every lane input from a flop of its own for that lane (39,392 cells,
14,090 registers), and floorplanned and placed with ``make top-place``. The lanes stand
in as the views of their routed layout, now 137.754 by 137.97 um. Setup is timed at the
slow corner with ideal clocks on wires estimated from the placement, and the flow is the
one that the previous run record describes, with setup repair after placement at a
margin of 10 ps.

Timing
------

The first placement met setup in the func mode, and the chosen one in every mode. Before
the setup repair the worst path was at -212.5 ps over 762 endpoints, inside the tile
manager, and sizing, threshold swaps and 279 buffers closed them all. The lane boundary
is no longer near the limit. In the chosen placement every path into a lane input has at
least 191 ps, every path from a lane output at least 113 ps, and the scan ports at least
71 ps. The thinnest paths left are inside the tile manager, and the thinnest from a lane
output follows them:

.. code-block:: text

   u_tile_manager.u_queue.scan_ptr[*]   -> u_tile_manager.scan_indexed                  +29.7
   u_tile_manager.slot_state[*][*]      -> u_tile_manager.u_tile_table.u_ram/addr_in[*]  +56.3
   u_tile_manager.u_queue.deliver_step  -> u_consumer_port.u_skid.in_ready              +60.0
   u_tile_manager.u_queue.scan_ptr[*]   -> u_tile_manager.u_queue.scan_ptr[*]            +60.0
   u_laneN/rd_row_valid (through the clamp and the pass-through select)
                                        -> u_consumer_port.u_skid.in_ready              +113.6

The first of these runs through 20 cells from the queue's scan pointer to the indexed
flag. It is the one most likely to fail once the clock tree adds skew.

Congestion
----------

The trial route of the first placement ended with 1,245 gcell edges short of tracks, almost
all at the west mouth of the channel between the lane rows (147% at 73.0, 201.8 um). The
placer had put the read FIFOs of lanes 0 and 2 beside the two mouths of that channel and
pulled the clamps of their read rows out to them, so 129 rows of each ran along the
channel from the pins to the clamps.

The floorplan now fences each output clamp with its register at the lane edge, and the
read FIFOs (the registers one stage behind the read rows) in the south band below their
lane column. The mouth stays the tightest spot. In the route guides of that placement,
seed 1, these nets cross x = 76 um on a horizontal layer inside the channel:

==========================================================  =====
Nets                                                         Count
==========================================================  =====
lane 1 write rows, boundary flop to pin                      159
fill chunks from the staging SRAMs to lanes 2 and 3          109
spill chunks from lanes 2 and 3 to their spill FIFOs          61
write rows from the skid buffer to the lane 1 boundary flops  48
lane 0 read rows, clamp to boundary flop and FIFO             69
==========================================================  =====

The lane's own pins lie in two clusters on its north and south edges, 13 to 50 um and
90 to 120 um from its west corner, so both edges of the channel bring most of their wires
in near its west end.

Other fences were tried and dropped: the read FIFOs and the consumer skid buffer as one
south band region, and the spill FIFOs of lanes 2 and 3 in the outer bands beside the
channel between the columns.

=====================================  ========  ========  ============  ===========
Floorplan variant                      WNS (ps)  TNS (ps)  Short edges   Tightest
=====================================  ========  ========  ============  ===========
Boundary registers fenced              met       0         1,245         147%
Density 0.55 in place of 0.62          met       0         1,119         148%
Read rows and skid in one region       met       0         1,746         148%
Read FIFOs by column                   met       0         1,619         150%
Clamps fenced                          met       0         2,088         152%
Clamps and read FIFOs, seed 1          met       0         1,272         148%
Clamps and read FIFOs, seed 2          met       0         1,397         154%
Clamps and read FIFOs, seed 3          met       0         1,025         145%
Spill FIFOs in the outer bands         -1.2      -1.2      2,276         149%
=====================================  ========  ========  ============  ===========

The spread between seeds of one floorplan is as large as that between the variants, so
the remaining overflow follows from the floorplan's traffic, not from the fences. The
chosen variant is clamps and read FIFOs fenced, seed 3, which is now the default.

The trial route also routes the clock nets, which have no tree yet. Left out (every net
of more than 100 sinks is a clock net), the same placement has 830 short edges, at most
149% at 82.1, 197.2 um. The fill clock gate's net alone, whose 256 sinks lie in the west
strips of all four lanes, crosses lane 0 horizontally, where the lane leaves no
horizontal track:

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:_15580_
           comment: capacity:0 usage:1 congestion:1
           bbox = (100.3200, 243.9600) - (100.8900, 244.5300) on Layer -

Results
-------

==========================================  ==================  ==================
Figure                                      First placement     Chosen placement
==========================================  ==================  ==================
Cells after placement (taps excluded)       46,970              47,827
SLVT share of cells                         3.2%                2.8%
Die                                         411.804 x 412.020 um
Starting utilization                        51.97%
Utilization after placement                 53%                 53%
Setup WNS, slow corner, func                +42.7 ps            +29.7 ps
Setup, lanes_off and shift                  not timed           met
Hold WNS, fast corner, ideal clocks         -5.7 ps             -5.8 ps
Global placement overflow                   0.094               0.085
Trial route, short gcell edges              1,245               1,025
Tightest spot of the trial route            147%                145%
Scan chains on the top's ports              3 of 4,665 or 4,666 on clk, 1 of 89 on ring_clk
==========================================  ==================  ==================

The worst hold paths end at the neighbor bus input stage, whose inputs come straight from
the ports with an external delay of 0.

Checks
------

The chosen placement, with its stitched chains, was proved equal to the RTL with the
lanes and SRAMs compared at their pins and ``scan_en`` and ``test_mode`` held low:

The equivalence checker's verdict was equivalent, with exit status 0 (its own line is
kept with the other log excerpts in the tools folder).

``check_setup`` is clean on the placed netlist in func, lanes_off and shift. The early
sign-off run ends SIGNOFF PARTIAL with nothing failed on the synthesized netlist and on
the placed DEF, where the stitched chains let it judge whether every exception matches a
path:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 15 s
   PASS  constrained  26 of 26 items passed, 297 s
   PASS  exceptions   3 of 3 items passed, 297 s
   PASS  sdc          30 of 30 items passed, 300 s

Not done: clock tree, hold repair, routing and sign-off timing with parasitics.

Open items
----------

The channel between the lane rows carries more horizontal traffic than its 11.07 um
hold, and the 12 um limit on channels leaves no wider step on the 2.16 um grid. Lane pins
spread along the whole of the north and south edges, in place of two clusters near the
west corner, would spread the channel's own wires. The fill and spill chunks of lanes 2
and 3 have no other short way to the west band.
