The clock trees at their cause
==============================

Record ``clock_01`` found the top's register clock 535 ps deep at SS: the lanes fed from the tree's
first branch at 129 ps, three delay buffers of 66 ps ahead of the top's register tree to wait for
them, and below those a tree of up to 17 levels. The write distribution's lane registers, on the
producer path's shared leaf, came 85 ps after the rest of the leaf and set the top's skew
(design review CR-10). The trials below each rebuilt the top from its placement (and the lane
where its settings changed) with four threads on four cores, and were read with ``make
measure-top`` on the router's own extraction. The layouts of trials C and later differ from A and
B in placement, because the lane's new views moved the top's cells, and the spread between such
layouts is about 20 ps of insertion.

Causes
------

The tree builder balances every branch against the deepest, and its own report names the gap
between the clock gates and their last registers: 275 ps at 1.4. The deepest
branches hung from gates whose registers lie far apart: the producer skid entries over 289 um of
the north band, the head over 315 by 47 um, the fill data over 156 by 157 um, and four groups of
six control registers each over about 150 by 110 um, 133 to 163 ps below their gates. Every
other branch was padded to them: 113 buffers with a single load held 3.3 ns of delay in trial H.
``CLOCK_BUFFER_DISTANCE`` of 80 um added a level for every 80 um of trunk. The lane's tree, eight
to ten levels under weak RVT gates, took 274 ps, and the lanes could be fed no earlier than the
first branch.

Sharing one leaf among the producer path's gates held their clock pins together, but not the
branches below them, and the lane registers' branch spread over the die. Moving that gate up the
shared leaf's ancestors by its estimated lateness (trial C) took it to a buffer far away, and its
registers came later still. Copying it for each lane (trial D, H) put its four groups within the
other groups' spread. A shared leaf for all the copies of the producer path (trial N) spread one
net over the north band and came 180 ps apart.

The trial global route that chose the lane taps read the top's tree 11% late and the lane
pins about right, so the taps fed lanes 0 and 1 about 60 ps late in trial H. On the same
database the placement estimates read the top's mean 3% over the extracted one and the lane pins
within 1%.

.. code-block:: text

   trial  change                                                  builder ps  buffers  insertion  skew   hold cells
                                                                                       SS ps      SS ps  top
   1.4    release 1.4 (make_signoff_06)                             461-505      925      535.0   109.4   6,111
   A      no delay buffers, lanes tapped from the root              461-505      925      479.7   112.8   5,446
   B      A, clock trunks on M6 and M7                              453-493      946      493.0   149.0*  5,196
   C      A, lane hold at missed ends, the lane gate moved up       528-545      815      545.0   222.0   8,887
   D      C, the lane registers' gate copied for each lane          511-538      752      521.6   221.2   7,359
   E      D, lane gates left on the tree                            362-679      992      686.3   252.8   9,516
   F      D, the builder's non-default rule on the upper half       511-538      752      508.6   213.4   7,564
   G      D, slew aim 85 ps                                         532-553      910      545.9   234.0   7,886
   H      D without the moved gate                                  511-538      752      515.9    75.4   5,890
   I      H, the lane copies off the shared leaf                    511-538      752      516.7    96.8   5,452
   J      H, the tree's gates LVT ICGx2                             525-544      955      536.1    74.7   6,471
   Ka     H, skew limit 60 ps (tree only)                           456-497      742          -       -       -
   Kb     H, buffers up to 150 um apart (tree only)                 437-466      581          -       -       -
   Kc     H, clusters of 64 over 80 um (tree only)                  533-564      667          -       -       -
   M      J, F's rule, gates copied to 160 um, no shared leaf       503-525      883      495.4    40.6   4,523
   N      M with one leaf for the producer path's copies            503-525      883      502.4   180.1   7,922
   S      M, buffers up to 150 um apart, taps on placement          377-399      607      372.1    49.2   3,689
   T      S, buffers 80 um apart                                    503-525      883      491.8    37.2   3,744
   U      S, buffers 220 um apart                                   415-441      753      403.0    47.3   4,299
   V      S, lane clock gates ICGx4                                 377-399      607      367.5    54.4   4,307
   S2     S, copies named plainly and on one of their registers     421-444      531    stopped: lane 0 came 51.7 ps late
   S3     S, copies named plainly                                   487-508      547    stopped: lane 0 came 47.4 ps late
   Y      S with the lane's own gates, three delay buffers          408-435      795      456.7    42.1   4,460
   Y2     Y with two delay buffers (taken)                          408-435      795      437.4    41.8   4,076
   Y4     Y with one delay buffer                                   stopped: lane 2 came 39.5 ps late

