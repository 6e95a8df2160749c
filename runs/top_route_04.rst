Top power grid and clock balance
================================

The layout of routing record 3 meets timing in sign-off but not the IR drop. With the
bumps as sources, sign-off read:

.. code-block:: text

   fail drop/VDD: 2.0184 % (at most 1.8), 14.1 mV at clkbuf_leaf_173_clk (405.648, 406.89)
   fail drop/VDD_LANE: 5.4616 % (at most 1.8), 38.2 mV at u_lane3 (289.869, 127.257)
   fail drop/VSS: 4.565 % (at most 1.8), 32 mV at u_lane0 (141.261, 278.613)

Cause and fixes
---------------

The M8 and M9 straps were single 1.6 and 3.2 um straps 25 and 50 um apart for each rail.
A lane draws about 71 mA (49.9 mW) over 138 um, so the M8 straps over it carried the
current 40 um sideways from the nearest M9 strap. M9 wider than 2 um also breaks the
kit's rule on the widest M8 and M9 (M8.W.5, M9.W.5), so width alone could not help. The
grid now builds every strap as a bundle of 2-um straps 3 um apart, both layers at half
the bump pitch, with the power bumps on every other M9 power bundle.

The lanes' supply was then judged on the floorplan alone, with the lanes' power from
their own sign-off, each try in about a minute:

=============================================================  ============
Grid                                                           VDD_LANE
=============================================================  ============
three straps a bundle, M7 stubs of 0.544 um every 6.25 um      2.50%
M7 stubs of 0.64 um                                            2.41%
four straps a bundle                                           2.06%
four straps, stubs of 0.64 um                                  1.99%
four straps, stubs of 0.64 um, five feed points a strap        1.95%
three straps, lane stubs of 0.64 um every 3.125 um             1.63%
four straps, lane stubs of 0.64 um every 3.125 um              1.22%
=============================================================  ============

The current reaches the lanes' M6 pins through the M7 stubs, so their number over the
lanes counted for more than the mesh above them. The grid now has four straps a bundle,
and the lanes get M7 stubs of 0.6 um every 3.125 um for each rail, twice as many as the
top's own (``LANE_STUB_PITCH``, ``STUB_WIDTH``).

Clock balance
-------------

Flat timing of the layout with three straps a bundle showed the lanes' registers 79 ps
after the top's at SS (mean arrival 586.6 ps against 507.4), even though their feeds
start at the top tree's first branch: a lane's own tree is nearly as deep as the top's,
and the trial global route that chooses the feed tap read the tree 100 ps slower than the
extraction. The top's register tree now starts three buffers after the lane feeds
(``TOP_TREE_DELAY``), which left the lanes 23 ps after the top's registers at SS and 14
ps before them at FF.

==================================  ============  ============
Figure                              Before        After
==================================  ============  ============
Flow setup, extracted (final)       +7.9 ps       +15.4 ps
Flow hold at FF (final)             +11.7 ps      +10.8 ps
Sign-off setup, func SS             not read      +11.6 ps
Sign-off hold, func FF              not read      +10.5 ps
Flat mean arrival, lanes vs top     +79 ps        +23 ps
==================================  ============  ============

Incident
--------

The floorplan tries first ran through make from a shell that held the top's settings in
its environment. The lane's settings take the environment's value where they are set
with ``?=``, so the lane was placed and routed again with the top's placement seed, and
its views were written anew while the top's sign-off was reading them. The lane was then
built again from a clean environment; its final DEF and views came out identical to
those of its sign-off run, and only its GDS differed, by the time stamps in the file. The
GDS is now streamed without time stamps, so the same layout gives the same file, and the
lane's sign-off was run again on it.

Not checked
-----------

The figures of the tries are the sign-off's IR analysis repeated on floorplans, with the
lanes' own power and no top cells; only the final layout's figures come from sign-off.
