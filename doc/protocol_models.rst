Protocol models
===============

The tile manager moves tiles between the lane slots and their regions in the
system cache while the producer, the consumer, the AXI responses and a lane
reset can all act on the same tile index in the same cycle. Two explicit-state
models in the Murphi language check this protocol before its RTL is written.
They are checked with Rumur and live in ``model/murphi``. ``make model`` builds
and runs both, and fails when either finds an error or misses a cover. It runs
outside CI in about three and a half minutes on four threads.

Both models are written from the specification, section Tiles and storage,
and the interface reference, sections Tile index life cycle, Where requests
meet and Bursts. Where these left a choice open, the models forced the
decisions listed below.

Models
------

The message model (``asq_protocol.m``) describes the tile manager as a set of
handlers for the messages it exchanges with its neighbours. The producer offers
first and last rows, the consumer queues requests and takes data or error rows,
and the lanes report write done and transfer done. The AXI master issues write
bursts with their data and read bursts, and the system cache applies writes and
serves reads in order within each channel but in any order between the two
channels, so a read can pass an earlier write to the same region. Responses are
delayed freely and each can carry an error. A lane reset can be asserted at any
time. A message that its receiver does not expect in its current state is an
error.

The pipeline model (``asq_tile_manager.m``) fires one rule per clock cycle. Its
inputs in each cycle are a producer row, a consumer request, one lane event, one
AXI response and the level of ``lane_reset_q``. It holds the tables as the plan
places them: the valid vector and the slot table in flops, the tile state in a
single-port SRAM with one cycle of read latency behind a small write buffer,
the request queue with a class per entry, a two-stage lookup (slot search and
SRAM read, then classification), a victim register one cycle ahead of the spill
start, the outstanding burst tags, the read assembly and the loss marking walk
of one slot per cycle.

Tile data are modelled as an owner and a version. Writing the first row of an
index makes every older copy of that index stale, in the lanes, in staging, in
flight on AXI and in the system cache.

.. list-table:: Model sizes
   :header-rows: 1

   * - parameter
     - message model
     - pipeline model
   * - tile indices
     - 3
     - 2
   * - slots
     - 2
     - 2
   * - request queue
     - 2
     - 2
   * - low-water mark
     - 1
     - 1
   * - rows per tile
     - 1 or 2
     - 1
   * - bursts per transfer
     - 2 (value burst of 2 beats, bitmap burst of 1 beat)
     - 1
   * - outstanding writes and reads
     - 2 and 2
     - 1 and 1
   * - AXI error responses
     - on every B and R beat
     - none

Both models are cut down to run within five minutes. They leave out the drain
and enable bits, the core reset, the configuration ring, the skew between the
four lanes (which act as one), the 64-row overflow, the capacity and ping-pong
order of the staging buffers, W beat timing and burst splitting at 4 KB. The
victim is any eligible tile rather than the most recently completed one, so the
results hold for every victim order. The message model lets spill and fill start
in either order when both wait, and the pipeline model gives the fill priority.

Properties
----------

.. list-table::
   :header-rows: 1

   * - class
     - property
   * - ownership
     - the slot table and the tile table agree, a tile holds at most one slot,
       and a tile holds a slot exactly while it is writing, resident, reading,
       filling or spilling before its transfer done
   * - ownership
     - a fill never reads a region with an unacknowledged write
   * - ownership
     - a response for a lost tile changes no state
   * - data
     - a resident or reading tile holds its own newest data, a spilled tile is
       current in the system cache, and every row delivered is the requested
       tile's newest data
   * - data
     - an error row is given only for a tile that was lost or saw an error
       response
   * - order
     - rows and error rows leave in request order
   * - deadlock
     - once lane resets and error responses stop, every state can reach a state
       with an empty queue, an idle sequencer and no outstanding burst

The last property is a Rumur liveness property (from every reachable state some
state satisfying it is reachable). Lane resets and error responses are allowed
until a rule stops them for good, and the liveness property is required only
after that, so that neither can hide a deadlock by ending it. Covers make sure
that fills, fills ahead of the head request, error rows, spill and fill errors,
spills that continue across a lane reset, cancelled lookups and dropped
completion writes are all reached.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - search
     - total
     - result
   * - message model
     - 5,333,832
     - 24,752,096
     - 44 s
     - 174 s
     - pass
   * - pipeline model
     - 70,632
     - 282,806
     - 12 s
     - 12 s
     - pass

Most of the message model's time is spent proving the liveness property. The
pipeline model with three tile indices passed its safety search (about 2.9
million states in 150 s), but its liveness proof did not finish within 15
minutes, so two indices are checked.

Each model was also run with a fill allowed to start for a tile whose spill
had every beat staged but not every write response returned. Both report
"fill reads a region with an unacknowledged write" (11 rules in the message
model, 9 cycles in the pipeline model). With that address check removed, the
message model still fails on the data check, because the fill returns a stale
copy.

Decisions
---------

The following rules were needed to pass. Each was found by checking the simpler
reading first. That counterexample is given under Counterexamples.

