Clean make signoff of release 1.4
=================================

``make signoff RECORD=--record JOBS=12`` ran in a fresh clone of commit ``8454654`` with
``build/`` linked to an empty folder. It synthesized, placed, routed and streamed both levels
from ``rtl/``, ran the sign-off command on the lane and then on the top, and then the project's
own checks, in 71.6 minutes (4,294 s), with a landing check beside it for 24 of them. The hold
cells that each repair step placed match trial Q of record ``hold_02`` step for step.

.. code-block:: text

   SIGNOFF PASS asq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  goals        4 of 5 items passed
           fail power_mw: 206.84 (at most 202.7) [open: ...]
   SIGNOFF OPEN asq_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   scan shift lane: PASS
   reset simulation lane: PASS
   scan shift top: PASS
   reset simulation top: PASS
   lanes-off simulation: PASS
   flat timing: PASS
   FAIL 8549 hold cells, over the goal of 7369
   Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 7

The run ended with exit status 2. The top's goals check failed on the power goal alone, which
is on the pending list, so its verdict is SIGNOFF OPEN. The measurement then failed on the
top's hold cell goal, and ``make`` deleted its figures, so the record step found no file. The
goal moved into a target of its own (``hold-goal``, commit ``d46ec86``), and
``make measure-top measure-lane hold-goal`` of that commit ran again on this run's layouts and
wrote the figures in ``runs/measured.csv``; it fails on the top's 8,549 hold cells as it must.
Every other own check passed, the top's equivalence among them (EQUIVALENT in 18 s on the
placed top, release review RR-13).

Timing margins
--------------

Sign-off's setup at SS is +16.8 ps at the top (W data FIFO, ``axi_wready``) and +117.9 ps in the
lane; hold at FF is +13.9 ps and +6.7 ps, in every mode, all above the bars of +15 ps and +5 ps.
The flat timing of the project's own script, in the router with the lanes as their netlists,
reads +14.4 ps of setup at SS on the same W data path, 0.6 ps under the bar of +15 ps, and
+12.1 ps of hold at FF. The flow's last repair aimed at 22 ps and reached 21.0 ps by its own
extraction.

Power
-----

``make power-breakdown`` ran afterwards on this run's layouts and sign-off (within -0.09%
and -0.56% of ``power_mw``). The standard cells alone are 82.63 mW for the top with its lanes,
against 82.66 mW in release 1.3 and the goal of 78.5 mW, so the goal is open (record
``power_04``).

.. code-block:: text

   standard cells alone          power_mw  fixed SRAM  SRAM Liberty  cells and SRAM Liberty  cells alone
   asq_top, own                    46.362       9.000         0.960                  37.362       36.402
   asq_lane, each of 4             40.120      23.000         5.564                  17.120       11.557
   asq_top, 4 lanes included      206.844     101.000        23.215                 105.844       82.628

Against release 1.3
-------------------

=======================================  ==============================  ==============================
figure                                   make_signoff_04                 make_signoff_05
=======================================  ==============================  ==============================
power of the workload, top with lanes    206.88 mW                       206.84 mW
power of the workload, lane              40.12 mW                        40.12 mW
cells and SRAM models' (less 101 mW)     105.88 mW                       105.84 mW
standard cells alone                     82.66 mW                        82.63 mW
registers' clock pins, lane and top      2.68 and 8.40 mW                2.68 and 8.39 mW
clock tree, lane and top                 2.30 and 7.06 mW                2.31 and 6.61 mW
slew fixes and repeaters, top            6.57 and 4.31 mW                7.05 and 4.42 mW
hold cells, lane and top                 1,336 and 14,738                1,032 and 8,549
hold cells' power, lane and top          0.26 and 1.47 mW                0.20 and 1.33 mW
top setup at SS, hold at SS and FF       +16.4, +27.9, +12.3 ps          +16.8, +34.3, +13.9 ps
lane setup at SS, hold at SS and FF      +72.9, +33.6, +8.0 ps           +117.9, +23.1, +6.7 ps
flat timing, setup and hold              +16.2 ps, +10.6 ps              +14.4 ps, +12.1 ps
IR drop, top (worst net)                 1.13%                           1.13%
IR drop VDD and VSS, lane                0.44%, 0.54%                    0.42%, 0.46%
placed cells, lane and top (sign-off)    23,076 and 77,690               22,795 and 71,823
cell area, lane and top                  4,390 and 10,718 um2            4,380 and 10,350 um2
wire length, lane and top                223,894 and 1,042,594 um        223,994 and 1,045,950 um
clock insertion at SS, lane and top      330 and 611 ps                  274 and 535 ps
clock insertion at FF, lane and top      178 and 375 ps                  158 and 326 ps
clock skew at SS, lane and top           56.4 and 66.0 ps                39.6 and 139.1 ps
port register offset at SS, lane, top    31.9 and 17.6 ps                12.4 and 21.1 ps
SLVT share of the final cells            1.6% and 9.3%                   1.0% and 8.0%
spare cells, lane and top                330 and 1,515                   330 and 1,515
router violations, both levels           0                               0
=======================================  ==============================  ==============================

Clock figures are the measurement's (``make measure-top``, ``make measure-lane``); the
sign-off's own port offsets at SS are 23.0 ps at the top, within 47.2 ps, and its clock slew
at TT is 44.0 ps, within 60 ps. The top's skew doubled because the write distribution's lane
registers, whose branch spreads over the die, now share a leaf with the producer path; 971 of
the top's 8,549 hold cells serve the paths from the head to those registers (trial R of record
``hold_02`` left them out of the leaf and ended with 9,087 cells). The outline, floorplan, macro positions and every signal
pin of both levels are release 1.3's: against ``make_signoff_04``'s final DEFs the die areas,
all 2,838 and 461 pin statements and all 12 macro placements are the same, and the lane's LEF
is the same byte for byte. The spare cells keep their share and pitch, and the 20 chains keep
their registers and lengths.

Hold cells by class
-------------------

``make hold-census`` on this run (FF, func mode), against record ``hold_01`` on release 1.3:

.. code-block:: text

   top                    1.3 cells  1.4 cells  1.4 median need   lane                   1.3  1.4
   scan shift (SI pins)       5,750        448         7.4 ps     write side inputs      560  368
   lane to top                2,678      1,217         6.5 ps     spill and fill inputs  242  148
   producer inputs            1,934      2,143        28.7 ps     scan shift             223  136
   register to register       1,647      2,002        39.6 ps     register to register   159  263
   AXI inputs                 1,265      1,408        20.9 ps     SRAM pins              104   84
   neighbor bus inputs        1,159      1,182        38.1 ps     read side inputs        36   22
   SRAM pins                    265        141                    scan and reset inputs   12   11
   consumer and scan inputs      40          8
   all                       14,738      8,549                    all                  1,336 1,032

The shift paths and the lane outputs gave up 6,763 cells. The paths between registers gained
355: of their 2,002 cells, 971 serve paths from the write distribution's head to its lane
registers, whose branch now shares the producer path's leaf, and 881 paths from the producer
skid to the head, which the shared leaf was meant to relieve. The inputs gained 375, within the
spread of record ``hold_02``.
The lane clock pins now come 187 to 193 ps ahead of the top's mean arrival at FF (226 to
246 ps in release 1.3).

Not run
-------

The power goal and the hold cell goal stay open after their attempts. No second seed of the
layout was run, so the spread of hold cells between layouts (record ``hold_02``) is not
measured here.
