Lane placement, first full-size run
===================================

The lane was synthesized at full size (``LOOKAHEAD_DEPTH`` 8), floorplanned, given its
scan flops and placed with ``make lane-place``. Setup is timed at the slow corner with
ideal clocks, 30 ps setup uncertainty and 5% derates (10% on the SRAM views), on wires
estimated from the placement. The run met the placement target of -47 ps, so no setting
changed and no RTL path was sent back for pipelining.

Results
-------

==========================================  ===================
Figure                                      Value
==========================================  ===================
Cells after synthesis                       17,258
Registers                                   5,976 (all SDFH after the swap)
Cells after placement (taps excluded)       18,326
SLVT share of cells                         0.6%
Die                                         134.30 x 134.46 um
Core                                        132.14 x 132.30 um
Starting utilization (cells and SRAMs)      52.9%
Utilization after placement                 56%
Setup WNS / TNS, slow corner                +13.6 ps / 0 ps
Hold WNS / TNS, fast corner, ideal clocks   -5.4 ps / -365 ps
Global placement overflow                   0.098
Trial global route overflow                 0
Scan chains                                 4 of 1,494 flops
==========================================  ===================

Hold is left to the clock tree step, which repairs it against the real tree.

Worst paths
-----------

.. code-block:: text

   u_write_queue.tracker_bitmaps[0][0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  872.1  858.5   13.6 (MET)
   u_write_queue.tracker_values[0][0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)   872.2  855.4   16.7 (MET)
   u_bank1.u_ram/wd_in[19] (fakeram_256x128)                                863.0  827.5   35.5 (MET)
   u_bank0.u_ram/wd_in[19] (fakeram_256x128)                                863.0  822.1   40.9 (MET)

The two worst paths start at the refill's read request (``u_refill.u_m0``), pass the
bank arbiter's grant and end at the write queue's tracker registers, 19 cells deep:

.. code-block:: text

    128.2  128.2 v u_refill.u_m0.q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     73.7  241.1 ^ _19103_/Y (AND3x2_ASAP7_75t_L)
     57.2  391.1 v _19246_/Y (OR4x2_ASAP7_75t_SL)
     48.1  521.5 ^ _19252_/Y (OA332x2_ASAP7_75t_L)
     65.6  683.4 ^ _19405_/Y (AND2x2_ASAP7_75t_R)
     48.8  824.3 ^ _28622_/Y (AO332x1_ASAP7_75t_R)
     34.2  858.5 ^ _28623_/Y (AND2x2_ASAP7_75t_R)

With 13.6 ps left before the clock tree, these paths are the first to fail once the
tree adds skew. If they do, the write queue should take the arbiter's grant from a
register instead of the refill's request. The bank paths start at
``u_transfer.buffer_head``, which selects one of the two transfer buffer words for all
four banks through a buffer tree of four levels.

Congestion
----------

A trial global route on a legalized copy, which is not saved, overflowed nowhere:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)
   M2              383285         30347            7.92%
   M3              541919         81829           15.10%
   M4              402197         69470           17.27%
   M5              599278         55017            9.18%
   M6              414511         82475           19.90%
   Total          2341190        319138           13.63%

The tightest spot lies at the foot of the west bank pair (56 um, 26 um), at 118% of
what detailed routing can fill, and 1.1% of the die is above 100%. The placer filled
the channel of the west pair with bank interface logic and left the channel of the
east pair almost empty, so the east banks are reached through the channel mouths. The
channel is 10 um wide and the trial route had room there.

Checks
------

``scripts/check_floorplan.py`` passed on the placed DEF (settings, starting
utilization, keep-outs and pair channels, pin sides and layers, bank orientation and
the four scan chains), and ``scripts/vt_share.py`` passed at 0.6% SLVT. The placed
netlist, with scan flops and stitched chains, was proved equal to the RTL with scan
held off. The early sign-off run (constraints and taps) passed on the placed DEF once
the two SRAMs were listed as macros of the lane's sign-off configuration.

The same check failed, as it should, on ``tests/cases/lane_bank_turned.def``, a small
DEF in which the west bank of the east pair stands R0 where MY is planned:

.. code-block:: text

   $ python3 scripts/check_floorplan.py --def tests/cases/lane_bank_turned.def \
         --config flow/lane/config.mk --checks settings,macros,pins
   settings     pass
   macros       FAIL
       bank orientations west to east are FN N N N, planned are FN N FN N (mirrored pairs)
   pins         pass
   2 passed, 1 failed

Not done in this run: clock tree, routing, sign-off timing with parasitics, and the
lane's timing views for the top. The RTL was still being completed during the run, so
the figures above will move with it.
