Lane routing, deeper input and fill FIFOs
=========================================

The lane RTL changed under the flow: the write input FIFO and the fill FIFO went from 4
to 8 entries, and the look-ahead and spill credit counters now start at 5. The flow ran
again from synthesis with no change of script or setting, and sign-off ran its timing,
layout and decks groups on the result. The RTL was read from the working tree on top of
commit 8aa97e4, before the change was committed.

The deeper FIFOs add 818 registers, and the core grows with the cell area at the same
starting utilization:

==========================================  ===================  ===================
Figure                                      Second run           This run
==========================================  ===================  ===================
Cells after synthesis                       18,117               19,423
Registers                                   6,494                7,312
Die                                         135.702 x 135.810    137.754 x 137.970
Setup worst slack, slow corner (flow)       +46.9 ps             +48.0 ps
Hold worst slack, fast corner (flow)        +11.6 ps             +11.3 ps
Setup, func, SS (sign-off)                  +59.8 ps             +56.4 ps
Hold, func, FF (sign-off)                   +11.5 ps             +10.8 ps
Hold, shift, SS (sign-off)                  +29.5 ps             +25.4 ps
Clock skew, port skew (sign-off)            39.7, 27.5 ps        31.9, 19.0 ps
Clock slew, typical (sign-off)              32.8 ps              31.9 ps
Hold buffers, clock tree step               1,439                1,151
Global route overflow                       0                    0
Router violations                           0                    0
Cell and SRAM area                          10,477 um2           10,772 um2
Wire length                                 217,741 um           222,477 um
==========================================  ===================  ===================

The worst setup path now lies inside the bitmap fetch, from the command FIFO's read
pointer to its count:

.. code-block:: text

   setup/func/SS 0.056414 ns (at least 0), u_bitmap_fetch.u_command_fifo.read_pointer[0]$_SDFF_PP0_/QN to u_bitmap_fetch.u_command_fifo.count[2]$_S
   hold/func/FF 0.010846 ns (at least 0), u_transfer.words[0]$_SDFFE_PP0P_/QN to u_transfer.words[4]$_SDFFE_PP0P_/SI

Sign-off passed placement, grid, routing, macros, parasitics, corners, slack, electrical,
clocks, constraints, exceptions, the SDC, drc (40 of 196 windows, 16,843 markers in the
rules that stock blocks break too) and lvs. Power and IR drop stopped as before, on the
missing model of ``fakeram7_64x256`` in the lane configuration's bench.

The lane's outline moved from 135.702 x 135.810 um to 137.754 x 137.970 um, so the top's
lane array has to be laid out again from the new abstract. Not checked: power and IR
drop, and the equivalence of the routed netlist with the RTL.
