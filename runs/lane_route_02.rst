Lane routing, scan enable and port buffers
==========================================

The first routed lane failed sign-off on the slew of the ``scan_en`` tree, on 22 ports
without a buffer and on hold from ``scan_en`` in the shift mode. This run makes two
changes and is otherwise the first one, on the same RTL and settings.

The layout steps read the func SDC and then lift its case analysis on ``scan_en``
(``read_constraints`` in ``read.tcl``). Repair then sees the enable's buffer tree and
the paths from it, for setup against the func period and for hold, and sign-off still
holds ``scan_en`` at its value in each mode. ``cts.tcl`` also runs ``buffer_ports`` once
the tree and the chains stand, which put 242 input and 215 output buffers in.

Timing before and after
-----------------------

Timing repair in the clock tree step now starts from the enable's slow tree, 14 slew and
load violations and 331 ps of negative setup slack on the ``SE`` paths, and ends met:

.. code-block:: text

   slow  setup worst  -331.7 tns -304556.9   hold worst   -66.2 tns  -46782.0
   slow  setup worst    31.2 tns       0.0   hold worst    27.3 tns       0.0
   fast  setup worst   233.1 tns       0.0   hold worst     9.9 tns       0.0

The worst routed path runs from the write queue's head register through a 46-load
inverter and its buffer to ``u_transfer.buffer_count[1]``, and keeps 47 ps.

==========================================  ==============  ==============
Figure                                      First run       This run
==========================================  ==============  ==============
Setup worst slack, slow corner (flow)       +94.2 ps        +46.9 ps
Hold worst slack, fast corner (flow)        +10.5 ps        +11.6 ps
Setup, func, SS (sign-off)                  +103.9 ps       +59.8 ps
Hold, func, FF (sign-off)                   +10.6 ps        +11.5 ps
Hold, shift, SS (sign-off)                  -37.9 ps        +29.5 ps
Pins over the slew limit (sign-off)         11              0
Ports without a buffer (sign-off)           22              0
Clock skew, port skew (sign-off)            37.5, 26.6 ps   39.7, 27.5 ps
Clock slew, typical (sign-off)              33.3 ps         32.8 ps
Hold buffers, clock tree step               1,637           1,439
Global route overflow                       0               0
Router violations                           0               0
Cell and SRAM area                          10,443 um2      10,477 um2
Wire length                                 215,876 um      217,741 um
==========================================  ==============  ==============

Sign-off
--------

With ``--only timing,layout`` every check passed but power and IR drop, which still
stop because the lane configuration's bench lacks a model of ``fakeram7_64x256``.
``--only decks`` then passed drc (40 of the 196 windows, with 15,332 markers in the rules
that stock blocks break too) and lvs (metal and vias traced to every pin, the SRAMs as
their LEF pins).

Runtimes on four cores, pinned, were about 15 s for floorplan and placement, 8 s for the
clock tree, 25 s for routing with repair and fill, 5 s for the GDS merge and 3 s for each
timing view. The largest layout step, routing, peaked at 1.2 GB. Sign-off took 5 min 43 s
for timing and layout and 5 min for the decks.

Not checked: power and IR drop, the equivalence of the routed netlist with the RTL, and
the other sign-off groups (function, logic, project).
