Clean make signoff of release 1.3
=================================

``make signoff RECORD=--record JOBS=12`` ran in a fresh clone of commit ``ef2a3b3`` with
``build/`` linked to an empty folder. It synthesized, placed, routed and streamed both
levels from ``rtl/`` (no frozen start, no metal-only stage), ran the sign-off command on
the lane and then on the top, and then the project's own checks. It ended with exit
status 0 after 67.9 minutes (4,072 s); a landing check ran beside it for most of that time.

.. code-block:: text

   SIGNOFF PASS asq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS asq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   scan shift lane: PASS
   reset simulation lane: PASS
   scan shift top: PASS
   reset simulation top: PASS
   lanes-off simulation: PASS
   flat timing: PASS

The top's goals check holds the new power goal among its five goals
(``power_mw`` at most 238.5 mW). The lane's layout, and its LEF, are those of the trial of
record ``power_02``, figure for figure. The top differs from that trial, because the lane's
Liberty views that the top is laid out against are now written without the router's
reduction of early delays for inputs that switch together.

Power
-----

``make power-breakdown`` ran afterwards on this run's layouts and sign-off, and both levels
agree with ``power_mw``:

.. code-block:: text

   asq_lane: this breakdown: 39.900 mW, -0.224 mW (-0.56%) from power_mw
   asq_top: this breakdown: 206.691 mW, -0.187 mW (-0.09%) from power_mw

The SRAMs' Liberty power fell from 14.96 to 5.56 mW in each lane and from 8.95 to 0.96 mW
at the top, because each memory is now clocked only in the cycles that its chip enable is
high (0.30 to 0.42 of the cycles for the lane's memories in this workload). The lane's
other shares are within 0.1 mW of release 1.2's, and the top's within 0.4 mW. The cells and
SRAM models' power of the top's figure (``power_mw`` less 101 mW, which this record first
called the standard cells' share) is 105.88 mW, 30.7% below release 1.2's 152.78 mW, so the
goal of 10% is met. Nearly all of it rests on the kit's SRAM views (specification, section
Power). The standard cells alone, that less the SRAM models' own power, are 82.66 mW against
83.98 mW in release 1.2 (release 1.4's ``make power-breakdown`` on this run, and record
``power_01``'s SRAM figures for release 1.2).

.. code-block:: text

   class                                          count  internal switching   leakage        mW  share
   lane
   SRAMs, fixed figures                               5    23.000     0.000     0.000    23.000  57.6%
   SRAMs, Liberty                                     5     4.919     0.000     0.644     5.564  13.9%
   registers, clock pins                           7312     2.678     0.000     0.002     2.681   6.7%
   registers, data                                 7312     2.554     0.000     0.000     2.554   6.4%
   combinational logic                            11516     0.869     1.676     0.002     2.547   6.4%
   clock tree buffers and inverters                 706     1.076     1.220     0.000     2.296   5.8%
   top
   lanes, each at the lane's power_mw                 4   160.498     0.000     0.000   160.498  77.7%
   SRAMs, fixed figures                               3     9.000     0.000     0.000     9.000   4.4%
   registers, clock pins                          14086     8.392     0.000     0.005     8.396   4.1%
   clock tree buffers and inverters                 782     2.910     4.144     0.004     7.059   3.4%
   slew and capacitance fixes                     10357     1.543     5.007     0.016     6.566   3.2%
   repeaters                                       6132     1.119     3.145     0.041     4.305   2.1%
   SRAMs, Liberty                                     3     0.573     0.000     0.387     0.960   0.5%

Against release 1.2
-------------------

=======================================  ==============================  ==============================
figure                                   make_signoff_03                 make_signoff_04
=======================================  ==============================  ==============================
power of the workload, top with lanes    253.78 mW                       206.88 mW
power of the workload, lane              49.68 mW                        40.12 mW
cells and SRAM models' (less 101 mW)     152.78 mW                       105.88 mW
standard cells alone                     83.98 mW                        82.66 mW
SRAM Liberty power, lane and top         14.96 and 8.95 mW               5.56 and 0.96 mW
registers' clock pins, lane and top      2.68 and 8.39 mW                2.68 and 8.40 mW
clock tree, lane and top                 2.23 and 7.37 mW                2.30 and 7.06 mW
slew fixes and repeaters, top            6.74 and 4.43 mW                6.57 and 4.31 mW
hold buffers, lane and top               1,593 and 14,081                1,336 and 14,738
top setup at SS, hold at SS and FF       +18.8, +33.3, +13.6 ps          +16.4, +27.9, +12.3 ps
lane setup at SS, hold at SS and FF      +88.0, +13.1, +7.9 ps           +72.9, +33.6, +8.0 ps
flat timing, setup and hold              +17.8 ps, +12.4 ps              +16.2 ps, +10.6 ps
IR drop, top (worst net)                 1.40%                           1.13%
IR drop VDD and VSS, lane                0.48%, 0.50%                    0.44%, 0.54%
placed cells, lane and top (sign-off)    23,743 and 77,311               23,076 and 77,690
synthesized cells, lane and top          19,418 and 41,273               19,063 and 41,317
spare cells, lane and top                330 and 1,515                   330 and 1,515
cell area, lane and top                  4,429 and 10,738 um2            4,390 and 10,718 um2
wire length, lane and top                223,997 and 1,040,978 um        223,894 and 1,042,594 um
clock insertion at SS, lane and top      354 and 657 ps                  330 and 611 ps
clock skew at SS, lane and top           46.2 and 56.5 ps                56.4 and 66.0 ps
port register offset at SS, lane, top    21.5 and 23.1 ps                31.9 and 17.6 ps
router violations, both levels           0                               0
=======================================  ==============================  ==============================

Timing and skew are the project's measurement where they are not sign-off's (clock
insertion, skew and port offsets, ``make measure-lane`` and ``make measure-top``). The
outline, the macro positions and every signal pin of both levels are release 1.2's: the
lane's core is fixed at 2,511 sites by 503 rows and the pins come from the tables of
``make pin-tables``. The lane's LEF is release 1.2's byte for byte.
The top's setup fell by 2.4 ps to +16.4 ps on its worst path (``axi_wready`` into the W
data FIFO, as before), which stays above the margin of +15 ps. The lane's worst drop moved
to a cluster of cells near (22.4, 83.3) um, where VSS reads 0.54% against 0.50% before
at a clock buffer, within the lane's 0.6%.

Kept from release 1.2, as measured in this run: the die areas (19,006 and 169,671 um2),
the channels between the lanes (10.854 and 11.070 um), the power grid's scripts and the
bumps (the floorplan's feed points equal ``signoff/asq_top_bumps.toml``), the spare groups
(22 and 101 on 30 and 35 um grids), the 20 scan chains (scan shift through every chain
passes), clock gating (113 gates in the lane and 493 at the top, the SRAM gates among
them), the SLVT share (1.6% and 9.3% of the final cells), the throughput of the workload
(1.0 sparse and 0.985 dense rows per cycle), the port register offsets (31.9 and 17.6 ps
at SS, at most 47.2 ps) and the clock slews, which sign-off's electrical check passed at
every pin (worst 32.7 ps in the lane and 50.1 ps at the top).

Not run or not judged
---------------------

As before, the DRC deck ran on a sample of the windows of each level, and power and IR
drop rest on typical-only SRAM views. The power gain is the kit's SRAM models' clock
energy and is an estimate. No proof of the gated SRAM clocks against the ungated ones was
run (design review PR-4).
