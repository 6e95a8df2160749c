The top's tree with release 1.6's sources
=========================================

Release 1.5's settings built a tree of 439.2 ps mean insertion and 67.8 ps skew at SS over the
top's registers (record ``make_signoff_07``), and the same sources laid out again here gave the
same figures. With release 1.6's RTL the placement moved, and the tree builder came out deeper.
Each trial below rebuilt the top from its floorplan with four threads on four cores and was read
as ``make clock-goal`` reads it, on the router's own extraction.

Causes
------

With the tile manager's mend alone (old lane) the builder's latency rose from 411 to 437 ps to
429 to 451 ps, and the mean insertion to 467.9 ps. With the new lane it rose to 462 to 485 ps,
and the lane feed stopped: no tap brought lane 0 within 30 ps of the mean (43 ps early, and
46 ps late one level up, after the lane's own insertion was corrected from 288 to 283 ps). In
release 1.5 the builder had found the 150 um buffer spacing too large for its tree and built one
with cells up to 177 um apart (its message CTS-0945). In these layouts it kept the spacing and
built up to ten levels above the leaves, where release 1.5 had five.

The builder balances every branch against the deepest gated one. The deepest were the copies
of the write distribution's lane register gate, rows of 135 um of registers 140 ps below their
gates, then the R skid entries (129.8 ps, 45 by 101 um), the producer skid entries (126.4 ps,
140 by 8 um) and the read assembly entries (122.6 ps, 131 by 24 um). With copies cut until their
registers span 100 um instead of 160 um (half the box's perimeter), 119 copies instead of 32,
the deepest gated branch is 111.5 ps.

.. code-block:: text

   sources       copies to  spacing  builder ps  insertion  skew      port offset  setup / hold ps
   1.5           160 um     150 um   411-437     439.2      67.8      -            as release 1.5
   mend, old lane 160 um    150 um   429-451     467.9      58.7      27.1         +31.2 / +12.2
   1.6           160 um     150 um   462-485     494.4*     78.8*     51.1*        lane feed stopped
   1.6           160 um     180 um   431-461     531.8      121.5     62.5         -101.6 / +12.0
   1.6           160 um     220 um   419-446     468.2      44.0      22.8         +35.8 / +12.2
   1.6           100 um     220 um   408-437     443.8      76.2      25.0         +34.0 / +12.1
   1.6           100 um     150 um   421-447     453.0      41.3      21.5         +31.0 / +12.0

Insertion, skew and port offset are at SS, in ps. The rows marked * ran with the lane tolerance
raised to 50 ps in the trial alone, to read the tree that the stop would have left. Setup and hold
are the layout's own figures after its last repair.

Fix
---

The last row was taken: gate copies to 100 um, the buffer spacing of 150 um kept, and
``LANE_CLOCK_INSERTION`` at 283 ps, the new lane's mean register arrival of 269.2 ps at SS times
1.05 (273.8 ps in release 1.5). Its lanes came within 5.3 ps of the top's mean on placement
estimates.

Two later changes moved the placement once more: the lane's denser M5 grid (record
``make_signoff_08``), whose lane tree came 10 ps shallower (259.2 ps, so ``LANE_CLOCK_INSERTION``
is now 272 ps), and the tile manager's bound of two free slots on a ready fill's hold on the
producer. With both, and the settings above, the trial of the release's sources read:

.. code-block:: text

   sources          copies to  spacing  builder ps  insertion  skew     port offset  setup / hold ps
   release sources  100 um     150 um   415-439     442.8      51.1     27.0         +30.9 / +12.1

The release layout's figures are in record ``make_signoff_08``.

What was not run
----------------

The trial at 180 um spacing, whose setup failed by 101.6 ps, was not looked into. No trial was
repeated with another placement seed, and the tree builder's depth still moves by tens of
picoseconds between placements (record ``clock_02``).
