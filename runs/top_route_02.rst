Top routing from the committed netlist
======================================

The layout of the first routing record came from an older top netlist. From the
committed netlist (39,259 cells) the same flow overflowed global routing by 37 edges after
repair, all within 8 um west of the channel crossing, and that layout was never routed
in detail. Three runs of ``make top-route`` followed, from that netlist with the new
power grid of the specification (section Power grid and IR drop) and a core kept at
407.484 by 407.700 um. The figures are the flow's, at the slow corner for setup and the
fast corner for hold.

Cause
-----

The cells at the west mouth of the crossing were mostly repair buffers, 82 from setup
repair and 53 from slew repair, in a 15 um stretch of the row channel:

.. code-block:: text

   36 g_lane_out[*].u_clamp.g_bit[*].u_and      drivers of the buffers at the mouth
    2 g_lane_out[*].spill[*]
   26 u_read_assembly.g_lane[*].stage[*]

They buffered the northern lanes' read rows on their way to the read FIFOs and the
consumer port in the south band. No buffer can stand over a lane, so the repaired nets
left the row channel through the crossing and ran down the column channel, and their
buffers gathered at the last free sites before the crossing. Only 60 nets passed the
crossing from west to east, which is not what filled it.

Runs
----

Run A marks every net of at most 12 pins that has pins on both sides of a lane as not to
be buffered, right after global placement, so that it runs straight over the lane on M7.
It routed with no overflow after repair and no router violation, but the rule also caught
a gated clock net (``clockgate$_78``, whose six registers stand at the edges of two
lanes), which the tree could then not buffer: 751 ps of slew at its gate output. Nets at
the crossing that went round the congestion took 60 fF of wire and missed by up to
101.9 ps.

Run B adds routing blockages on M2, M4 and M6 over the crossing, so that the east lanes'
west-edge ports reach the west band through the north and south bands. The longer
routes cost timing (-81.6 ps and a TNS of -1,287 ps after repair on global routes,
against -58.0 and -160.4 in run A) and detailed routing still had 13 violations after
its fifth round, so the run was stopped and the blockages dropped.

Run C keeps clock nets out of the rule (119 nets cross a lane unbuffered) and adds the
repair stage on the extracted routes.

==================================  ============  ============  ============
Figure                              Run A         Run B         Run C
==================================  ============  ============  ============
Setup after the tree                -72.2 ps      -115.4 ps     -140.5 ps
Setup after global route repair     -58.0 ps      -81.6 ps      -75.2 ps
TNS after global route repair       -160 ps       -1,288 ps     -282 ps
Overflow after repair               0             0             0
Router violations                   0             not finished  0
Setup, extracted (final)            -101.9 ps                   -44.2 ps
Hold at FF, extracted (final)       +4.4 ps                     +3.8 ps
Slew or load violations (final)     30                          0
Design area (final)                 90,227 um2                  90,374 um2
==================================  ============  ============  ============

Detailed routing now takes about 90 s of wall time on 8 threads.

Sign-off
--------

``signoff run --only timing,layout`` on run C: placement, grid, parasitics, corners,
macros, power and routing pass (no router marker, open or short). Three checks fail:

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.056268 ns, cons_ready to u_consumer_port.u_head_gate.u_icg/ENA; 6 endpoints
                 hold/func/FF: -0.000212 ns, u_tile_manager.rd_cmd_rows[17] to rd_cmd_rows[18]/SI
   FAIL  electrical   slew/func/SS: 15 pins over; worst load_slew20410/A 0.3236 ns (at most 0.32)
   FAIL  ir      drop/VDD: 2.0184 %, drop/VDD_LANE: 5.4616 %, drop/VSS: 4.565 % (at most 1.8)

Every setup miss ends at the enable of a clock gate that a port handshake drives
(``cons_ready`` into the consumer port, ``axi_wready`` into the AXI write FIFO). The
next record takes them up. The IR drop is taken up in the record after it.

Not checked
-----------

Runs A and B were made from working copies of the flow scripts that differ from the
committed ones as described; only run C's scripts were committed. The decks, the logic
checks and the function checks were not run on these layouts.
