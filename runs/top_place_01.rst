Top placement, first full-size run
==================================

The top was synthesized with the four lanes as black boxes, floorplanned, given its scan
flops and chains and placed with ``make top-place``. The lane views did not exist yet, so
the lanes stood in as an abstract written from the lane's own floorplan (134.352 by
134.46 um, its pins on their planned edges, supply pins on M6) and a Liberty model made
from the lane port budgets: every lane input needs its data 300 ps after the clock edge
and every lane output arrives 563 ps after it (the 350 ps output budget and 30 ps of
uncertainty taken from the period). Every figure that involves a lane pin is therefore an
estimate. Setup is timed at the slow corner in the func mode with ideal clocks, 30 ps
setup uncertainty and 5% derates (10% on the SRAM views), on wires estimated from the
placement. The RTL was read as it stood when the run started, and the top's RTL has
changed since.

The committed func SDC leaves the first stage of the ``lane_rst_n`` synchronizer as an
unconstrained endpoint in ``check_setup``, although its ``set_max_delay`` times the path.
The floorplan step stops on that, so this run read the SDC through a local copy that adds
``set_input_delay -clock clk 0 [get_ports lane_rst_n]``.

Floorplan
---------

The core is sized from the synthesized netlist: 5,541.5 um2 of cells and 76,074.3 um2 of
macros (the four lanes at their full outline, 72,260 um2, and the three SRAMs) over 0.52
give 156,953 um2, a square of 396.2 um, which rounds up to whole rows and sites. The lane
array and the west band are fixed, and the rest of the core goes to the other bands.

==========================  ========================================================
Part                        Size
==========================  ========================================================
Lane array                  279.504 x 279.180 um
Channel between columns     10.800 um
Channel between rows        10.260 um (the lane corners sit on the 2.16 um M4 grid)
West band                   70.224 um (SRAMs, AXI master, transfer, tile manager)
East band                   46.470 um (ring node, east neighbor stage)
North band                  58.860 um, of which the outer 20.25 um carry the neighbor bus
South band                  58.320 um (read FIFOs and consumer port)
==========================  ========================================================

Both neighbor stages are fenced at the ends of the north strip, 16.2 um wide. The
registers that drive lane inputs are fenced in front of their lane edge, inside the
channels or the bands, for global placement only.

Results
-------

==========================================  ===================================
Figure                                      Value
==========================================  ===================================
Cells after synthesis                       34,158 (12,075 registers)
Cells after placement (taps excluded)       41,069
Taps and endcaps                            7,548
SLVT share of cells                         8.4%
Die                                         400.518 x 400.680 um
Core                                        396.198 x 396.360 um
Starting utilization (cells and macros)     51.97%
Utilization after placement                 53.1%
Setup WNS / TNS at global placement         -790.8 ps / -345,731 ps
Setup WNS / TNS after repair and legalizing -850.1 ps / -112,078 ps
Failing endpoints                           1,294
Hold WNS, fast corner, ideal clocks         -5.7 ps
Global placement overflow                   0.094
Trial global route overflow                 0
Scan chains on the top's own ports          3 on clk (3,994 flops each), 1 on ring_clk (89)
==========================================  ===================================

The cell count is over the limit of 32,000 for the top already after synthesis, with
another 6,900 cells from repair. Most of the registers are the row-wide datapaths (the
producer and consumer skid buffers, the neighbor bus stages, the read FIFOs of four rows
per lane and the spill FIFOs).

Worst paths
-----------

The failing endpoints fall into four groups:

======================================  =========  ==========  =============
Group                                   Endpoints  Worst (ps)  Total (ps)
======================================  =========  ==========  =============
Lane output into top logic              493        -510.6      -65,313
Top register to lane input              67         -254.8      -6,537
Scan ports in the func mode             20         -850.1      -8,016
Inside the top                          714        -143.2      -32,212
======================================  =========  ==========  =============

Lane outputs reach logic before any register. The valid, credit and done outputs of a
lane pass the clamp and then counters, the request queue and the slot table in the same
cycle, where the budget leaves 350 ps for the clamp and the wire alone:

.. code-block:: text

   u_lane2/rd_row_valid -> u_read_assembly.g_lane.u_fifo.count       -510.6
   u_lane2/rd_row_valid -> u_tile_manager.u_queue.delivery_mask      -353.2
   u_lane2/rd_row_valid -> u_tile_manager.u_queue.deliver_ptr        -344.6
   u_lane3/wr_done_slot -> u_tile_manager.slot_words                 -270.4
   u_lane2/fl_credit    -> u_transfer.fill_credit                    -218.5

Each of these needs a register right after the clamp (``rd_row_valid``, ``rd_row_last``,
``rd_cmd_credit``, ``wr_credit``, ``wr_done_*``, ``xfer_done``, ``sp_valid``,
``fl_credit``), which the credit loops of three cycles allow.

Registers that drive the same pin of all four lanes can't reach all four within the
input budget: ``u_transfer.xfer_cmd_*`` (-254.8 ps), ``lane_reset_q`` to ``u_lane2/rst``
(-212.8 ps) and ``u_tile_manager.rd_cmd_*`` (-169.4 ps). They need one copy per lane, which the floorplan
then keeps in front of that lane.

Inside the top, ``u_tile_manager.u_queue.deliver_ptr`` and ``delivery_mask`` select the
lane whose row goes to the consumer skid buffer through some 30 levels of logic, ending
in a select net of 512 loads (-143.2 ps on 665 skid bits). ``u_tile_manager.victim_slot``
to ``u_transfer.fill_beats_left`` (-132.7 ps) reads the slot table through the victim
index and adds in the same cycle, and ``u_tile_manager.u_queue.serve_ptr`` to
``u_tile_manager.head_indexed`` (-93.2 ps) is a queue read and a tile lookup in one
cycle. Each needs a pipeline stage.

The scan ports are timed on ``clk`` in the func mode. The lane chains pass from
``u_laneN/scan_out`` straight to the top's ``scan_out`` through the clamps, and the
ring_clk chain starts at ``scan_in[19]``, so these paths cross or leave the lanes with
nothing to time them against.

Congestion
----------

A trial global route on the legalized placement, which is not saved, ended without
overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)
   M2             3178407        218918            6.89%
   M3             3932569        262579            6.68%
   M4             2962539        320989           10.83%
   M5             2935320        153780            5.24%
   M6             2042635        229655           11.24%
   M7             3888729        173714            4.47%
   Total         18940199       1359635            7.18%

The tightest spot is at the south-west corner of ``u_lane0`` (72 um, 195 um), where the
west band meets the channel between the lane rows, at 125% of what detailed routing can
fill, and 0.2% of the die is above 100%.

Checks
------

The placed netlist with its stitched chains was proved equal to the RTL with the lanes
and SRAMs compared at their pins, ``scan_en`` and ``test_mode`` held low and both clocks
listed (glitches and crossings left to sign-off). The three supply nets passed
``check_power_grid`` at the floorplan. The early sign-off run on the synthesized netlist
stopped at the ``fakeram_256x64`` model of the lane, which the top's configuration does
not list. Hold was not repaired, no clock tree was built, and the shift and lanes_off
modes were not timed.
