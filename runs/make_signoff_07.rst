Clean make signoff of release 1.5
=================================

``make signoff RECORD=--record JOBS=12`` ran in a fresh clone of commit ``b9bc770`` with
``build/`` linked to an empty folder. It synthesized, placed, routed and streamed both levels
from ``rtl/``, ran the sign-off command on the lane and then on the top, and then the project's
own checks, in 90.3 (from 03:30 to 05:00, beside the landing check and a trial sign-off) minutes. The synthesized netlists are release 1.4's; the lane's layout
differs from release 1.4's only by its hold repair (record ``clock_02``), and the top's from its
placement on, because the lane's timing views changed. The top's layout is the same as trial T5 of
record ``clock_02``, which is not in that record's table because it ran after it: T2 to T4 built
the ring clock's tree on its own and got a tree of 549 to 916 ps, and T6 with one delay buffer
stopped on a lane 32.6 ps early.

.. code-block:: text

   SIGNOFF PASS asq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  goals        4 of 5 items passed
           fail power_mw: 204.69 (at most 202.7) [open: ...]
   SIGNOFF OPEN asq_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   scan shift lane: PASS
   reset simulation lane: PASS
   scan shift top: PASS
   reset simulation top: PASS
   lanes-off simulation: PASS
   flat timing: PASS
   the top and four lanes: 7401 hold cells, within the goal of 10239
   top clock insertion at SS: 439.2 ps, within the goal of 455
   FAIL top clock skew at SS: 67.8 ps, over the goal of 66
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, test_mode=0
   make: *** [Makefile:54: signoff] Error 1

The top's goals check failed on the power goal alone, which is on the pending list, so its
verdict is SIGNOFF OPEN. Every own check passed but ``make clock-goal``, which fails on the
top's skew, 1.8 ps over its goal, so ``make signoff`` ended with status 1. Both misses are on the
pending list. Sign-off's setup at SS is +19.1 ps at the top and +117.2 ps in the lane, and hold
at FF +8.0 ps and +6.4 ps (+32.0 ps at SS at the top), above the bars of +15 ps and +5 ps in every
mode. The flat timing reads +15.4 ps of setup at SS on the W data FIFO, just above the bar, and
+12.0 ps of hold at FF. Sign-off's equivalence of netlist and RTL proves the 39 copies of clock
gates, and its clocks check holds the port registers within 47.2 ps and the clock pins' slew at TT
within 60 ps (45.3 ps).

Clock trees
-----------

From ``make measure-top``, ``make measure-lane`` and ``make clock-split`` on the final layouts.
The skew and insertion are over the registers alone; release 1.4's were measured again without the
SRAM pins (record ``clock_01``).

.. code-block:: text

                                            release 1.4         release 1.5
   top, mean insertion SS / FF ps           535.0 / 326.1       439.2 / 283.3
   top, latest register SS / FF ps          623.2 / 383.9       489.6 / 334.1
   top, skew SS / FF ps                     109.4 / 77.8         67.8 / 70.7
   top, port register offset SS / FF ps      20.8 / 16.1         22.8 / 19.5
   top, clock tree buffers and gates        949 and 493         552 and 525
   lane, mean insertion SS / FF ps          274.2 / 158.3       273.8 / 158.0
   lane, skew SS / FF ps                     23.2 / 13.8         22.8 / 13.6
   ring_clk, mean insertion SS ps            326.4               332.3

On sign-off's parasitics (``make clock-split``) the top's registers come at 447.9 ps at SS, 68.5 ps
apart, and 290.8 ps at FF. The lanes are fed from the root and from the two delay buffers ahead of
the top's tree (74.2 ps at SS), and their registers come 1.4 to 18.2 ps after the top's mean at SS
and 8.8 to 20.5 ps before it at FF; release 1.4's came 37 to 43 ps before it at SS. The producer
path's gates, now 14 with the copies and on 7 leaves, bring their groups within 45.1 ps of each
other at SS (89.5 ps in release 1.4): the lane registers' copies for lanes 1 and 3 come latest, at
472.0 and 477.6 ps. The latest groups of the top are two of the read assembly's entries, at 495.4
and 483.9 ps. Of the port budgets' reference registers, timed on sign-off's parasitics, the
layout's comes 2.2 ps after sign-off's at SS and 1.4 ps at FF, and the flat timing's 2.7 and
0.4 ps (17 ps at SS in release 1.4, record ``hold_03``).

Hold cells
----------

``make hold-census`` classes every hold cell by the worst hold path that it serves, at FF in the
func mode.

