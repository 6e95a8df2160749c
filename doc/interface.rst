=========
Interface
=========

Chizhou-ASQ (``asq_top``) is seen from outside as a producer port that takes
rows of 64 bytes in tiles, a consumer port that returns tiles by index, an
AXI4 master that spills tiles to the system cache, a configuration ring, a
neighbor bus that passes through, and the control pins for resets, power-down
and scan. Every functional input and output is registered in the top, so no
combinational path runs from an input port to an output port. The lane
partition (``asq_lane``) is handed over as a hardened block, and its ports are
given at the end.

Clocks and port budgets
=======================

``clk`` and ``ring_clk`` are asynchronous to each other. A budget is the
share of the clock period taken outside the queue (input and output delay),
counted from the mean clock arrival at the queue's registers. Hold is checked
with an external delay of 0.

============  ===========  ====================================
clock         period       use
============  ===========  ====================================
``clk``       0.943 ns     core, every port except the ring
``ring_clk``  8.0 ns       configuration ring
both          10 ns        scan shift (``scan_en`` and ``test_mode`` at 1)
============  ===========  ====================================

====================  ============  ========  =====================
interface             clock         edge      budget (in and out)
====================  ============  ========  =====================
producer              ``clk``       north     380 ps
consumer              ``clk``       south     420 ps
AXI4 master           ``clk``       west      500 ps
neighbor bus in       ``clk``       west      470 ps
neighbor bus out      ``clk``       east      470 ps
configuration ring    ``ring_clk``  east      3.2 ns
scan                  shift clock   west      3.0 ns
control               none          west      asynchronous
====================  ============  ========  =====================

Ports
=====

All ports are single bit unless a width is given. Vectors are little-endian.

Control and test
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 60

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous assertion
   * - ``lane_rst_n``
     - in
     - lane reset, active low, asynchronous
   * - ``lane_iso_en``
     - in
     - lane isolation, active high, asynchronous. The raw pin drives the
       clamps directly, so it must be free of glitches.
   * - ``test_mode``
     - in
     - bypasses the reset synchronizers (0 in functional use)
   * - ``scan_en``
     - in
     - scan shift enable (0 in functional use)
   * - ``scan_in[19:0]``
     - in
     - scan chain inputs
   * - ``scan_out[19:0]``
     - out
     - scan chain outputs

Producer (north, ``clk``)
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 60

   * - port
     - dir
     - meaning
   * - ``prod_valid``
     - in
     - a row is offered
   * - ``prod_ready``
     - out
     - the queue takes a row, driven from a flop
   * - ``prod_data[511:0]``
     - in
     - row, byte k at bits 8k+7:8k
   * - ``prod_tile[7:0]``
     - in
     - tile index, used on the first row of a tile only
   * - ``prod_last``
     - in
     - last row of the tile

Consumer (south, ``clk``)
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 60

   * - port
     - dir
     - meaning
   * - ``cons_req_valid``
     - in
     - a tile is requested
   * - ``cons_req_ready``
     - out
     - the queue takes the request, driven from a flop
   * - ``cons_req_tile[7:0]``
     - in
     - index of the requested tile
   * - ``cons_valid``
     - out
     - a row is offered, driven from a flop
   * - ``cons_ready``
     - in
     - the consumer takes the row
   * - ``cons_data[511:0]``
     - out
     - row, byte k at bits 8k+7:8k, and 0 on an error row
   * - ``cons_tile[7:0]``
     - out
     - index of the tile that the row belongs to
   * - ``cons_last``
     - out
     - last row of the tile, or an error row
   * - ``cons_err``
     - out
     - error row

AXI4 master (west, ``clk``)
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 6 45

   * - port
     - dir
     - value
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - write address handshake
   * - ``axi_awid[3:0]``
     - out
     - always 0
   * - ``axi_awaddr[39:0]``
     - out
     - burst start, see the system-cache image
   * - ``axi_awlen[7:0]``
     - out
     - beats minus one, 0 to 15
   * - ``axi_awsize[2:0]``
     - out
     - always 5 (32 bytes)
   * - ``axi_awburst[1:0]``
     - out
     - always 1 (INCR)
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - write data handshake
   * - ``axi_wdata[255:0]``
     - out
     - beat, byte n at bits 8n+7:8n
   * - ``axi_wstrb[31:0]``
     - out
     - always all ones
   * - ``axi_wlast``
     - out
     - last beat of the burst
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - write response handshake
   * - ``axi_bid[3:0]``, ``axi_bresp[1:0]``
     - in
     - write response
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - read address handshake
   * - ``axi_arid[3:0]``
     - out
     - always 0
   * - ``axi_araddr[39:0]``, ``axi_arlen[7:0]``
     - out
     - as on the write side
   * - ``axi_arsize[2:0]``, ``axi_arburst[1:0]``
     - out
     - always 5 and 1
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - read data handshake
   * - ``axi_rid[3:0]``, ``axi_rresp[1:0]``
     - in
     - read response of each beat
   * - ``axi_rdata[255:0]``, ``axi_rlast``
     - in
     - read beat, last beat of the burst

