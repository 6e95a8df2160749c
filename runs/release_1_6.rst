Release 1.6, both levels
========================

``make -j 4 views``, ``make power-breakdown``, ``make views-check-bad``, ``make views-spef-bad``,
and ``signoff run signoff/asq_lane.toml --release`` and the same for ``asq_top`` ran side by side
in the clone of commit ``5a35be3`` that the clean ``make signoff`` of record ``make_signoff_08``
had built, on its layouts and with its renewed ``runs/signoff.csv``.

``make -j 4 views`` ran in full in 431 s with no hand step and passed every part of its check:

.. code-block:: text

   view check constraints asq_lane: PASS (6 files)
   view check constraints asq_top: PASS (9 files)
   view check pins asq_lane: PASS (459 signal and 2 supply pins)
   view check pins asq_top: PASS (2835 signal and 3 supply pins)
   view check timing asq_lane: PASS (1824 port checks in 36 groups, bound 6 ps, largest difference -1.1 ps (xfer_cmd_bitmaps[0] setup at SS))
   view check timing asq_top: PASS (10928 port checks in 56 groups, bound 6 ps, largest difference +2.8 ps (axi_awready setup at SS))
   view check supplies asq_top: PASS (67244 cells checked, 4 in PD_LANE, 67240 in PD_TOP)
   view check supplies asq_lane: PASS (23124 cells checked, 23124 in asq_lane)

Release 1.5's check had failed on ``axi_arready``'s setup at SS, 8.0 ps between the model and the
netlist; on this layout that port is within the bound, so the pending row ``views_check_timing``
is closed. Its cause was not looked into. ``make views-check-bad`` failed on each of its eleven
damaged views and ``make views-spef-bad`` on both of its damaged parasitics, as they must (the
first run of both since release 1.4). ``make checks-bad-top`` failed on each of its five damaged
inputs as it must, the synchronizer with its bypass swapped, on which ``make reset-bypass-proof``
fails, among them.

``make power-breakdown`` agrees with sign-off within 0.54% in the lane and 0.09% at the top, and
fails on its goal, as it must while the goal is open:

.. code-block:: text

   standard cells alone          power_mw  fixed SRAM  SRAM Liberty  cells and SRAM Liberty  cells alone
   asq_top, own                    45.628       9.000         0.984                  36.628       35.644
   asq_lane, each of 4             40.296      23.000         5.568                  17.296       11.728
   asq_top, 4 lanes included      206.812     101.000        23.256                 105.812       82.555
   FAIL: the standard cells alone draw 82.555 mW (asq_top, 4 lanes included), over the goal of 78.500 mW

Release bars
------------

.. code-block:: text

   SIGNOFF PASS asq_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   FAIL  goals        4 of 5 items passed
           fail power_mw: 206.81 (at most 202.7) [open: ...]
   SIGNOFF FAIL asq_top (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, faults

The lane's release run passed. The top's failed on its open power goal alone, as it must, since
nothing may stay open under the release bars; every other check passed, its slack check
included, whose release bars the top's +2.8 ps of hold at FF meets. The two runs shared the
machine with the views, the power breakdown, the damaged checks and a landing check, and took
30.3 minutes (lane) and 62.0 minutes (top).
