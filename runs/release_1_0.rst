Release 1.0, both levels
========================

``signoff run signoff/asq_lane.toml --release`` and the same for ``asq_top`` ran one
after the other in the clone of commit ``53a427a`` that the clean ``make signoff`` of
record ``make_signoff_01`` had built, on its layouts and with its renewed
``runs/signoff.csv``, and with nothing on the open-item list. ``make views`` ran between
that run and the release and built the hand-off views in 31 seconds. The lane took 13
minutes on ten jobs and the top 52.

.. code-block:: text

   SIGNOFF PASS asq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS asq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars added the record check, which compares every figure with the copy
that the clean run wrote into ``runs/signoff.csv``: 22 of 22 figures of the lane and 23
of 23 of the top agree within their tolerances. Every other check gave the same items
and figures as the clean run (top setup +12.0 ps at SS, hold +10.3 ps at FF, 254.2 mW;
lane +54.5 ps and +10.5 ps). The command's release rule that leaves out another bench
did not apply, since neither level lists one.

Not run or not judged
---------------------

As in the clean run, the DRC deck ran on 353 of the top's 1,764 windows and 40 of the
lane's 196, and power and IR drop rest on typical-only SRAM views. The hand-off views
were built but not read back into any tool, and no chip-level timing or LVS of the
netlist with supply pins was run.
