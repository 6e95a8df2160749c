Three tile-manager faults, tested before and after the mend
===========================================================

Each fault got a test in the project's testbench first, which was run on release 1.5's RTL and
failed, and then on the mended RTL (``signoff run signoff/asq_top.toml --only design,bench``).

Second error row behind an index's error row
--------------------------------------------

The ``order`` run writes a tile that ends in error (64 rows without ``prod_last``, a loss while
resident or in delivery, a spill error, a fill error), requests its index twice on consecutive
cycles, writes the next tile with that index and holds the error row at the consumer port for 1 to
30 cycles. On release 1.5 it failed from a hold of 4 cycles on, in every form but the cut
delivery:

.. code-block:: text

   cycle 15322: tile 2 (generation 1, 2 rows): error row after 0 rows, but the tile is valid
   two requests for tile 2, overflow, error row held 4 cycles: 2 tiles and 2 error rows, expected 2 and 1

The index is freed only when the consumer takes the error row, but the request queue lets go of
the request when the row leaves the read assembly, so the next request read the old error state
while the row waited in the port's two entries. The head's lookup now waits while a last or error
row of the same index is held there.

Spills in a row while a fill waits
----------------------------------

The ``spill`` run requests twelve spilled tiles at ``LOW_WATER`` 16 while the producer writes
tiles that each spill. On release 1.5 a fill waited 409 cycles behind 8 spills:

.. code-block:: text

   cycle 12985: 2 spills started in a row while the fill of requested tile 3 of 12 waited

A spill frees its slot once every beat is staged, while its transfer runs, and the producer took
that slot because the fill's claim on free slots waited for the transfer to end. The claim no
longer waits; after the mend the run sees at most one spill between fills.

Lost count against a spill's last write response
------------------------------------------------

The ``resets`` run asserts ``lane_rst_n`` 0 to 6 cycles before the last write response of a spill
and compares ``LOST_TILES`` with the error rows of the tile's request. On release 1.5 it failed at
1 and 2 cycles, counted from the first edge that sees the pin low:

.. code-block:: text

   cycle 18037: LOST_TILES rose by 1 for a tile answered with 0 error rows, lane reset 2 cycles before the last write response

The loss counted the in-flight spill, and the response then retired it, in the same cycle or the
next, so the tile stayed spilled. A response no longer retires an entry while the lane reset is up
or once it is marked lost, so the tile ends lost, as it was counted.

After the mend
--------------

The top's bench passed all 12 runs with the mended RTL and the new lane (``half_zero`` included),
and its coverage and mutant checks passed; the figures are in record ``make_signoff_08``.
