Consumer port and write FIFO on enables
=======================================

The routed top of run C (routing record 2) missed setup only at clock gate enables that
a port handshake drives. Their path, as sign-off timed it at SS:

.. code-block:: text

   clock network delay (propagated)          633.9
   input external delay                      420.0   1053.9   cons_ready
   ...                                               1186.2   u_consumer_port.u_behind_gate.u_icg/ENA
   clock network delay (propagated)          279.8   1222.8   u_consumer_port.u_behind_gate.u_icg/CLK
   library setup time                        -66.7   1126.1
   slack                                                       -60.1 (flow, after the tree)

The port budget counts from the registers' mean clock arrival, while the gate's clock pin
sits about 350 ps ahead of it, high in the tree, so the enable had about 80 ps for its
wire and logic. The AXI write FIFO had the same shape behind ``axi_wready`` (500 ps
budget).

Fix
---

The consumer port's two entries (the port register and the row behind it) and the AXI
write FIFO's three entries now load through enables, and synthesis is kept from gating
those registers again (it had put 446 gates of six bits each on them when only the RTL
gates were taken out). The path then ends at a register's D pin, at the mean clock
arrival. Synthesis grows from 39,259 to 41,083 cells, with 498 clock gates against 506.
Every bench run passes on the changed RTL.

==================================  ============  ============
Figure                              Run C         Enables
==================================  ============  ============
Setup after the tree                -140.5 ps     -49.1 ps
Setup after global route repair     -75.2 ps      +0.4 ps
Setup, extracted (final)            -44.2 ps      +6.1 ps
Hold at FF, extracted (final)       +3.8 ps       +9.2 ps
Router violations                   0             0
Design area (final)                 90,374 um2    90,370 um2
Sign-off setup, func SS             -56.3 ps      +1.3 ps
Sign-off hold, func FF              -0.2 ps       +8.1 ps
Sign-off slew pins over             15            0
==================================  ============  ============

``signoff run --only slack,electrical`` passes 63 of 63 and 19 of 19 items. The worst
setup path at SS now runs from a lane's spill chunk register to the spill FIFO count
(+1.3 ps), and the worst hold at FF ends in the AXI read skid (+8.1 ps).

Not checked
-----------

This layout has the power grid of routing record 2, whose IR drop fails; the other
sign-off checks were not run on it.