Neighbor bus and configuration ring
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 12 40

   * - port
     - dir
     - edge
     - clock
     - meaning
   * - ``nbr_in_valid``, ``nbr_in_data[511:0]``
     - in
     - west
     - ``clk``
     - neighbor bus input
   * - ``nbr_out_valid``, ``nbr_out_data[511:0]``
     - out
     - east
     - ``clk``
     - neighbor bus output
   * - ``ring_clk``
     - in
     - east
     -
     - ring clock
   * - ``ring_rst_n``
     - in
     - east
     - none
     - ring reset, active low, asynchronous assertion
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - east
     - ``ring_clk``
     - ring byte input
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - east
     - ``ring_clk``
     - ring byte output
   * - ``ring_node_id[3:0]``
     - in
     - east
     - ``ring_clk``
     - node number, held constant

Handshakes
==========

A transfer takes place on a rising ``clk`` edge at which valid and ready are
both high. Every ready output of the queue (``prod_ready``,
``cons_req_ready``, ``axi_bready``, ``axi_rready``) comes from a flop and does
not depend on the valid input of the same cycle. Every valid output of the
queue (``cons_valid``, ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``) is
raised without waiting for ready and then holds, with its payload unchanged,
until the transfer. The producer and the request sender may change or
withdraw an offer that has not been taken. The AXI slave follows the AXI4
rules.

No port takes a transfer while the logic behind it is in reset:
``prod_ready``, ``cons_req_ready``, ``cons_valid``, every AXI valid and ready
output and ``ring_out_valid`` are 0 while their domain is in reset. After a
core reset ``prod_ready`` and ``cons_req_ready`` stay 0 until software sets
``CONTROL.enable`` over the ring (see Bring-up).

Rows and tiles
==============

A row is 64 bytes. Lane i holds bytes 16i to 16i+15 of every row. A byte is
zero only if it is 0x00. Every other value, 0x80 and 0xFF included, is stored
and returned bit for bit, and there is no format pin.

A tile is 1 to 64 consecutive rows with one index from 0 to 255. The first
row of a tile is the first row accepted after ``rst_n`` or after a row with
``prod_last``. The index is taken from the first row and ``prod_tile`` of the
later rows is ignored. The last row carries ``prod_last``.

A tile whose 64th row arrives without ``prod_last`` ends at that row and is
marked error, and its slot is freed. The rows that follow are accepted and
dropped up to and including the next row with ``prod_last``, and
``OVERFLOWS`` counts one. A tile of 65 rows therefore stores nothing, and a
request for it returns one error row.

Tile index life cycle
=====================

Each of the 256 indexes is in one of the states below. Every index is free
after ``rst_n``. A completed read, in which the last row or the error row is
taken by the consumer, frees the index.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - state
     - meaning
     - left by
   * - free
     - never written, or already read
     - the first row of a tile (to writing)
   * - writing
     - rows are being stored in a slot
     - every lane has its last word and bitmap in SRAM (to resident, or to
       error after 64 rows without ``prod_last``)
   * - resident
     - complete in a slot
     - a spill (to spilling) or the read of its request (to reading)
   * - spilling
     - being written to the system cache
     - the last write response and the lanes' transfer done (every chunk
       sent), in either order (to spilled, or to error after an error
       response)
   * - spilled
     - held only in the system cache
     - a fill (to filling)
   * - filling
     - being read back into a free slot
     - the last beat written into the lanes (to resident, or to error after
       an error response)
   * - reading
     - rows going to the consumer
     - the last row taken (to free)
   * - lost
     - its slot was cleared, or its spill was cut, by a lane reset or
       isolation
     - the error row taken (to free)
   * - error
     - 64 rows without ``prod_last``, or an AXI error response in its spill
       or fill
     - the error row taken (to free)

The slot of a spilling tile is freed once every beat is in the staging
buffer, while the tile stays spilling until the last write response. A tile
that ends at 64 rows gives up its slot when every lane has stored it. A tile
whose fill saw an error keeps its slot until the fill has written every beat
into the lanes, and a lost tile gives up its slot when the lost marking
reaches it, or, if it was being read, when its error row is taken.

