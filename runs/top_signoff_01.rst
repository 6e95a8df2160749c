Top sign-off, first whole run
=============================

The whole sign-off command ran on the top of routing record 5 (run ``top_route_05``,
commit b39318a, RTL of commit a8b2dcd), after the lane's second whole run, with
``--record``. It ended in SIGNOFF PASS: 29 checks passed and the rest had nothing to
judge. The run took 49 minutes on twelve jobs, two thirds of it in the DRC deck.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    19 of 19 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           3 of 3 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       24 of 24 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS asq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Two whole runs before it did not end. The first, on the layout with three straps a
bundle, failed the structure check on 76 fixed AXI outputs and three unread response
inputs, which are now listed with their reason, and read the lanes' power as zero in its
IR check because the lane's own run was being written at the same time; it was stopped.
The second, on the layout of routing record 4, passed IR drop, routing, LVS and the logic
checks but missed seven slews and one hold end, which routing record 5 mended; it was
stopped before its DRC ended.

==================================  ======================
Figure                              Value
==================================  ======================
Setup at SS, func                   +17.8 ps
Hold at SS and FF                   +5.3 ps, +5.5 ps
Setup at SS, lanes_off              +30.1 ps
Port register skew at SS (clk)      25.3 ps (at most 47.2)
Clock pin slew at TT                48.9 ps (at most 60)
IR drop VDD, VDD_LANE, VSS          0.74%, 1.21%, 1.40% (at most 1.8)
Power of the workload               253.2 mW, with 49.93 mW for each lane
Placed cells, top                   67,323
Utilization                         54.3%
Wire length                         1,012,205 um
Router violations, DRC              0, pass
Mutants caught                      27 of 30, 17 of 20
Lines and branches covered          99.9%, 99.7%
==================================  ======================

The DRC deck ran on 353 of the die's 1,764 windows, as the command draws them, and
580,397 markers lie in 16 rules that stock blocks break too, which it does not judge. The
power and IR drop rest on the SRAMs' typical views and the specification's SRAM power
figures, and on the lanes' power from their own run, so they are estimates. The rtl
check rests on 20,000 random cycles for three compare points of the tile manager.
