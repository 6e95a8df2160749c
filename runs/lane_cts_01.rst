Lane clock tree, first runs
==========================

The lane was synthesized again at ``LOOKAHEAD_DEPTH`` 12, placed with ``make lane-place``
and given its clock tree, timing repair and legalization with ``make lane-cts``. Both
corners are loaded in every step. The tree is built with clock wires priced on M5, a slew
aim of 50 ps and a skew limit of 30 ps, and the SDC is read again once the tree stands,
so that the port budgets count from the tree's mean arrival. Setup is then repaired with
a 10 ps margin and hold at both corners with a 10 ps margin. Times below are from wires
estimated on the placement.

Placement at the new depth
--------------------------

==========================================  ===================
Figure                                      Value
==========================================  ===================
Cells after synthesis                       18,117
Registers                                   6,494 (all SDFH after the swap)
Clock gates                                 103
Die                                         135.702 x 135.810 um
Starting utilization (cells and SRAMs)      52.85%
Setup, slow corner, ideal clocks            met, worst +25.1 ps
Hold, fast corner, ideal clocks             -5.7 ps / -416 ps
Trial global route                          no overflow, tightest spot 118%
==========================================  ===================

The die is 1.4 um wider and higher than at depth 8, so the top's lane outline has to
follow.

The tree
--------

The tree builder gives the SRAMs a macro tree of their own unless their clock pins are
off the clock net, so ``cts.tcl`` disconnects the five SRAM clock pins before the tree is
built and hangs each one on the register tree afterwards. The first try gave each SRAM a
copy of the nearest ungated leaf buffer, fed from that buffer's input. The 25 fF SRAM
clock pin made that copy slow, and the SRAMs were clocked about 55 ps after the registers:

.. code-block:: text

     7   20.6   36.2   32.0 1214.5 ^ clkbuf_leaf_26_clk/Y (BUFx12f_ASAP7_75t_R)
     1   25.5   58.9   72.6 1287.1 ^ u_bank0.u_ram_clock_buffer1535/Y (BUFx8_ASAP7_75t_R)
                44.5    2.7 1289.8 ^ u_bank0.u_ram/clk (fakeram_256x128)

Each SRAM now gets a ``BUFx16f`` fed from two levels above the nearest ungated leaf. At
the slow corner the banks are clocked 25 to 30 ps after the registers' mean (351 against
323 ps, midway between early and late) and the bitmap memory 15 ps before it.

The tree itself has 577 buffers on nine levels, a latency of 328 to 345 ps at the
registers and 17 ps of skew by the builder's count. The clock gates are reached up to
174 ps before the last register, which the reports count as skew.

Hold and the scan chains
------------------------

Most hold repair went into the scan chains. They were stitched by location after global
placement, so neighbours in a chain often sit on different leaves and branches of the
tree, and 1,932 hold buffers were put in front of ``SI`` pins. ``cts.tcl`` therefore
stitches the chains again once the tree stands, with each flop sorted at the centre of
its clock net. The flops of one leaf then follow each other, the chains keep their bands
and their ends at the west edge, and only the steps between leaves see skew. A check at
the end of the stage follows each chain from ``scan_in`` to ``scan_out`` through the
buffers and inverter pairs that repair adds.

=====================================  ===========  ===========  ===========
After clock tree and repair            Leaf copy    Root buffer  Root buffer,
                                                                 chains by leaf
=====================================  ===========  ===========  ===========
Setup worst slack, slow corner         +4.2 ps      +2.7 ps      +26.2 ps
Hold worst slack, fast corner          +3.7 ps      +3.8 ps      +3.6 ps
Hold worst slack, slow corner          +28.6 ps     +28.5 ps     +28.3 ps
Hold buffers                           4,142        3,503        1,637
Cell and SRAM area                     10,558 um2   10,498 um2   10,375 um2
=====================================  ===========  ===========  ===========

The rest of hold repair is on paths from input ports. Their minimum input delay of 0 is
counted from the mean arrival, and the launch is timed early and the capture late, so a
port that goes straight to a register misses by about 75 ps at the slow corner before
repair:

.. code-block:: text

                      289.0  289.0   clock network delay (propagated)
                        0.0  289.0 v input external delay
     4    2.5   20.3    7.5  296.5 v fl_data[28] (in)
                      357.9  357.9   clock network delay (propagated)
                             -75.3   slack (VIOLATED)

Unchecked here
--------------

The shift mode is not timed in the flow, and no sign-off check ran on this stage. The
fast corner's hold is repaired to +3.6 ps rather than the 10 ps asked for, and routing
repairs it again.
