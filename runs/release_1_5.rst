Release 1.5, both levels
========================

``make power-breakdown``, ``make -j 4 views``, ``make hold-census`` with ``make clock-split``,
and ``signoff run signoff/asq_lane.toml --release`` ran side by side in the clone of commit
``b9bc770`` that the clean ``make signoff`` of record ``make_signoff_07`` had built, on its layouts
and with its renewed ``runs/signoff.csv``. The top's release run started as soon as the top's
verdict of ``make signoff`` was in, beside the project's own checks and the runs above.

``make -j 4 views`` ran in full in 914 s with no hand step and failed one part of its check:

.. code-block:: text

   view check constraints asq_lane: PASS (6 files)
   view check constraints asq_top: PASS (9 files)
   view check pins asq_lane: PASS (459 signal and 2 supply pins)
   view check pins asq_top: PASS (2835 signal and 3 supply pins)
   view check timing asq_lane: PASS (1824 port checks in 36 groups, bound 6 ps, largest difference -1.4 ps (xfer_cmd_words[0] setup at SS))
   view check timing asq_top: FAIL (10928 port checks in 56 groups, bound 6 ps, largest difference +8.0 ps (axi_arready setup at SS))
   view check supplies asq_top: PASS (66703 cells checked, 4 in PD_LANE, 66699 in PD_TOP)
   view check supplies asq_lane: PASS (22403 cells checked, 22403 in asq_lane)

The same port had the largest difference in release 1.4, at +3.2 ps. Its group, the AXI inputs'
setup at SS, reads +19.2 ps in the model and +19.1 ps in the netlist. The cause was not looked
into, and the miss stands on the pending list (``views_check_timing``).

Release bars
------------

.. code-block:: text

   SIGNOFF PASS asq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/asq_top.toml --release: 20 checks passed and none failed when the
       release was landed; the run had not ended

The lane's release run passed in 51 minutes. The top's was still running when release 1.5 landed,
at about 55 minutes of a run that took 52 minutes on a quiet machine for release 1.4, because it
shared the machine with the views, the census and the clock split; its verdict is not recorded
here. Under
the release bars nothing may stay open, so the top's run will fail at least on its open power
goal, as release 1.4's did.

What was not run
----------------

``make views-check-bad`` and ``make views-spef-bad``, which release 1.4 ran, were not run for
release 1.5; their scripts did not change.