#. A spill ends only when both the lanes' transfer done (every chunk staged,
   the slot is freed here) and the last write response of the spill have
   arrived. They can arrive in either order.
#. A write error response does not end a spill. The tile stays spilling until
   every write response of that spill has returned and transfer done was taken,
   and then becomes error. A request for it waits until then.
#. A read error response does not free the slot. The remaining bursts of the
   fill are still read and passed to the lanes, and the slot is freed and the
   tile marked error after transfer done. The lanes' fill cannot be cancelled
   and writes its slot until it ends.
#. Every outstanding burst carries its tile index and a loss bit, set on every
   burst outstanding when ``lane_reset_q`` rises. A write response counts for
   its tile only while that tile is spilling. Any other response must carry the
   loss bit, and it changes no state.
#. A loss marks lost every tile that holds a slot. In the models a spilling
   tile whose transfer done has been taken holds no slot, so its staged bursts
   are still issued and it becomes spilled, and the marking walk visits the
   slots only. Marking such a tile lost as well is also safe. The message model
   passes that way too (3,473,600 states, 104 s), but the tile is then found
   through the tags of its outstanding bursts rather than by the slot walk.
   While the ports are closed after a loss, the head of the queue is still
   answered with error rows, and no spill or fill starts.
#. A fill starts for the first queued request, in queue order, whose tile is
   spilled, when the sequencer is idle and any slot is free.
#. A low-water mark of 0 deadlocks when every slot holds a completed tile and
   the head request waits for a tile not yet written, because the producer
   needs a free slot and nothing is spilled. The tile manager must spill at a
   low-water mark of at least 1.
#. The request queue must not be deeper than the number of slots. With a
   deeper queue, a head request for an unwritten tile and requests for every
   resident tile leave no victim and no free slot. Fourteen requests against
   16 slots keeps this.
#. The victim register is one cycle old when the spill starts, so the spill
   start checks the queue again. Otherwise a tile whose request was accepted
   in between is spilled.
#. A lookup is cancelled, and its request looked up again, when the same tile
   index changes state in the cycle the lookup is issued or while it is in
   flight.
#. Tile table writes wait in a buffer and go ahead of lookup reads. When
   ``lane_reset_q`` rises, buffered completion writes are dropped, including
   one taken in that cycle, because they would land after the loss mark.
#. The read assembly is cleared by ``lane_reset_q``, so a read started as the
   lane reset rises delivers no row, and its request gets the error row once
   the mark reaches the slot.
#. No read, spill or fill starts while the loss marking is in progress. At the
   model's size no counterexample exists without this rule. It is kept because
   with 16 slots a short ``lane_reset_q`` pulse lets the lanes run again before
   every slot is marked.

Counterexamples
---------------

Each trace below is the shortest that breaks the simpler reading, and each is
a case in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - case
     - trace
     - failure
   * - spill error
     - Tiles 1 and 2 written, tile 1 spilled and requested, both bursts
       written. The first write response is an error and marks tile 1 error at
       once, the error row frees index 1, and tile 1 is written and spilled
       again. The old second response and the new first response complete the
       new spill before its second burst is issued.
     - spilled tile not current in the cache
   * - fill error
     - Tile 1 spilled and requested, its fill starts in slot 1. The first read
       beat is an error and frees slot 1 at once. Tile 0 is written into slot
       1, and the second read beat of the old fill is written there.
     - resident tile holds another tile's data
   * - early response
     - Tile 1 spilled. Both write responses return before the lanes' transfer
       done is taken, and the tile is marked spilled while it still holds its
       slot.
     - slot held by a spilled tile
   * - low-water mark 0
     - Tiles 1 and 2 complete in both slots, tile 0 requested but not written.
     - deadlock
   * - deep queue
     - With a queue of 3, tiles 1 and 2 complete in both slots, requests for
       0, 2 and 1.
     - deadlock
   * - victim register
     - Cycle 1 tile 0 written, cycle 2 tile 1 written and tile 0 complete,
       cycle 3 request for tile 0 while the victim register takes its slot,
       cycle 4 spill of tile 0 starts.
     - victim has a queued request
   * - lookup in flight
     - Cycle 1 tile 0 written and requested, cycle 2 its lookup hits slot 0
       as ``lane_reset_q`` rises, cycle 3 slot 0 is marked lost and the lookup
       classes the request as held in slot 0.
     - request names a slot of no tile
   * - buffered write
     - The lanes' write done for tile 0 arrives in the cycle ``lane_reset_q``
       rises, and its buffered table write lands after the loss mark.
     - request never served
   * - read at reset
     - A read of tile 1 starts in the cycle ``lane_reset_q`` rises for one
       cycle, and its row leaves two cycles later while the mark walks the
       slots.
     - stale row

Two runs were not decided. With the ports reopened as soon as
``lane_reset_q`` falls, without waiting for the responses outstanding at the
loss, an earlier version of the message model was stopped at 96 million states
after 900 s without an error. The specified wait is kept. The pipeline model's
liveness proof with three tile indices did not finish.
