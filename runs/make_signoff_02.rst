Clean make signoff with spare cells, both levels
================================================

``make signoff RECORD=--record JOBS=10`` ran in a fresh clone of commit ``20fee7f``
with ``build/`` linked to an empty folder. It synthesized, placed (with the new spare
step), routed and streamed both levels, ran the sign-off command on the lane and then
on the top, and then the project's own checks. It ended with exit status 0 after
67.6 minutes (4,058 s).

.. code-block:: text

   SIGNOFF PASS asq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS asq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   scan shift lane: PASS
   reset simulation lane: PASS
   scan shift top: PASS
   reset simulation top: PASS
   lanes-off simulation: PASS
   flat timing: PASS

The spare step placed 22 groups (330 cells) in the lane and 101 groups (1,515 cells)
in the top. The layout measurement found every placed cell within 21.3 um (lane) and
24.9 um (top) of a group and no spare inside a macro or lane. The spare flops' tied
clock pins passed the sign-off's constrained check at both levels, and its structure,
equivalence and rtl checks needed no entry for the open outputs.

After placement, with ideal clocks, the top's worst setup path ran from the slot table
(``u_tile_manager.slot_state[12]``) to the tile table SRAM's address, at +43.6 ps
against +59.4 ps for the same class of path in release 1.0. No spare cell stood within
3 um of any of its 15 cells, so the groups were left where the grid puts them. After
routing, the top's worst setup path is again ``axi_wready`` into the write FIFO, at
+18.5 ps in sign-off against +12.0 ps in release 1.0. The lane's setup rose from +54.5
to +88.0 ps and its hold at FF fell from +10.5 to +7.9 ps, with the same RTL and
settings and 330 more cells.

Before this run
---------------

The first trial layouts showed a fault of the top's placement. With the lane views of
the spare layout, global placement put lane 0's clamp inverter north of the lane, and
the rule that leaves lane-crossing nets unbuffered on M7 then took ``lane_iso_en``,
which a port drives, so the net crossed the lane from the input's weak driving cell:

.. code-block:: text

   g_lane_out[2].u_clamp.u_inv/A         290.00  895.31 -605.31 (VIOLATED)
   lane_iso_en                           290.00  604.40 -314.40 (VIOLATED)

The rule now skips nets driven by a port and leaves them to repair (commit
``c814fc1``), and the next layout had no limit violation.

The first ``make signoff`` of the spare layouts (``make_signoff_02a`` in the run table),
at commit ``bfd2e3c``, gave SIGNOFF
PASS at both levels with every own check passing but the scan shift trace:

.. code-block:: text

   FAIL trace: the chains hold 7312 of 7334 scan flops
   FAIL trace: the chains hold 43330 of 43519 scan flops

Every chain shifted clean. The trace counted the spare flops, which stay off the chains
by design, as scan flops on no chain. It now leaves them out of the count and fails a
chain that holds one (commit ``20fee7f``); on a lane netlist with a spare flop spliced
into chain 1 it fails with ``chain 1 holds 1 spare flops``. This run is the second, and
its final DEF and GDS of both levels are byte for byte those of the first (same sha256),
as are its sign-off figures in ``runs/signoff.csv``.

Against release 1.0
-------------------

=====================================  ==============================  ==============================
figure                                 make_signoff_01                 make_signoff_02
=====================================  ==============================  ==============================
lane setup at SS, hold at FF           +54.5 ps, +10.5 ps              +88.0 ps, +7.9 ps
top setup at SS                        +12.0 ps                        +18.5 ps
top hold at SS and FF                  +29.2 ps, +10.3 ps              +33.3 ps, +13.6 ps
flat timing, setup and hold            +7.7 ps, +11.0 ps               +17.4 ps, +12.4 ps
power of the workload, top             254.2 mW                        255.0 mW
power of the workload, lane            49.9 mW                         49.9 mW
IR drop VDD, VDD_LANE, VSS, top        0.78%, 1.21%, 1.40%             0.86%, 1.21%, 1.40%
IR drop VDD, VSS, lane                 0.48%, 0.54%                    0.49%, 0.51%
synthesized cells, lane and top        19,418 and 41,199               19,418 and 41,199
spare cells, lane and top              none                            330 and 1,515
placed cells, lane and top (sign-off)  23,468 and 73,999               23,743 and 77,311
cell area, lane and top                4,400 and 10,394 um2            4,429 and 10,738 um2
utilization, lane and top              58.7% and 54.5%                 58.8% and 54.7%
wire length, lane and top              223,759 and 1,028,882 um        223,997 and 1,040,902 um
port register skew at SS, top          29.8 ps                         35.0 ps (at most 47.2)
=====================================  ==============================  ==============================

Not run or not judged
---------------------

As before, the DRC deck ran on 353 of the top's 1,764 windows and 40 of the lane's 196,
power and IR drop rest on typical-only SRAM views, and no metal-only change was made
with the spares.
