One row per cycle at half zero
==============================

The requirement asks for one row per cycle each way while at least half the activations are
zero. Up to release 1.5 the interface reference promised it only for rows with at most 8 nonzero
bytes in each lane's 16. The testbench's ``half_zero`` run measures rows of exactly 32 nonzero
bytes in uneven layouts under the reference's conditions and measure (4,096 rows at each port
after the first 1,024), and on release 1.5's lanes it read:

.. code-block:: text

   nonzero bytes, lanes 0 to 3   rows per cycle
   16, 16, 0, 0                  0.9856
   0, 0, 16, 16                  0.9841
   16, 0, 16, 0                  0.9879
   0, 16, 16, 0                  0.9813   (worst)
   12, 12, 8, 0                  0.9956
   16, 8, 0, 8                   0.9815

Cause
-----

A scratch copy of the testbench with stall counters in each lane (not kept) counted, for
16, 16, 0, 0 over the 4,096 rows, 60 stalls at the producer port, each one a packer push that
the lane's write buffer refused while a refill read held the bank of its oldest word. The other
two lanes waited for these two; the bitmap SRAM, the credit loops, tile boundaries and the top's
row assembly took no cycle. A lane with 16 nonzero bytes packs exactly one value word a row, so
once a refill read has taken a cycle its two-word buffer stays full and every later collision
holds the producer. With 8 nonzero bytes a lane writes a word every other row, and in the
8, 8, 8, 8 run 178 collisions cost one packer stall and no cycle at the port. Two more seeds
counted 58 and 57 stalls.

Fix
---

The bank arbiter offers the packer's two oldest words. The oldest is written unless the refill
reads its bank, and the second is written in the same cycle to a bank that neither holds, so the
packer makes up the cycle that a refill read took. A third buffer entry holds the word that
arrives while both wait (a tile's partial last word); without it, lanes of 15, 15, 2 and 0
nonzero bytes still moved at 0.993. The completion trackers count from the head of the buffer,
so a tile is reported written only when every word up to its last is in its bank.

.. code-block:: text

   traffic                         before    after
   0, 16, 16, 0 (half_zero worst)  0.9813    1.0000
   12, 12, 8, 0                    0.9956    1.0000
   32 zero bytes at random         0.9988    1.0000   (scratch probe, three seeds)
   workload dense                  0.9849    1.0000
   workload sparse                 1.0000    1.0000
   spill W / fill R beats          0.849 / 0.825 before and after

The change adds 141 flops a lane (138 for the third entry). The lane's cells, timing and IR drop
at release are in record ``make_signoff_08``.
