Top repair on extracted routes for sign-off's slews and hold
============================================================

The layout of routing record 4 (four straps a bundle, lane stubs every 3.125 um, run
``top_route_04c``) passed sign-off's IR drop (VDD 0.74%, VDD_LANE 1.21%, VSS 1.40%),
routing and the other layout checks of a whole run, but missed two timing items:

.. code-block:: text

   fail slew/func/SS: 7 pins over; worst rebuffer24/A 0.3371 ns (at most 0.32), g_lane_out[3].u_clamp.g_bit[11].u_and/B 0.337 ns
   fail hold/func/FF: -0.000286 ns, u_transfer.fl_data[243]$_DFF_P_/QN to g_lane_out[3].spill[62]$_DFF_P_/SI; 2 endpoints

Cause
-----

The slow pins are on the tree that carries the clamp enable, which the functional
constraints hold constant (``lane_iso_en`` at 0). The flow's timer propagates no slew
through a constant net, so its repair never saw them, while sign-off judges the slews of
every net in every mode. One INVx1 drove 20.7 fF there. The hold miss is on a scan path
at FF, 6 ps worse in sign-off than in the flow's own reading.

Fix
---

The repair stage on the extracted routes (a stage of its own, which reruns alone) now
lifts the case analysis on ``lane_iso_en``, with its paths left untimed as they are in the
functional mode, works to a 290 ps slew limit and keeps 12 ps of hold in hand. A first
try without the false path timed the clamp paths from the pin, which the mode never
times, at -1,689 ps and was thrown away. The repair then found 101 pins over the tighter
limit on the extracted routes and mended all of them.

==================================  ============  ============
Figure                              Before        After
==================================  ============  ============
Flow setup, extracted (final)       +21.0 ps      +20.9 ps
Flow hold at FF (final)             +5.7 ps       +12.1 ps
Sign-off slew pins over at SS       7             0
Sign-off hold, func FF              -0.3 ps       met
Sign-off slack items                60 of 63      63 of 63
Sign-off electrical items           16 of 19      19 of 19
==================================  ============  ============

The project's own checks on this layout: the scan shift through all 20 chains, the
four-state reset simulation and the lanes-off simulation pass, and flat timing between
registers is met in every mode (+23.4 ps setup at SS, +11.0 ps hold at FF). Flat port
paths read -11.0 ps of setup at SS against a reference that averages the lanes'
registers too, which sit 31 ps after the top's at SS; the top's sign-off judges them
against its own registers and passes.
