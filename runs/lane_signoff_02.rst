Lane sign-off, second whole run
===============================

The lane's layout is that of its first whole run, but the bench that it shares with the
top has grown (three directed cases) and the top's RTL has changed (enables on the
consumer port and the AXI write FIFO), and both are inputs of the lane's run. The whole
sign-off command therefore ran again on the lane, with ``--record``, and ended in SIGNOFF
PASS with 27 checks passed. Its figures equal those of the first run, so the sign-off
figure table did not change.

A run before it also passed, but the lane was then placed and routed again by mistake
from a shell that held the top's settings (routing record 4 of the top, section
Incident). The lane was built again from a clean environment to the same DEF and views,
its GDS is now streamed without time stamps, and this run is on that GDS.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS asq_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  ============
Figure                      Value
==========================  ============
Setup at SS                 +54.5 ps
Hold at FF                  +10.5 ps
IR drop from the M6 pins    0.54%
Power                       49.9 mW
Placed cells                23,468
Utilization                 58.7%
Lines and branches covered  100%, 100%
Mutants caught              27 of 30, 19 of 20
==========================  ============

The run took about 20 minutes on four cores. The lane's IR drop and power rest on the
typical-only SRAM views and the SRAM power figures of the specification, so they are
estimates.