.. code-block:: text

   class                  release 1.4   release 1.5
   producer inputs              1,868         1,281
   neighbor bus inputs          1,099         1,129
   AXI inputs                   1,160           979
   register to register         1,024           934
     of them skid to head         263           589
     of them head to lanes        756            90
   lane to top                    747           310
   SRAM pins                       72           111
   scan shift                     136           105
   others                           5            12
   top, all                     6,111         4,861
   lane, all                    1,032           635
   top and four lanes          10,239         7,401

The lane registers no longer wait on a shared leaf, so the paths from the head to them lost 666
cells, and the paths from the skid to the head, whose gates now hang on leaves of their own, took
326 more. The lane to top paths lost 437 cells with the lanes fed where their registers meet the
top's mean. The lane's own cells fell by 397, of which 30 came from its new repair on the extracted
routes.

Power
-----

``make power-breakdown`` on this run's layouts and sign-off, by class, at TT with the workload's
activity.

.. code-block:: text

   class at the top                       release 1.4          release 1.5
   clock tree buffers and inverters       949   6.611 mW       566   6.178 mW
   clock gates                            493   0.237 mW       525   0.360 mW
   registers, clock pins               14,086   8.392 mW    14,086   8.393 mW
   registers, data                     14,086   4.007 mW    14,086   4.074 mW
   combinational logic                 26,372   2.314 mW    26,229   2.241 mW
   hold buffers                         6,111   1.063 mW     4,861   0.830 mW
   slew and capacitance fixes          10,738   7.047 mW     9,489   5.969 mW
   repeaters                            5,933   4.419 mW     6,098   4.567 mW
   port buffers                         2,659   1.845 mW     2,668   1.724 mW

   standard cells alone          power_mw  fixed SRAM  SRAM Liberty  cells and SRAM Liberty  cells alone
   asq_top, own                    44.567       9.000         0.960                  35.567       34.607
   asq_lane, each of 4             40.031      23.000         5.564                  17.031       11.468
   asq_top, 4 lanes included      204.693     101.000        23.215                 103.693       80.477
   goal of the standard cells alone, asq_top, 4 lanes included: at most 78.500 mW, missed by 1.977 mW

The breakdown is within -0.10% of ``power_mw`` at the top and -0.55% in the lane. The standard
cells alone fell from 82.40 to 80.48 mW, 1.98 mW over the goal of 78.5 mW, and the top's
``power_mw`` from 206.62 to 204.69 mW against its goal of 202.7 mW, so both goals stay open. At
the top the tree lost 383 buffers and 0.43 mW, the hold buffers 0.23 mW, and the slew and
capacitance fixes 1,249 cells and 1.08 mW, since the shallower tree left repair less to mend. The
lane's own cells drew 0.09 mW less, from its hold cells. The lane tree with LVT ``ICGx2`` gates
drew 0.6 mW less a lane on trial S, but failed the lane's IR drop limit (record ``clock_02``).

Layout
------

.. code-block:: text

                                   release 1.4              release 1.5
   top placed cells (sign-off)       69,384                   66,696
   top cell area um2                 10,204                    9,935
   top wire length um             1,044,249                1,001,143
   top vias                         705,589                  683,432
   top IR drop, worst net             1.13%                    1.13%
   top SLVT share, final              8.37%                    5.93%
   top spare cells                    1,515 (2.23%)            1,515 (2.32%)
   lane placed cells (sign-off)      22,795                   22,398
   lane cell area um2                 4,380                    4,345
   lane wire length um              223,994                  223,758
   lane IR drop, worst net            0.46%                    0.46%
   lane spare cells                   330 (1.47%)              330 (1.50%)
   router violations, both levels     0                        0

What was not run or failed
--------------------------

- ``make clock-goal`` fails on the top's skew, 67.8 ps against 66 ps, and ``make
  power-breakdown`` on the standard cells alone; both are on the pending list. The latest
  registers are a group of the read assembly (``u_read_assembly.g_lane[2].g_entry[4]``), 50 ps
  after the mean at SS and FF.
- ``make -j 4 views`` ran afterwards on these layouts (15 minutes beside the census and the
  release runs) and failed its own check on one port: the top's timing model reads the setup of
  ``axi_arready`` at SS 8.0 ps apart from the netlist, against the bound of 6 ps. Its group's
  worst slack agrees within 0.1 ps (+19.2 and +19.1 ps), and the other 10,927 port checks of the
  top and the lane's 1,824 are within the bound. The cause was not looked into. The pins,
  constraints and supplies checks passed at both levels.
- The run shared the machine with the landing check and, for its first 20 minutes, a trial
  sign-off, so its 90 minutes are not comparable with release 1.4's 70.
- The lanes-off mode is timed by sign-off and the flat timing, and the clock split ran in the
  func mode only.