Producer port
=============

``prod_ready`` is low while any of these holds:

- ``rst_n`` is asserted or its synchronized release has not yet arrived
- the lane reset is asserted (``lane_rst_n`` low or ``lane_iso_en`` high),
  lost marking is in progress, or AXI responses outstanding at a loss have
  not all returned (``STATUS.ports_closed``)
- ``CONTROL.enable`` is 0, as it is from a core reset until software sets
  it, or ``CONTROL.drain`` is 1
- the first row of a tile waits for its index to be freed or for a free slot,
  or a fill is ready and either no spill or fill transfer runs or at most two
  slots are free
- the lanes' write buffers are full

Because ``prod_ready`` comes from a flop, a stall can begin after up to two
rows of the new tile have been accepted, or three when a fill takes the last
free slot, or becomes ready, as the first row arrives. They are held in the
port's registers and stored in order once the stall ends, so no row is lost
or reordered.
Rows that are being dropped (after an overflow or a loss) are accepted at
full rate.

Consumer port
=============

Requests are accepted in order and served strictly in order. A request is
queued from its transfer until the last row or the error row of its tile is
taken at the consumer port. At most 14 requests are queued, and
``cons_req_ready`` is low while 14 are queued. It is also low in reset,
while ``STATUS.ports_closed`` is 1, and while ``CONTROL.enable`` is 0. The
head of the queue serves at most one request every two cycles.

The queue must never be deeper than the 16 slots. With a deeper queue, a
request at the head for a tile not yet written, with requests for every
resident tile behind it, leaves no tile to spill and no free slot for the
producer, and the queue deadlocks. Any change of the queue depth or the slot
count must keep the depth at or below the slot count.

A served tile gives its rows in order with ``cons_tile`` set to the index and
``cons_err`` 0. The last row has ``cons_last`` 1. An error row has
``cons_err`` 1, ``cons_last`` 1, ``cons_data`` 0 and ``cons_tile`` set to the
index, and it takes the place of the tile in request order.

A request is served according to the state of its index when it reaches the
head of the queue:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - state
     - outcome
   * - free
     - waits until a tile with this index has been written, then reads it
   * - writing
     - waits until every lane has its last word and bitmap in SRAM, then reads
   * - resident
     - reads
   * - spilling
     - waits until every write response of the spill has returned and every
       chunk has left the lanes, then fills and reads. If a write response
       of the spill was an error, one error row follows instead.
   * - spilled
     - fills into a free slot, then reads
   * - filling
     - waits for the fill, then reads. If a read beat of the fill was an
       error, one error row follows once every beat of the fill has been
       read and passed to the lanes.
   * - lost, error
     - one error row, after which the index is free

Fills for queued requests start as soon as a slot is free, in queue order,
and may start before the request reaches the head. A free slot goes to a
fill that is ready before it goes to the producer.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - request for an index that is written later
     - the request waits and then reads the tile that is written next with
       that index
   * - two requests for one index
     - the first reads the tile and frees the index, and the second waits
       for the next tile written with that index
   * - first row of a tile whose index is writing, resident, spilling,
       spilled, filling, reading, lost or error
     - the producer stalls until the earlier tile has been read (or its
       error row taken), so a request always reads the older tile first
   * - a request waits for an index that the producer reaches only after a
       stalled tile whose own request is queued behind it
     - neither completes. The queue does not break this cycle, and the
       system must order its requests so that it cannot arise.
   * - spill victim
     - the resident, completed tile that has no queued request and is not
       being read, with the latest completion. Requested tiles and tiles in
       the read-ahead are never spilled.
   * - request for a tile in the cycle that its spill starts
     - A request counts as queued from the cycle after its transfer, so the
       spill goes ahead, and the request waits for the spill and then the
       fill.
   * - request for the tile being spilled
     - the spill runs until its last write response and the lanes' transfer
       done, then the tile is filled, or answered with an error row if a
       write response of the spill was an error
   * - spill and fill both waiting
     - they take turns, one tile at a time
   * - fill of a tile whose spill has responses outstanding
     - never started before every write response of that spill has returned
   * - two tiles with one index in the system cache
     - cannot occur, because an index is rewritten only after its tile has
       been read or answered with an error row, and no spill or fill starts
       while responses from before a loss are outstanding
   * - slot reuse
     - a slot is given to a new tile only after its tile was read, spilled
       (every beat staged), lost or error, and the old contents never reach
       the consumer
   * - bank access in a lane
     - refill read before packer write before transfer, one access per bank
       and cycle, with no effect on data or order
   * - lane reset or isolation while a tile is written
     - the tile is lost, and its remaining rows are accepted once
       ``prod_ready`` rises and dropped through ``prod_last``
   * - lane reset or isolation while the first row of a tile waits for its
       index or a slot
     - either the tile is stored whole, or it is lost and its remaining rows
       are dropped through ``prod_last``
   * - lane reset or isolation while a tile is delivered
     - the rows already taken, and any row already in the consumer port
       register, are correct. Unless that row has ``cons_last``, one error
       row follows and ends the tile.
   * - lane reset or isolation with a tile requested and not yet delivered
     - the tile is lost and answered with one error row at its turn
   * - lane reset or isolation with spilled tiles
     - spilled tiles stay valid and are filled after the lanes return
   * - lane reset or isolation while a tile spills
     - the tile is lost, also when every beat is already staged and its slot
       is free, and its write responses change no state
   * - lane reset or isolation with bursts outstanding
     - A write burst whose AW is already valid completes from the staging
       buffer, and staged bursts without an AW are dropped. Read data for
       lost tiles is discarded, and responses for lost tiles change no state
       but are still counted in ``AXI_ERRORS``. The ports stay closed, and no
       spill or fill starts, until every response outstanding at the loss has
       returned.
   * - error responses of one tile
     - the tile becomes error once, at the end of its spill or fill, whatever
       the number of error responses, and ``AXI_ERRORS`` counts every one
   * - ``SPILL_BASE`` written while tiles are spilled, spilling or filling
     - Their fills, and the remaining bursts of a running fill, read the new
       region, so it must be written only while no tile is spilled, spilling
       or filling.