"Builder" is the tree builder's own latency range, before the lane and SRAM feeds and the delay
buffers. Insertion and
skew are the mean and spread over the top's registers alone, without the SRAMs; B's skew
(marked) still counted the SRAM pins. Hold cells are after the last repair.

The lane
--------

From trial C to V the lane had LVT ``ICGx2`` gates in its tree (lane trial L3), with its hold on
global routes mended only at the ends that miss. Its mean register arrival at SS fell from 274.2
to 213.4 ps, its buffers from 693 to 379 and its hold cells from 1,032 to 764, and sign-off's
slack and electrical checks passed on trial S (setup +64.5 ps, hold +5.1 ps at FF). The full
sign-off of that lane then failed its static IR drop: 0.674% of VDD and 0.719% of VSS, against
0.6%, at leaf buffers of the ungated tree in the column beside the value banks (x = 22.4 um,
``clkbuf_leaf_1_clk`` at y = 64.0 um drew 22.0 uW against 7.4 uW in release 1.4). With a slew aim
of 40 ps (X1) the drop was 0.635% at the same column. The lane's own gates with the repair at
missed ends (L1, X2) keep release 1.4's tree, with 605 hold cells, and sign-off's IR check passed
on it. The lane's slew aim of 70 ps (L2) took 1,042 hold cells, and LVT ``ICGx1`` gates (X4) took
1,220; neither was taken.

.. code-block:: text

   lane trial  tree's clock gates   slew aim  insertion SS ps  skew SS ps  hold cells  IR drop
   1.4         ICGx1, RVT              50            274.2          39.6      1,032      0.42% / 0.46%
   L1, X2      ICGx1, RVT              50            273.8          39.2        605      passes
   L2          ICGx1, RVT              70            244.9          45.6      1,042      not run
   L3          ICGx2, LVT              50            213.4          33.5        764      0.674% / 0.719%
   X1          ICGx2, LVT              40            212.3          36.9        966      0.635% (VDD)
   X4          ICGx1, LVT              50            225.6          51.9      1,220      not run

Fix
---

Trial Y2 was taken. The layouts of trials Y and Y2 differ from S in placement, since the lane's
views changed, and their builder came 31 ps deeper.

- The lanes are fed from two buffers of their own, and each lane's tap is tried in place on
  placement estimates. A lane that no tap brings within 30 ps of the top's mean stops the flow,
  which stopped trial Y4.
- The three delay buffers ahead of the top's tree are two, since the lane's tree stays 274 ps deep.
- The write distribution's lane register gate is copied for each lane, and any other gate whose
  registers span more than 160 um (half the perimeter of their box) is cut in two until each copy
  fits: three copies of the lane gate and 36 of others.
- The producer path's gates are no longer held on one leaf.
- The builder spaces its buffers up to 150 um and gives the upper half of its levels its
  non-default rule (13 ps at SS in trial F). The top's clock gates are LVT ``ICGx2``.
- The top's layout steps read the constraints again on their own parasitics, so that the port
  budgets count from the register that sign-off picks (release review RR-16; record
  ``make_signoff_07`` gives the difference).

The clock review of the change asked for plain names for the copies and for each copy to stand
on one of its registers. Trials S2 and S3 made these changes on trial S's placement; the builder
then built trees of 421 to 444 and 487 to 508 ps and fed lane 0 51.7 and 47.4 ps late, so the names and
places of trial S stayed (design review CR-20 and CR-21).

What was not run
----------------

The slew aim, the sink clusters and the skew limit were tried on the tree alone, not routed. No
trial was repeated with another placement seed, so the spread between layouts is read from the
trials whose placement differs.
