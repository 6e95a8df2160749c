Clean make signoff of release 1.4, second run
=============================================

``make signoff RECORD=--record JOBS=12`` ran in a fresh clone of commit ``e8df238`` with
``build/`` linked to an empty folder. It synthesized, placed, routed and streamed both levels
from ``rtl/``, ran the sign-off command on the lane and then on the top, and then the project's
own checks, in 70.3 minutes (4,220 s), and ended with exit status 0. Since ``make_signoff_05``
only the trim of hold cells, the last repair's hold and its setup aim changed (record
``hold_03``), so the lane and the top up to its routed layout are the same as in that run: the
lane's final DEF and LEF are the same byte for byte, and the top's final DEF is the same as
trial H of record ``hold_03``.

.. code-block:: text

   SIGNOFF PASS asq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  goals        4 of 5 items passed
           fail power_mw: 206.62 (at most 202.7) [open: ...]
   SIGNOFF OPEN asq_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   scan shift lane: PASS
   reset simulation lane: PASS
   scan shift top: PASS
   reset simulation top: PASS
   lanes-off simulation: PASS
   flat timing: PASS
   asq_top: 6111 hold cells, within the goal of 7369
   asq_lane: 1032 hold cells, within the goal of 1336
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, test_mode=0

The top's goals check failed on the power goal alone, which is on the pending list, so its
verdict is SIGNOFF OPEN. Every own check passed, the hold cell goal of both levels among them.

Timing margins
--------------

Sign-off's setup at SS is +23.6 ps at the top (``axi_wready`` into the W data FIFO) and
+117.9 ps in the lane. Hold at FF is +9.1 ps at the top (+10.3 ps in the lanes_off mode) and
+6.7 ps in the lane, and hold at SS +30.5 ps and +23.1 ps, all above the bars of +15 ps and
+5 ps. The flat timing reads +27.3 ps of setup at SS (W data FIFO) and +12.1 ps of hold at FF in
every mode. The top's hold at FF fell from +13.9 ps because the last repair no longer pads ends
that meet its 12 ps margin.

Power
-----

``make power-breakdown`` ran afterwards on this run's layouts and sign-off (within -0.09% of
``power_mw`` at the top). It fails, as it must, on the standard cells alone: 82.40 mW for the
top with its lanes, against 82.63 mW in ``make_signoff_05`` and the goal of 78.5 mW. The
2,438 hold cells that went drew 0.26 mW.

.. code-block:: text

   standard cells alone          power_mw  fixed SRAM  SRAM Liberty  cells and SRAM Liberty  cells alone
   asq_top, own                    46.136       9.000         0.960                  37.136       36.176
   asq_lane, each of 4             40.120      23.000         5.564                  17.120       11.557
   asq_top, 4 lanes included      206.617     101.000        23.215                 105.617       82.402
   FAIL: the standard cells alone draw 82.402 mW (asq_top, 4 lanes included), over the goal of 78.500 mW

Against the first run of release 1.4
------------------------------------

=======================================  ==============================  ==============================
figure                                   make_signoff_05                 make_signoff_06
=======================================  ==============================  ==============================
power of the workload, top with lanes    206.84 mW                       206.62 mW
power of the workload, lane              40.12 mW                        40.12 mW
cells and SRAM models' (less 101 mW)     105.84 mW                       105.62 mW
standard cells alone                     82.63 mW                        82.40 mW
hold cells, lane and top                 1,032 and 8,549                 1,032 and 6,111
hold cells' power, top                   1.33 mW                         1.06 mW
top setup at SS, hold at SS and FF       +16.8, +34.3, +13.9 ps          +23.6, +30.5, +9.1 ps
lane setup at SS, hold at SS and FF      +117.9, +23.1, +6.7 ps          +117.9, +23.1, +6.7 ps
flat timing, setup and hold              +14.4 ps, +12.1 ps              +27.3 ps, +12.1 ps
IR drop, top (worst net)                 1.13%                           1.13%
IR drop VDD and VSS, lane                0.42%, 0.46%                    0.42%, 0.46%
placed cells, top (sign-off)             71,823                          69,384
cell area, top                           10,350 um2                      10,204 um2
wire length, top                         1,045,950 um                    1,044,249 um
clock insertion at SS, lane and top      274 and 535 ps                  274 and 535 ps
clock skew at SS, lane and top           39.6 and 139.1 ps               39.6 and 139.9 ps
port register offset at SS, lane, top    12.4 and 21.1 ps                12.4 and 20.8 ps
SLVT share of the final cells            1.0% and 8.0%                   1.0% and 8.4%
spare cells, lane and top                330 and 1,515                   330 and 1,515
router violations, both levels           0                               0
=======================================  ==============================  ==============================

Clock figures are the measurement's; the sign-off's own port offset at SS is 23.2 ps at the top,
within 47.2 ps, and its clock slew at TT 44.0 ps, within 60 ps. The die, all pin statements and
all 12 macro placements are those of ``make_signoff_05``, and so release 1.3's.

Hold cells by class
-------------------

``make hold-census`` on this run (FF, func mode):

.. code-block:: text

   top                    make_signoff_05  make_signoff_06
   producer inputs                  2,143            1,868
   register to register             2,002            1,024
   AXI inputs                       1,408            1,160
   lane to top                      1,217              747
   neighbor bus inputs              1,182            1,099
   scan shift (SI pins)               448              136
   SRAM pins                          141               72
   consumer and scan inputs             8                5
   all                              8,549            6,111

Of the cells between registers, 756 serve the paths from the write distribution's head to its
lane registers (972 before) and 262 the paths from the producer skid to the head (883 before),
so most of the latter were padding of ends that met the margin. The head to lane register
paths still need their cells, since the lane registers' branch comes late on the shared leaf
(design review CR-10). The lane's census is unchanged.

Not run
-------

The power goals stay open after their attempts. No second seed of the layout was run.