Lost marking
------------

On a lane reset (from ``lane_rst_n``, ``lane_iso_en`` or ``rst_n``) every
tile that is writing, resident, reading or filling, and every tile that is
spilling, is marked lost within 16 ``clk`` cycles. These states are taken at
the edge at which the lane reset acts, 2 to 3 ``clk`` edges after its pin
(two synchronizer stages and the lane reset flop). A tile whose first row is
taken in that window is stored whole or lost, as a tile waiting at the port
is. A spilling tile is lost even when every beat is already staged and its
slot is free. A tile whose spill has ended (spilled) stays valid.
``LOST_TILES`` counts one for each lost tile. A tile whose last row is
already in the consumer port register at the lane reset is delivered whole,
gets no error row and is not counted, although it was reading. The
producer's receive state (tile in progress, index, row count,
dropping) is always on and is cleared only by ``rst_n``.

While the lanes are in reset or isolated, no row and no request is accepted.
Queued requests for lost or error tiles are answered with their error rows in
order, except during the 16 cycles of the marking, and a request for a
spilled tile waits at the head, together with every request behind it, until
the lanes return. The ring and the neighbor bus work as usual.

System-cache image
==================

Tile t has a fixed region of 8192 bytes at
``{SPILL_BASE[18:0], t[7:0], offset[12:0]}``, so the spill area is aligned to
2 MiB. Every beat is 32 bytes, and lane i owns bytes 8i to 8i+7 of every
beat.

Each lane packs the nonzero bytes of its 16 bytes of every row, rows in order
and bytes in ascending order, into one stream. Value word w holds stream bytes
16w to 16w+15, and value chunk 2w (2w+1) is bytes 0 to 7 (8 to 15) of word w.
Stream byte n of lane i is therefore at offset 32(n/8) + 8i + n%8.

====================  ===============  =================================
beats                 offset           bytes 8i to 8i+7 hold
====================  ===============  =================================
value beat k          32k              value chunk k of lane i
bitmap beat j         4096 + 32j       bitmap entry j of lane i
====================  ===============  =================================

Bitmap entry j is 64 bits, little-endian in the beat. Bits 16r+15 to 16r hold
row 4j+r, and bit b is 1 if byte b of the lane's 16 bytes is nonzero.

A tile of R rows whose lanes used W0 to W3 value words moves the value beats 0
to 2 max(Wi) - 1 and the bitmap beats 0 to ceil(R/4) - 1, so it needs
B = 2 max(Wi) + ceil(R/4) beats. Bytes beyond a lane's own stream, and the
rows of the last bitmap entry beyond R, are don't-care in memory (the queue
writes the value chunks beyond a lane's own words as 0).

Bursts
------

Value beats go in bursts of 16 beats starting at offsets 0, 512, 1024 and so
on, with the last one shorter, in ascending order. The bitmap beats follow in
one burst at offset 4096. An all-zero tile has no value burst. A fill reads
the same bursts in the same order. No burst crosses a 4 KB boundary.

