Release 1.1, both levels
========================

``make -j 4 views`` and then ``signoff run signoff/asq_lane.toml --release`` and the
same for ``asq_top`` ran one after the other in the clone of commit ``20fee7f`` that the
clean ``make signoff`` of record ``make_signoff_02`` had built, on its layouts and with
its renewed ``runs/signoff.csv``, and with nothing on the open-item list. ``make views``
built the views and passed their check in 10 minutes (598 s). The lane's release run
took 11 minutes on ten jobs and the top's 59.

.. code-block:: text

   view check constraints asq_top: PASS (9 files)
   view check pins asq_top: PASS (2835 signal and 3 supply pins)
   view check timing asq_top: PASS (56 port groups and checks, bound 25 ps)
   view check supplies asq_top: PASS (77318 cells checked, 4 in PD_LANE, 77314 in PD_TOP)
   view check timing asq_lane: PASS (36 port groups and checks, bound 25 ps)
   SIGNOFF PASS asq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS asq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars added the record check, which compares every figure with the copy
that the clean run wrote into ``runs/signoff.csv``: 22 of 22 figures of the lane and 23
of 23 of the top agree within their tolerances. Every other check gave the same figures
as the clean run (top setup +18.5 ps at SS, hold +13.6 ps at FF, 255.0 mW; lane +88.0 ps
and +7.9 ps). The manifest names the commit and notes the two renewed figure files as
differing from it.

The resolved SDC named sign-off's own reference pin for all 24 levels, modes, corners
and clocks, compared by hand with sign-off's constraints as read. ``make
views-check-bad`` ran on views built from the layouts of the first try, whose final DEF
and GDS are byte for byte those of this run, and every part failed on its damaged view:

.. code-block:: text

   view check pins asq_top: ... asq_top.lef: pin axi_araddr[0] has M6 (0 162.408 0.069 162.44), moved
   view check pins asq_lane: ... asq_lane.lef: pin clk has M3 (0 69.792 0.084 69.816), on the wrong layer
   view check pins asq_lane: ... asq_lane_fast.lib: pin fl_valid is output where the DEF has input
   view check pins asq_top: ... asq_top_typical.lib: pin axi_arready of the DEF is missing
   view check timing asq_top: SS producer out setup: model -230.5 ps against netlist +289.8 ps, -520.3 outside -29.4 to +29.4 ps
   view check supplies asq_top: _041271_ (INVx1_ASAP7_75t_R) has power pin VDD on VDD_LANE where domain PD_TOP gives VDD
   view check constraints asq_top: asq_top_func_SS.sdc: 'source /opt/signoff/sdc.tcl' is no plain constraint

Not run or not judged
---------------------

As in the clean run, the DRC deck ran on 353 of the top's 1,764 windows and 40 of the
lane's 196, and power and IR drop rest on typical-only SRAM views. The views were read
back by the project's own check only; no chip-level timing in a chip netlist and no LVS
of the netlist with supply pins was run.
