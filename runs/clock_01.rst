Where the core clock's delay goes, release 1.4
==============================================

Release 1.4 (record ``make_signoff_06``, commit ``e8df238``) left the top's register clock at
535 ps of mean insertion at SS, over 17 to 20 levels of cells. This record splits that delay on
the run's own layouts, before any change of the clock structure. ``make clock-split`` walked the
core clock's tree cell by cell from ``clk`` on the final DEF of each level, timed with sign-off's
extracted parasitics of that run at SS and FF in the func mode, and took every arrival midway
between early and late. The figures below come from its summary. The lane's own tree behind its
pin is the routed lane's mean register arrival.

Split of the insertion
----------------------

.. code-block:: text

                                                         SS ps    FF ps
   clk to the first branch (root and three buffers)      128.9     79.6
   first branch to the lane pins (two buffers, gate)     100-106   63-68
   lane pins, mean                                       232.3    145.7
   lane's own tree behind its pin, mean register         272.8    158.2
   lane registers seen from clk, mean                    505.1    303.9
   delay ahead of the top's register tree (3 buffers)     66.2     39.0
   top's registers, mean                                 544.2    334.7
   top's registers, earliest and latest                  520.3 / 643.1    315.1 / 401.3

The lanes are fed from the tree's first branch, ``clkbuf_3_0_0_clk``, and their registers came
37 to 43 ps before the mean of the top's registers at SS and 29 to 34 ps at FF. The three
buffers of ``TOP_TREE_DELAY`` stand in one branch, between the first branch and the rest of the
top's tree, and hold 66 ps at SS. The top's tree below them took eleven further levels to its
clock gates and three below most gates, about 30 ps a level at SS. The lane's tree is eight to
ten levels deep: three buffers to its leaves, an ``ICGx1`` of RVT, and three more buffers below
the gate.

The shared leaf
---------------

The four clock gates of the producer path are fed from ``clkbuf_leaf_3_clk`` (360.0 ps at SS).

.. code-block:: text

   gate                                          registers  spread um   gate SS  registers SS        FF
   u_producer_skid.g_entry[0]...u_icg                  521   289 x 10     405.3  537.1 / 539.6 / 542.3   328.0
   u_producer_skid.g_entry[1]...u_icg                  521   288 x 9      404.1  534.7 / 536.5 / 539.0   329.7
   u_write_dist.u_head_gate.u_icg                      521   317 x 40     396.1  539.1 / 542.7 / 547.0   331.5
   u_write_dist.u_lane_gate.u_icg                      556   284 x 153    413.8  614.5 / 626.0 / 643.1   387.8

The write distribution's lane registers stand at the write pins of all four lanes, so the one
gate that clocks them drives a branch over the die, seven levels deep, and they came 85 ps at SS
and 58 ps at FF after the other three groups. They are every register more than 33 ps after the
mean but 14, and the latest of the top (design review CR-10). The next latest groups are six
small gates of six registers each, 18 to 43 ps after the mean at SS.

Skew over the registers alone
-----------------------------

``make measure-top`` counted the three SRAM clock pins with the registers, since the SRAM views
do not mark their cells as macros, and the SRAMs are clocked early on purpose (specification,
section Clocking). The figures of release 1.4 were 139.9 ps at SS and 89.6 ps at FF with them.
The measurement now takes the layout's own masters, and over the 13,995 registers alone the same
layouts give 109.4 ps at SS and 77.8 ps at FF, with the mean unchanged at 535.0 and 326.1 ps.
The issue's goal of 66 ps is held against the registers alone.

Clock power
-----------

From ``make power-breakdown`` on the same run, at TT with the workload's activity:

.. code-block:: text

                                          top              lane, each
   clock tree buffers and inverters       949  6.611 mW    693  2.309 mW
   clock gates                            493  0.237 mW    113  0.139 mW
   registers, clock pins               14,086  8.392 mW  7,312  2.683 mW

What the record leaves out
--------------------------

The split was taken in the func mode only, and on one run. The lane's figures are its own
layout's, not the lanes as placed in the top, whose clock pins see the top's slew.