Up to four write bursts and four read bursts are outstanding, and an address
that waits for its ready counts as outstanding. At most one AW and one AR are
issued every other cycle. An AW is issued only when every beat of its burst
is in the staging buffer, so W beats never precede their AW. Once the beats
of the burst ahead have gone, ``axi_wvalid`` of the first W beat rises 2
cycles after the edge of the AW handshake (3 when R takes the same staging
SRAM), so the beat can be taken on the third edge at the earliest. The beats
of the burst follow in order with no idle cycle between them. An AR is
issued only when staging space for its beats is reserved, so
``axi_rready`` is high whenever a read beat can arrive and R is never held
back. Verification relies on both rules.

Responses are expected in order on each channel. A write response, or a read
beat, whose ID is not 0 or whose response is not OKAY (0) or EXOKAY (1) is an
error response, and it is taken as the response of the oldest outstanding
burst. ``AXI_ERRORS`` counts one for each error response (one for a B, one
for each R beat) as it arrives. ``axi_rlast`` is expected on the last beat of
every burst.

An error response makes its tile error only at the end of that spill or
fill:

- In a spill, the tile stays spilling until every write response of the
  spill has returned and the lanes have sent every chunk, and then becomes
  error. Its slot is freed as in any spill, once every beat is staged.
- In a fill, the remaining bursts of the fill are still read and every beat
  is passed to the lanes, whose data is then don't-care. The tile keeps its
  slot until the lanes have written every beat, and then becomes error and
  frees the slot.

A request for such a tile gets its error row only after that, so the index
cannot be written again while a response of the failed transfer is
outstanding.

On ``rst_n`` the queue abandons its outstanding bursts, so the AXI slave must
be reset together with it.

Configuration ring
==================

The ring carries packets of 6 bytes. Each byte is on ``ring_in_data`` with
``ring_in_valid`` high, and invalid cycles may come between bytes. The node
counts valid bytes from its reset to find packet boundaries.

=========  ==========  ===============================================
byte       bits        content
=========  ==========  ===============================================
B0         7:4         node id
B0         3:2         op: 0 read, 1 write, 2 read response, 3 write response
B0         1:0         0
B1         7:0         register address
B2 to B5   7:0         data, least significant byte first
=========  ==========  ===============================================

A packet whose node id differs from ``ring_node_id``, or whose op is a
response, is forwarded unchanged: ``ring_out_valid`` and ``ring_out_data``
repeat ``ring_in_valid`` and ``ring_in_data`` one ``ring_clk`` cycle later,
gaps included. B0 bits 1:0 are ignored.

A read or write for this node is not forwarded. The node performs it in the
``clk`` domain and sends a response of 6 bytes on consecutive cycles: B0 is
the node id with op 2 (read) or 3 (write), B1 the address, and B2 to B5 the
register value (after the write for op 3). The last response byte is on
``ring_out`` within 40 ``ring_clk`` cycles of the request's last byte, while
``clk`` runs and ``rst_n`` is high. As built, the first response byte is
sampled 5 ``ring_clk`` cycles after the edge that samples the request's last
byte.

The ring carries one packet at a time, so the controller must wait for a
response before it sends the next request. The node does not check this, and
a breach has these outcomes:

- A request is open until its first response byte is on ``ring_out``. A
  request for this node that arrives while the previous one is still open
  is dropped, with no forwarding and no response, and one whose first byte
  comes later is performed and answered.
- Response bytes take the output ahead of forwarding, so a byte of another
  packet that arrives while a response is sent is lost.

``ring_out_valid`` is low while the ring side is in reset. After
``ring_rst_n`` is released the controller must wait 4 ``ring_clk`` cycles
before the first byte, because bytes that arrive while the release is
synchronized are ignored. This holds with ``test_mode`` at 0. With
``test_mode`` at 1 the release is not synchronized, and a byte may come on
the first ``ring_clk`` edge after it.

Registers
---------

