Lane sign-off, first whole run
==============================

The whole sign-off command ran on the routed lane of the lane routing run record 4, at
commit a1e7520, with its figures recorded in the sign-off figure table beforehand by a run
of the same layout. It ended in SIGNOFF PASS: every check passed or had nothing to judge.
The run took 9 minutes 46 seconds on eight cores.

The run before it, on the same layout, failed only the record check, because the open-item
list still held a row for the record under which nothing failed any more. The row was
removed and the figures were committed.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 18 s
   PASS  grid         7 of 7 items passed, 23 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  parasitics   3 of 3 items passed, 90 s
   PASS  electrical   13 of 13 items passed, 91 s
   PASS  slack        36 of 36 items passed, 93 s
   PASS  corners      11 of 11 items passed, 93 s
   PASS  lvs          7 of 7 items passed, 104 s
   PASS  crossings    4 of 4 items passed, 119 s
   PASS  macros       11 of 11 items passed, 141 s
   PASS  rtl          6 of 6 items passed, 308 s
   PASS  routing      5 of 5 items passed, 318 s
   PASS  exceptions   3 of 3 items passed, 400 s
   PASS  clocks       10 of 10 items passed, 400 s
   PASS  constrained  19 of 19 items passed, 400 s
   PASS  sdc          20 of 20 items passed, 400 s
   PASS  bench        14 of 14 items passed, 454 s
   PASS  coverage     3 of 3 items passed, 485 s
   PASS  drc          3 of 3 items passed, 496 s
   PASS  gatesim      22 of 22 items passed, 496 s
   PASS  power        3 of 3 items passed, 549 s
   PASS  mutants      2 of 2 items passed, 560 s
   PASS  ir           2 of 2 items passed, 581 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS asq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Main figures of the run:

==================================  ==================
Figure                              Value
==================================  ==================
Setup worst slack, every mode       +54.5 ps
Hold worst slack, every mode        +10.5 ps
Cells after synthesis               19,418
Die area                            19,006 um2
Cell area                           4,400 um2
Power at the workload's window      49.9 mW
Timed endpoints                     38,566
==================================  ==================

The power and IR-drop figures rest on the SRAMs' Liberty and the specification's 5 mW and
3 mW per macro, so they are estimates. The SRAM timing views are typical only, so paths
that touch them are estimates too, with the 10% derate that the command applies.
