One bump array on the 50 um pitch
=================================

Up to release 1.5 the top had two interleaved bump arrays, power bumps at (50 i, 50 j) um and
``VSS`` bumps at (12.5 + 50 i, 25 + 50 j) um from the channel crossing. Each array kept the 50 um
pitch for its own rails, but together they put 128 bumps on the die, 27.95 um from their nearest
neighbours, where one array on the required pitch holds 64. The static IR drop of release 1.5
(1.13% on ``VSS`` against the top's 1.8%, record ``make_signoff_07``) rested on twice the feeds
that the pitch allows.

Change
------

One array of 64 sites on the 50 um pitch now serves the three rails, and each site feeds the rail
of the M9 bundle under it. Bump columns one pitch apart must land on power and ``VSS`` in turn, so
M9 alternates power and ``VSS`` bundles every third of the pitch (16.67 um), with five straps a
bundle, where it had four every 12.5 um; each net keeps about the same M9 metal. M8 is as before.
The mesh, the DEF and the placement are the same for any origin of the array, and only the feed
points in ``signoff/asq_top_bumps.toml`` differ.

Trials
------

Both trials placed and routed the top of release 1.5's sources with the new grid and ran
sign-off's IR check alone (``signoff run --only ir``), with the lane at its own figure of
40.03 mW (``macro_mw`` given in the trial's copy of the configuration, since the check takes a
hardened block's power from its own sign-off run, which the trial did not have; without it the
first runs read 0.00% on ``VDD_LANE``, which was discarded).

.. code-block:: text

   trial      columns                        VDD / VDD_LANE / VSS bumps  VDD     VDD_LANE  VSS
   1.5        two arrays, 128 bumps           48 / 16 / 64               0.69%   0.97%     1.13%
   east       one M9 pitch east of crossing   14 / 18 / 32               1.58%   1.45%     2.18%
   crossing   at the crossing (taken)         20 / 12 / 32               1.27%   1.60%     1.61%

With the columns one M9 pitch east of the crossing, three power columns stood over the lanes and
none in the column channel, so the channel's ``VDD`` cells were fed from the bands: the worst
``VDD`` point was a leaf buffer in the column channel at (214.7, 167.1) um, and ``VSS`` with its
32 bumps missed the limit. With the columns at the crossing a ``VDD`` column runs along the
column channel and the ``VSS`` columns stand between the power columns, each 50 um from one.
The rows start 25 um north of the crossing, so that no bump lands in the row channel.

The drops of the release layout are in record ``make_signoff_08``. The lane's drop is taken from
its own M6 pins and does not change with the bumps.

What was not run
----------------

Other shares of the 64 sites between the rails (more ``VSS`` than power) would need a mesh whose
bundles are not evenly spaced, and were not tried.