Registers are 32 bits. Bits not listed read 0 and ignore writes. A read or
write to an address not listed returns 0, changes nothing, and is answered.
The reset values below are taken at a core reset (``rst_n``) only. A ring
reset or a lane reset alone clears no register, so ``CONTROL``,
``SPILL_BASE`` and ``LOW_WATER`` keep their values.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 10 10 48

   * - address
     - register
     - bits
     - access
     - reset
     - meaning
   * - 0
     - CONTROL
     - 0
     - read, write
     - 0
     - enable: at 0 ``prod_ready`` and ``cons_req_ready`` are low, and queued
       work completes. Spills, fills and the drain go on.
   * -
     -
     - 1
     - read, write
     - 0
     - drain: spill every resident, completed tile with no queued request
       that is not being read, and hold ``prod_ready`` low
   * - 1
     - SPILL_BASE
     - 18:0
     - read, write
     - 0
     - address bits 39:21 of the spill area
   * - 2
     - LOW_WATER
     - 4:0
     - read, write
     - 2
     - spill when fewer slots than this are free. A write of 0 is taken as
       1 and a write above 16 as 16, and a read returns the value in use
       (1 to 16).
   * - 3
     - STATUS
     - 0
     - read
     - 1
     - axi_idle: no burst outstanding or waiting to issue, no staging
       buffer in use and no transfer running
   * -
     -
     - 1
     - read
     - 1
     - lanes_empty: no slot in use
   * -
     -
     - 2
     - read
     - pin
     - isolated: synchronized ``lane_iso_en``
   * -
     -
     - 3
     - read
     - 0
     - ports_closed: loss handling in progress
   * -
     -
     - 8:4
     - read
     - 16
     - free slots
   * -
     -
     - 12:9
     - read
     - 0
     - queued requests
   * - 4
     - AXI_ERRORS
     - 15:0
     - read, write clears
     - 0
     - error responses, saturating at 0xFFFF
   * - 5
     - OVERFLOWS
     - 15:0
     - read, write clears
     - 0
     - tiles ended at 64 rows without ``prod_last``, saturating
   * - 6
     - LOST_TILES
     - 15:0
     - read, write clears
     - 0
     - tiles marked lost, saturating

A write to STATUS changes nothing and is answered with the status. A write to
a counter clears it whatever the data, so its response carries 0, and a clear
wins over an event in the same cycle. STATUS and the counters follow the
queue one ``clk`` cycle late, and the free-slot count of STATUS one cycle
later still. A new ``LOW_WATER`` value is used from the next victim choice.

A low-water mark of 0 would let every slot fill with completed tiles while
the request at the head of the queue waits for a tile that holds no slot, and
nothing would spill to free one. The register therefore never holds 0.

Bring-up
--------

After a core reset the queue holds no tile, so no spill or fill can start,
and ``CONTROL.enable`` is 0, so the producer and request ports stay closed.
Software opens the queue over the ring after power-up and after every core
reset, in this order, each write waiting for its response:

1. Write ``SPILL_BASE`` with the spill area.
2. Write ``LOW_WATER`` if a value other than 2 is wanted.
3. Write ``CONTROL`` with enable 1 and drain 0.

``SPILL_BASE`` must be written first, because once the ports are open a spill
can start as soon as fewer than ``LOW_WATER`` slots are free, and at the
reset value of 0 it would write tile t at t x 8192 from address 0.

The write of ``CONTROL`` is performed in the ``clk`` domain before its
response is sent, so the response carries enable 1. ``cons_req_ready`` rises
one ``clk`` cycle and ``prod_ready`` two cycles after the register changes,
which is before the first response byte is on ``ring_out``, unless another
condition under Producer port or Consumer port holds them low. STATUS has no
bit for the enable, and ``STATUS.ports_closed`` stays 0 while only the enable
holds the ports closed.

A ring access in flight at a core reset may be performed after the reset (see
Resets). A write of ``CONTROL`` with enable 1 must therefore not be
outstanding when ``rst_n`` is asserted, because it could open the ports before
``SPILL_BASE`` is written.

Neighbor bus
============

``nbr_out_valid`` and ``nbr_out_data`` equal ``nbr_in_valid`` and
``nbr_in_data`` of exactly two ``clk`` cycles earlier whenever ``scan_en`` is
0. This holds in func and lanes_off modes, during and after every reset, and
with the lane rail off. The bus flops have no reset, the valid flop included,
so the output is unknown until two cycles after the input is known.

Resets
======

Every reset is synchronized into its own clock and then used as a
synchronous reset. The minimum lengths hold with the named clock running.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - reset
     - minimum length
     - effect of this reset alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Every ``clk`` register of the top and, through the lane reset, every
       lane. All indexes become free and spilled tiles are forgotten, the
       request queue empties, registers and counters take their reset
       values, and outstanding AXI bursts are abandoned. ``CONTROL.enable``
       is 0, so the producer and request ports stay closed until software
       sets it (see Bring-up). A ring access in flight is either performed
       after the reset or not, and is answered in either case. The answer
       carries the register value of the access's last performance, which
       may be from before the reset, and an access performed before the
       reset may be performed again after it.
       ``LOST_TILES`` is cleared, so it does not count these tiles.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - The ring side of the node. A packet in flight is lost and gets no
       response. The core side completes its half of a register access in
       progress. Registers keep their values, so ``CONTROL`` stays as it was
       and traffic goes on.
   * - ``lane_rst_n``
     - 16 ``clk`` cycles
     - The four lanes and the top's lane-facing state. Tiles in slots and
       spills in flight are lost, and spilled tiles stay valid (see Lost
       marking). Queued requests, registers and the producer's receive
       state are kept. ``CONTROL`` stays as it was, so the ports open again
       after the loss handling without a register write.
   * - ``lane_iso_en``
     - 4 ``clk`` cycles high
     - Clamps every lane output to 0 at once, and after synchronization
       acts as a lane reset, which leaves ``CONTROL`` as it was. It may rise
       only at least 4 ``clk`` cycles after ``lane_rst_n`` is asserted, and
       fall only while ``lane_rst_n`` is still asserted. With
       ``lane_rst_n`` also asserted the lane clock stops (see below).

