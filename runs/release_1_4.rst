Release 1.4, both levels
========================

Release 1.4 was judged twice. Its first clean run (record ``make_signoff_05``, commit
``8454654``) left the flat timing 0.6 ps under the setup bar and the top's hold cells over their
goal, so the last repair was changed (record ``hold_03``) and the whole release was built and
judged again. The second judgement, below, is the release's.

Second run, commit e8df238
--------------------------

``make power-breakdown``, ``make -j 4 views``, ``make hold-census`` and ``signoff run
signoff/asq_lane.toml --release`` ran side by side in the clone of commit ``e8df238`` that the
clean ``make signoff`` of record ``make_signoff_06`` had built, on its layouts and with its
renewed ``runs/signoff.csv``; the lane's release run was the only sign-off running. ``make
views-check-bad`` and ``make views-spef-bad`` followed the views, and the top's release run
followed the lane's alone.

``make -j 4 views`` ran in full in 659 s with no hand step and passed every part of its check:

.. code-block:: text

   view check constraints asq_lane: PASS (6 files)
   view check constraints asq_top: PASS (9 files)
   view check pins asq_lane: PASS (459 signal and 2 supply pins)
   view check pins asq_top: PASS (2835 signal and 3 supply pins)
   view check timing asq_lane: PASS (1824 port checks in 36 groups, bound 6 ps, largest difference -1.5 ps (xfer_cmd_words[0] setup at SS))
   view check timing asq_top: PASS (10928 port checks in 56 groups, bound 6 ps, largest difference +3.2 ps (axi_arready setup at SS))
   view check supplies asq_top: PASS (69391 cells checked, 4 in PD_LANE, 69387 in PD_TOP)
   view check supplies asq_lane: PASS (22800 cells checked, 22800 in asq_lane)

``make views-check-bad`` failed the check on each of its eleven damaged copies with the part's
own message, and ``make views-spef-bad`` stopped both of its sessions. Both LEF abstracts are
the first run's byte for byte.

The lane's release run passed every bar in 2,232 s on three cores; the top's ran in 3,082 s:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS asq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  goals        4 of 5 items passed, 0 s
           fail power_mw: 206.62 (at most 202.7) [open: ...]
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL asq_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

As in the first run, the top's open power goal fails the release bars, under which nothing may
stay open, so the top is not released as signed off. Every other check of the top passes, the
record check among them (23 of 23 figures as ``make_signoff_06`` recorded them). The power goal
stays on the pending list after its attempts (records ``power_04`` and ``make_signoff_06``).
No chip-level timing of the views and no LVS of the netlist with supply pins were run; the
views have no timing model of the lanes_off and shift modes.

First run, commit 8454654
-------------------------

``make -j 4 views``, ``make hold-census``, and then ``signoff run signoff/asq_lane.toml
--release`` and the same for ``asq_top`` ran in the clone of commit ``8454654`` that the clean
``make signoff`` of record ``make_signoff_05`` had built, on its layouts and with its renewed
``runs/signoff.csv``. The views and the census ran beside the lane's release run, which was
the only sign-off running; the top's release run followed it alone.

The views
~~~~~~~~~

``make -j 4 views`` ran in full in 660 s with no hand step. It wrote the lane's and the top's
Liberty views from sign-off's SS, TT and FF parasitics, resolved the 15 constraint files,
checked the views and wrote the manifest, which names commit ``8454654`` with one path changed
(``runs/signoff.csv``, which the run's ``RECORD=--record`` renews) and the two final DEFs by
sha256. The check now compares every port (release review RR-12):

.. code-block:: text

   view check constraints asq_lane: PASS (6 files)
   view check constraints asq_top: PASS (9 files)
   view check pins asq_lane: PASS (459 signal and 2 supply pins)
   view check pins asq_top: PASS (2835 signal and 3 supply pins)
   view check timing asq_lane: PASS (1824 port checks in 36 groups, bound 6 ps, largest difference -1.5 ps (xfer_cmd_words[0] setup at SS))
   view check timing asq_top: PASS (10928 port checks in 56 groups, bound 6 ps, largest difference +3.7 ps (axi_arready setup at SS))
   view check supplies asq_top: PASS (71830 cells checked, 4 in PD_LANE, 71826 in PD_TOP)
   view check supplies asq_lane: PASS (22800 cells checked, 22800 in asq_lane)

``make views-check-bad`` then failed every part on each of its eleven damaged copies with the
part's own message, the new ``model_arc_hidden`` case (``wr_done_valid`` 10 ps later in the
lane's slow view, a port that sets no group's worst slack) among them, in 651 s; ``make
views-spef-bad`` stopped both of its sessions.

Release bars
~~~~~~~~~~~~

The lane's release run passed every bar in 2,261 s on three cores beside the views and the
census; the top's ran alone in 3,162 s of checks.

.. code-block:: text

   SIGNOFF PASS asq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  goals        4 of 5 items passed, 0 s
           fail power_mw: 206.84 (at most 202.7) [open: ...]
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL asq_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

Under ``--release`` nothing may stay open, so the top's power goal, which ``make signoff``
reported as open, fails the release: the top is not released as signed off. Every other
check of the top passes, the record check among them (23 of 23 figures as recorded by
``make_signoff_05``), and the lane passes all 29, its record check 22 of 22. The power goal
stays on the pending list after its attempts (record ``power_04``).

Not run
~~~~~~~

No chip-level timing of the views and no LVS of the netlist with supply pins were run; the
views have no timing model of the lanes_off and shift modes.
