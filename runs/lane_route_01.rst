Lane routing, first full run
============================

The lane was taken from the clock tree of the first clock tree runs to a routed, filled
layout with ``make lane-route``, and its abstract and timing views were written with
``make lane-abstract``. The router repairs setup and hold once more on the global routes,
fills every row with filler and decap cells of all three flavours before detailed routing,
and routes M2 to M6. The final timing in the flow is read from parasitics extracted with
the platform's rules. Sign-off then ran its timing and layout groups on ``final.def``.

Global routing capacity
-----------------------

The platform's global-route derating of 25% left 20 gcell edges on M6 one track over the
derated capacity, all with free tracks, around the channel of the west bank pair, where
horizontal wires have only M5 and M6 over the SRAMs. At 20% one edge remained. At 15% the
global route ends with no overflow, and detailed routing still converges:

The global route then uses 19.1% of the routing resources with no overflow, its
tightest area, at (63.8, 44.5) um, asks for 111% of what detailed routing can fill, and
the router ends with no violation (the router's lines are among the tools' log excerpts).

==============================  ===========  ===========  ===========
Derating of M2 to M6            25%          20%          15%
==============================  ===========  ===========  ===========
Edges over derated capacity     20           1            0
Router violations at the end    0            0            0
Setup worst slack, slow corner  +94.6 ps     +99.2 ps     +94.2 ps
Hold worst slack, fast corner   +11.4 ps     +11.0 ps     +10.5 ps
==============================  ===========  ===========  ===========

Sign-off findings
-----------------

Placement, grid, routing, macros, parasitics, corners, exceptions, constraints, clocks
and the SDC passed. Three checks failed:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 11 pins over; worst rebuffer287/A 0.3902 ns (at most 0.32)
           fail port_buffers: 22 ports meet logic with no buffer or pad between: fl_valid, rd_cmd_valid, rd_credit, sp_credit, wr_valid and 17 more
   FAIL  slack        33 of 36 items passed
           fail hold/shift/SS: -0.037872 ns (at least 0), scan_en to u_bitmap_fetch.read_valid$_SDFFE_PP0P_/SE

All three come from the flow's view of ``scan_en`` and the ports. The func SDC holds
``scan_en`` at 0, so the flow timed neither its buffer tree (the slow edges are on the
tree that placement built for the 6,494 ``SE`` pins) nor the paths from it, while the
shift SDC leaves it free. Ports that drive or are driven by register logic directly had
no buffer. The next run leaves ``scan_en`` free in the layout steps and buffers every
port after the clock tree.

Power and IR drop did not run, because the bench of the lane configuration does not build
without a model of the top's staging SRAM (``fakeram7_64x256``).

Results
-------

==========================================  ====================================
Figure                                      Value
==========================================  ====================================
Setup worst slack, slow corner (flow)       +94.2 ps, TNS 0
Hold worst slack, fast and slow (flow)      +10.5 ps and +29.8 ps
Setup worst slack, func, SS (sign-off)      +103.9 ps
Hold worst slack, func, FF (sign-off)       +10.6 ps
Global route overflow                       0
Router violations                           0
Antenna violations                          0 (the kit has no antenna rules)
Cell and SRAM area                          10,443 um2, 59% of the core
Wire length                                 215,876 um
==========================================  ====================================

Not checked in this run: shift mode in the flow, drc and lvs on the GDS, power and IR
drop, and the equivalence of the routed netlist with the RTL.