The clock of the four lanes (their ``clk`` pin) stops at most 3 ``clk``
cycles after ``lane_iso_en`` is high and ``lane_rst_n`` is low together, and
runs again at most 3 cycles after either of them returns. It runs in every
other case, and always while ``scan_en`` is 1.

With ``test_mode`` at 1 the reset synchronizers of ``rst_n`` and
``ring_rst_n`` are bypassed, and these resets act straight from their pins.
Resets may be asserted together in any order, except ``lane_iso_en``, which
follows the rule of its row above. After a core reset the
testbench follows Bring-up and then waits for the ready outputs. After a lane
reset alone it waits for the ready outputs, and after a ring reset it waits
the 4 ``ring_clk`` cycles of Configuration ring before the first byte.

Power-down and power-up
=======================

The lane rail (``VDD_LANE``) may be switched off only in this order:

1. Set ``CONTROL.drain`` to spill resident tiles that have no queued
   request, or accept their loss.
2. Wait for ``STATUS.axi_idle``.
3. Assert ``lane_rst_n``.
4. Raise ``lane_iso_en`` at least 4 ``clk`` cycles later.
5. Wait for ``STATUS.isolated``, then switch off the rail.

Power-up:

1. Switch on the rail and let it settle, with ``lane_rst_n`` asserted and
   ``lane_iso_en`` high.
2. Lower ``lane_iso_en``.
3. Hold ``lane_rst_n`` asserted for at least 16 ``clk`` cycles after
   ``lane_iso_en`` falls, then release it.
4. Clear ``CONTROL.drain`` if it was set.

Fills for queued requests go on during the drain of step 1, so a spilled
tile whose request is queued is normally filled and then lost at step 3,
like any requested tile in a slot. Only a tile whose fill has not started
when ``lane_rst_n`` is asserted is served after power-up. Requests for tiles
lost at the power-down are answered with error rows.

``lane_iso_en`` must change only while ``lane_rst_n`` is asserted, as in these
sequences. A change of ``lane_iso_en`` while ``lane_rst_n`` is high is
forbidden, and its outcome is undefined.

Throughput
==========

The rates below hold each way at once, with ``prod_valid`` and
``cons_ready`` held high, the request queue kept non-empty, tiles requested
in write order, no spill (at most 16 - ``LOW_WATER`` tiles in use, which is 14
at reset), and, for tiles of 4 to 64 rows, each tile's last row taken at the
producer port at least 32 cycles before the previous tile's last row is taken
at the consumer port. A rate is the lower of the two ports' rows per cycle,
counted over 4,096 consecutive rows at each port after the first 1,024.

.. list-table::
   :header-rows: 1
   :widths: 52 22 26

   * - traffic
     - rate
     - figure
   * - at least 32 zero bytes in every row, wherever they lie, tiles of 4 to
       64 rows
     - 1 row per cycle
     - ``bench_sparse_rows_per_cycle``, ``bench_half_zero_rows_per_cycle``
   * - no zero byte, tiles of 4 to 64 rows
     - 1 row per 2 cycles
     - ``bench_dense_rows_per_cycle``
   * - tiles of 1 to 3 rows
     - 1 tile per 4 cycles, and no more than the rates above
     -

A request for a resident tile, made with the queue empty and ``cons_ready``
high, has its first row taken at most on the 16th rising edge of ``clk``
after the edge of the request's transfer. With nothing else in flight (no row
arriving at the producer port, no other tile being read, no spill or fill,
and the queue empty), it is taken on exactly the 15th. A tile is read only
once it is complete. With its request waiting and nothing else in flight, its
first row is taken on the 29th or 30th rising edge after the edge at which its
last row is taken at the producer port.

While every new tile forces a spill, the producer can move at most R / B rows
per cycle for tiles of R rows and B beats. With ``axi_awready``,
``axi_wready`` and ``axi_arready`` held high, write responses returned within
16 cycles of ``axi_wlast`` and read data at one beat per cycle, W and R each
carry at least 0.8 beats per cycle averaged from the first address to the
last beat of a run of 16 dense 64-row tiles, and the producer reaches at
least 0.8 R / B.

Lane partition
==============

``asq_lane`` (parameter ``LOOKAHEAD_DEPTH``, 7 to 12, set to 12) is placed
four times as ``u_lane0`` to ``u_lane3``, and lane i handles bytes 16i to
16i+15. Every output comes from a flop and is 0 from the first rising edge at
which ``rst`` is high until ``rst`` falls, and every input is registered in
the lane before use. Inputs have a budget of 300 ps and outputs 350 ps of the
0.943 ns ``clk`` period. The lane's modes are func and shift.

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 56

   * - port
     - dir
     - edge
     - meaning
   * - ``clk``
     - in
     - west
     - gated lane clock
   * - ``rst``
     - in
     - west
     - synchronous reset, active high
   * - ``scan_en``, ``scan_in[3:0]``
     - in
     - west
     - scan
   * - ``scan_out[3:0]``
     - out
     - west
     - scan
   * - ``wr_valid``
     - in
     - north
     - one row for this lane
   * - ``wr_data[127:0]``
     - in
     - north
     - the lane's 16 bytes, byte b at 8b+7:8b
   * - ``wr_slot[3:0]``, ``wr_row[5:0]``, ``wr_last``
     - in
     - north
     - slot, row in the tile, last row of the tile
   * - ``wr_credit``
     - out
     - north
     - pulse: a row left the 8-row input FIFO
   * - ``wr_done_valid``, ``wr_done_slot[3:0]``, ``wr_done_words[6:0]``
     - out
     - north
     - pulse: the tile in the slot is in SRAM, with its value word count
       (0 to 64)
   * - ``rd_cmd_valid``, ``rd_cmd_slot[3:0]``, ``rd_cmd_rows[6:0]``
     - in
     - south
     - read a tile of 1 to 64 rows from a slot
   * - ``rd_cmd_credit``
     - out
     - south
     - pulse: an entry left the 4-entry read command FIFO
   * - ``rd_row_valid``, ``rd_row_data[127:0]``, ``rd_row_last``
     - out
     - south
     - one expanded row
   * - ``rd_credit``
     - in
     - south
     - pulse: the top's 5-row read FIFO of this lane freed a row
   * - ``xfer_cmd_valid``, ``xfer_cmd_fill``, ``xfer_cmd_slot[3:0]``,
       ``xfer_cmd_words[6:0]``, ``xfer_cmd_bitmaps[4:0]``
     - in
     - west
     - one transfer, spill (0) or fill (1): value chunks 0 to 2 words - 1,
       then bitmap entries 0 to bitmaps - 1
   * - ``xfer_done``
     - out
     - west
     - pulse: every chunk sent (spill), or every word and bitmap entry in
       SRAM (fill)
   * - ``sp_valid``, ``sp_data[63:0]``
     - out
     - west
     - spill chunk
   * - ``sp_credit``
     - in
     - west
     - pulse: the top's 5-chunk spill FIFO of this lane freed one
   * - ``fl_valid``, ``fl_data[63:0]``
     - in
     - west
     - fill chunk
   * - ``fl_credit``
     - out
     - west
     - pulse: a chunk left the 8-chunk fill FIFO

After reset the top holds 8 credits for write rows, 4 for read commands and 8
for fill chunks of each lane, and each lane holds 5 for read rows and 5 for
spill chunks. In the top every lane output but the read row passes one
register right behind its clamp, and every lane input comes from a register
of its own for that lane, so each row and chunk credit loop takes 5 cycles
and the buffers cover it at one transfer per cycle.

The lane reports ``wr_done`` 1 to 2 cycles after the tile's last write reaches
SRAM, and ``xfer_done`` 2 cycles after the last ``sp_valid`` of a spill and 3
cycles after the last SRAM write of a fill. A lane gives one
``xfer_done`` for each transfer command that it took, unless a reset of the
lane ends the transfer first, and none at any other time (none in or after a
reset without a new command). The top sends a lane
its next transfer command only after that lane's ``xfer_done`` for the
previous one,
and gives every lane the same word count, max(Wi) of the tile, so that every
beat has a chunk from each lane. Chunks go and come in the order of the
command. The value word address 64 slot + w selects bank bits 1:0 and entry
bits 9:2, and bitmap entry j of a slot is at 16 slot + j.
