=============
Design Review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. A second
review covered the decisions on loss, ordering and power sequencing that
followed. Each finding below has its failing case, the fix now in the
specification and the interface reference, and the testbench run or flow
check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Every spilled beat needed a write from the lanes and a read to W on
       the same single-port staging SRAM. A dense 64-row tile (144 beats)
       took 288 cycles to spill, so with every tile spilling the producer fell
       to one row per 4.5 cycles.
     - serious
     - The two staging SRAMs form a ping-pong pair used by both spill and fill,
       one beat per cycle, with spill and fill taking turns a tile at a time.
       The AXI-bound producer rate is stated.
     - spill
   * - DR-2
     - With tiles read in write order, a low-water mark of 2 and tiles 1 to 14
       resident, the oldest tile (the next one requested) was chosen as the
       victim, and a filled tile could be spilled again before it was read.
     - serious
     - The victim is the resident, completed tile with no queued request and
       the latest completion. Requested and read-ahead tiles are never
       victims, and fills for queued requests start early.
     - spill
   * - DR-3
     - One-row tiles needed three accesses a cycle on the single-port tile
       table (0.33 rows per cycle). After a lane reset, a request for a tile
       once in slot 3 could return the rows of another tile that had since
       taken slot 3, because finding lane-held tiles meant a 256-entry walk
       with the ports open.
     - serious
     - Slot state is kept in flops and searched by index, and the tile table
       holds only tiles outside the slots, so it is never written at
       completion or free. A valid vector replaces the clearing walk, and
       lost marking takes at most 16 cycles with the ports closed. Tiles
       below 4 rows run at one tile per 4 cycles.
     - short_tiles, resets
   * - DR-4
     - Credit loops take 3 cycles, but a one-row input stage and a two-row
       consumer buffer allowed 0.33 and 0.67 rows per cycle, and a look-ahead
       depth of 4 allowed 0.67.
     - serious
     - Every lane crossing has a receive FIFO that covers its credit loop,
       and the read-side FIFO passes a row through when empty. The loops
       became 5 cycles with the lane boundary registers, so the top's FIFOs
       hold 5 entries and the lane's 8. The look-ahead depth is 7 to 12.
     - workload
   * - DR-5
     - An FP8 row holding 0x80 came back with 0x00, which is not bit-exact.
     - minor
     - Zero is only 0x00 and the format pin is removed.
     - bytes
   * - DR-6
     - A core reset alone left look-ahead rows and the packer's offset in the
       lanes, so stale rows reached the consumer and the next tile was packed
       shifted. A lane reset alone lost three write credits for good.
     - serious
     - One top flop drives the lanes' reset from the synchronized
       ``rst_n``, ``lane_rst_n`` and ``lane_iso_en``, and the same flop
       clears the top's lane-facing state. Lane outputs are 0 in reset.
     - resets
   * - DR-7
     - The lanes left reset on the raw isolation edge, seen on different
       cycles by different flops, and no mode timed the pin.
     - serious
     - ``lane_iso_en`` is synchronized into ``clk`` for every clocked use,
       the raw pin drives only the clamps, and it has a crossing entry. The
       read row goes from the clamps into always-on flops without a
       register, which the lane reset holds while the pin may change.
     - iso_phase, sign-off crossings check
   * - DR-8
     - Isolation with a write burst issued and 6 of 16 beats staged left W
       waiting forever. A fill resumed after power-up into a slot that
       another tile then owned, and a late write response turned a lost tile
       into a spilled one.
     - serious
     - AW is issued only when every beat is staged, and issued bursts
       complete from the staging buffer. Fill data for lost tiles is
       discarded, responses for lost tiles change no state, and STATUS
       reports when the AXI master is idle.
     - lanes_off
   * - DR-9
     - Row 65 of a tile without ``prod_last`` overwrote the first word and
       bitmap of the next slot.
     - minor
     - The tile ends at row 64 and is marked error, and rows are dropped up to
       ``prod_last``.
     - bytes
   * - DR-10
     - The planned top outline of 395 by 390 um was 53.4% full with the four
       lanes and the top's SRAMs alone, and 55% with the top's cells.
     - serious
     - Both outlines are derived from the first synthesis at the starting
       utilization of each level.
     - floorplan check
   * - DR-11
     - Four value banks of 16.72 by 84 um, all pins on the west edge, could
       not stand along one 140-um lane edge with their pins facing logic.
       Side by side, three faced the back of the next bank.
     - serious
     - The banks stand as two mirrored pairs (MY and R0), each facing a logic
       channel of about 10 um.
     - lane floorplan picture and global-route congestion report
   * - R2-1
     - A lane reset in mid-tile cleared the slot, and the rest of the tile
       was then stored as a complete tile of its own.
     - serious
     - The producer's receive state is always on and cleared only by
       ``rst_n``, so the rest of a lost tile is dropped through
       ``prod_last``.
     - resets, lanes_off
   * - R2-2
     - A request waiting for a short tile could start reading it before its
       last words and bitmap were in SRAM.
     - serious
     - A tile is read only after every lane has reported ``wr_done``, and a
       fill only after every lane has reported ``xfer_done``.
     - short_tiles, order
   * - R2-3
     - The lanes could not be clocked in reset before isolation ended, and
       the raw clamp edge could cut a live row.
     - serious
     - The lane clock gate is off only while the synchronized
       ``lane_iso_en`` and ``lane_rst_n`` are both asserted. The sequences
       assert ``lane_rst_n`` before isolation and hold it 16 cycles after.
     - lanes_off, iso_phase
   * - R2-4
     - A response from before a lane reset was applied to a new tile with the
       same index.
     - serious
     - The ports stay closed, and no spill or fill starts, until every
       response outstanding at the loss has returned.
     - lanes_off
   * - R2-5
     - An FP8 negative zero was dropped.
     - minor
     - None needed: zero is only 0x00 and there is no format field.
     - bytes
   * - R2-6
     - The outcome of a request before the write, or of a rewrite before the
       read, was undefined.
     - serious
     - A completed read frees the index, a request for a free index waits,
       the first row for an unread index stalls the producer, and at most 14
       requests are queued.
     - order

The review found no fault in the slot, bank, bitmap and tile-table sizes,
the 8 KB spill regions and their 4 KB burst split, or the SRAM timing. The
unbuffered M7 crossings over the lanes (about 150 um, 20 to 70 ps), the
registered port budgets, the neighbor bus band (513 of about 728 tracks in
20 um), the IR split and the 20 scan chains were also found sound.

Implementation review
=====================

The RTL, scripts and documents that reached the first sign-off of both levels
were read again as a block owner hands them to chip integration. The findings
and what answered them are below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - IR-1
     - ``LOW_WATER`` 0, a value that a driver can write, let all 16 slots fill
       with completed tiles while the request at the head waited for a tile
       that held no slot, and nothing spilled, so the queue hung.
     - serious
     - The configuration registers take a write of 0 as 1, beside the
       existing rule that takes values above 16 as 16, and read back the
       value in use. The tile manager's own clamp, which could not be
       reached, is gone.
     - ring (0 and 17 read back as 1 and 16), order (0 written, then 20
       tiles through the 16 slots to completion)
   * - IR-2
     - Mutant survivors that a test can reach had no test: an AR waiting for
       ``axi_arready`` through a whole lane reset, the bank collision that a
       lane's bitmap grant decides, the lane clock gate's enable, the cycles
       of a lookup, and a lane's completion report without a transfer.
     - serious
     - Bench cases and checks for each, written from the interface
       reference, which now bounds the first row of a resident tile at
       exactly 15 cycles with nothing else in flight, states when the lane
       clock stops and runs, and allows one ``xfer_done`` for each transfer
       command. The lane clock and ``xfer_done`` are seen only at the lane
       instances' pins, which the sign-off's testbench may not read, so a
       monitor on those pins runs every testbench run in a check of its own.
       The design is unchanged.
     - lanes_off (AR held through the reset), bytes (bitmap entries stored
       while a long tile is read), order and the scoreboard (first row at
       exactly 15 cycles), the lane pin check (clock and ``xfer_done``), and
       the mutant checks
   * - IR-3
     - Flat timing left port paths out and read them at -11.0 ps, because its
       reference averaged the lanes' registers into the port budgets.
     - minor
     - The flat session takes the reference register that a session of the
       top alone chooses, as the top's sign-off does, and judges every path
       class in every mode at SS and FF.
     - ``make flat-timing`` in the run of record ``make_signoff_01``
       (setup +7.7 ps, hold +11.0 ps over every path)
   * - IR-4
     - The lane's placement seed and density and both levels' leakage price
       were set with ``?=``, so a shell that exported another value
       re-synthesized or re-placed a level.
     - serious
     - Every synthesis and layout setting of both levels, and the thread
       count of the layout tools, is bound with ``=``.
     - ``make signoff`` from a clean checkout, record ``make_signoff_01``
   * - IR-5
     - The rtl check left three compare points of the tile manager
       (``converted_late`` bits 1 to 3) to 20,000 random cycles.
     - minor
     - The count behind them was a chain of 16 additions, which synthesis
       rebuilt as a different adder tree that the proof could not match
       within its conflict limit. It is now written as full and half adders,
       a structure that synthesis keeps.
     - the rtl check of the top's sign-off, which proves every point in the
       run of record ``make_signoff_01``


Release review
==============

Release 1.0 was read again before the base-layer respin that adds spare cells.
What landed was read, and the hand-off views were not loaded into a tool. The
findings and what answered them are below. RR-4 and RR-5 are answered by
release 1.2, a metal-only change of the top on the layout of release 1.1.
Release 1.2 was read in the same way before release 1.3 (its records, the
patch stage, the testbench changes and the record of its views, with no flow
run), which gave RR-6 to RR-9, and release 1.3 before release 1.4 (records,
scripts, the SRAM gates and the record of its views), which gave RR-10 to
RR-13, and release 1.4 before release 1.5 (records, the pending list, the
review table and the README, with no flow run), which gave RR-14 to RR-16.
RR-8 and RR-9 stay open. Release 1.6 mends only the faults that it names
and adds no other test or function.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - RR-1
     - The SDC views were the constraint files as written. Each sourced the
       sign-off command's SDC script by an absolute path of the build
       machine and picked its port-budget reference register when it was
       read, so a chip flow without that command could not read them, and
       one that could would pick a reference of its own.
     - serious for the hand-off
     - ``make views`` writes each level's SDC of every mode and corner from a
       timer session on the final layout with sign-off's parasitics of that
       corner, with every command resolved, the reference pin of every port
       delay named and no file sourced, and a table of each reference's
       clock arrival. The sessions run in OpenROAD, because in the router
       the script takes another branch and picked other ``clk`` reference
       registers than sign-off at every corner of both levels (up to 2.8 ps
       apart in late arrival). On the release 1.0 layouts the OpenROAD
       sessions picked sign-off's register at every corner of both levels,
       compared by hand with sign-off's constraints as read. The sign-off
       keeps reading ``constraints/``.
     - the constraints part of the view check (fails on an SDC that sources
       a file, ``make views-check-bad``), in the views of release 1.1
   * - RR-2
     - The views were built but never read back, so a wrong pin, direction,
       arc or supply would have reached the chip unseen.
     - serious for the hand-off
     - A view check in ``make views``: LEF and Liberty pins against the
       final DEF; the port slacks of the top's and the lane's Liberty views,
       timed in a wrapper from the hand-off files alone, against the final
       netlist with sign-off's parasitics at SS and FF, within a bound that
       the integration notes derive (25 ps, plus the difference of
       extraction); and the netlists with supply pins against the UPF. The
       check's timing runs in OpenROAD, as sign-off's does, and gives the
       model's budgets the reference's late arrival for setup and its early
       arrival for hold, as sign-off counts them. On the views of release
       1.1 every group agrees within 17 ps, the ring's inputs within 30 ps.
     - ``make views`` and ``make views-check-bad`` (every part fails on its
       damaged view), in the views of release 1.1
   * - RR-3
     - The bench case of fills that start as a lane reset ends went out with
       the ``LOW_WATER`` 0 fix, although the situation stays reachable.
     - minor
     - Restored in the lanes_off run at a ``LOW_WATER`` of 16, so that every
       tile spills: two spilled tiles and a resident one are requested at 20
       offsets around each of a 16-cycle (the minimum) and a 40-cycle lane
       reset, queued behind a held fill address, taken as the reset falls,
       held at the port while it is low, and in each cycle from 3 before to
       12 after its rise. Every row and error row is checked, and a fill
       address must come within 8 cycles of the rise. The case passes on the
       frozen RTL, so the design is unchanged. On copies of the RTL that
       drop a transfer command for one or two cycles after the lane reset
       falls, it fails, and with one cycle no other run does.
     - lanes_off (seeds 1 and 3), the mutant checks (28 of 30 and 17 of 20,
       as before)
   * - RR-4
     - The Liberty views were written from the layout's own extraction and
       not from the parasitics that sign-off timed, so at SS the two
       differed by 15 ps on the ring's inputs and 40 ps on its outputs.
     - minor for the hand-off
     - The top's Liberty views of release 1.2 are written from the
       parasitics that sign-off timed. The lane's views stay those of
       release 1.1 byte for byte, because the lane is unchanged in release
       1.2, and the integration notes give their difference from sign-off's
       parasitics by port group (at most 12 ps).
     - ``make views`` of release 1.2 and its check, in which every port group
       of the top's model agrees with the netlist within 2 ps but one (the
       hold of ``cons_ready``, 9.7 ps lower in the model)
   * - RR-5
     - After a core reset ``CONTROL.enable`` was 1, ``SPILL_BASE`` 0 and
       ``LOW_WATER`` 2, so a producer could write tiles at once. With fifteen
       tiles held and none requested a spill would start and write tile t at
       t x 8192 from address 0, in memory that the system never gave the
       queue.
     - serious
     - ``CONTROL.enable`` resets to 0, so the producer and request ports stay
       closed after a core reset until software has written ``SPILL_BASE``
       and then the enable, in the order that the interface reference gives
       (section Bring-up). A ring reset or a lane reset alone leaves
       ``CONTROL`` as it is.
     - resets (a core reset in mid-traffic and one at its minimum length
       from a random start state, with the ports closed until the enable,
       ``SPILL_BASE`` written between the reset and the enable placing the
       first spill, and a ring reset and a lane reset alone leaving the
       enable at 1), and the sign-off of release 1.2
   * - RR-6
     - ``make views`` of release 1.2 stopped in its manifest step, which
       took the frozen start DEF for a second extracted layout. The mended
       script was run by hand on the same views, and ``make views`` was not
       run again in full, so the hand-off of release 1.2 rests on a hand
       step.
     - minor for the hand-off
     - Release 1.3 has no frozen start, and its ``make views`` runs in full
       on the release's layouts, the check and the manifest included, with
       no hand step.
     - ``make views`` of release 1.3 (``runs/release_1_3.rst``)
   * - RR-7
     - The view check's timing bound was 25 ps while 55 of the top's 56 port
       groups agreed within 2 ps, so a model error of 20 ps would pass. A
       view session also went on after annotation warnings of the
       parasitics (STA-1647, STA-1650, STA-1654), so a mismatched SPEF would
       not stop it.
     - minor for the hand-off
     - See the integration notes, section Check of the views, for the bound
       set from the measured spread and the sessions that stop on any
       annotation warning.
     - ``make views-check-bad``, in the views of release 1.3
   * - RR-8
     - The top's mutant with ``u_tile_manager.u_queue.scan_at_head`` stuck
       at 0 survives, and three directed cases did not reach it.
     - minor for the testbench
     - Open. The testbench is locked for release 1.3, which changes no
       function, so a better test waits for the next functional release.
     - none yet
   * - RR-9
     - A ring write of ``CONTROL.enable`` in flight at a core reset can be
       performed after the reset and open the ports with ``SPILL_BASE`` at
       0, which is RR-5's hazard in a narrow window. The interface reference
       forbids it to software, and no bench case covers it.
     - minor
     - Open, for the next functional release (for example, the core side
       drops a ring access that straddles a core reset and answers it as
       the interface reference states).
     - none yet

   * - RR-10
     - The README's targets table, the specification's Power table and
       record ``make_signoff_04`` call ``power_mw`` less 101 mW "the
       standard cells' share", but that figure also holds the SRAM models'
       own Liberty power (about 70 mW of release 1.2's 152.8 mW), and the
       standard cells alone did not change in release 1.3.
     - minor for the claim
     - The figure is named for what it is (cells and SRAM models' power),
       and the standard cells alone stand beside it in each table for
       releases 1.2, 1.3 and 1.4. ``make power-breakdown`` computes both at
       each level and checks the standard cells alone against their goal.
     - ``make power-breakdown`` on ``make_signoff_04`` and
       ``make_signoff_05``
   * - RR-11
     - The top spends 19% of its placed cells on hold, about one hold cell
       for each register, on a tree of 611 ps at SS.
     - minor for area and power
     - The census (record ``hold_01``) found 5,750 of the 14,738 cells on
       shift paths between neighbors on other leaves; the top's chains now
       follow the clock tree after it is built. The other classes, inputs
       whose budgets count from the mean with the whole tree derated on one
       side and lane outputs launched early at FF, were tried and are open
       (record ``hold_02``).
     - ``make hold-census`` and the measurement of ``make_signoff_05``
   * - RR-12
     - The view check compared only each port group's worst port, so a
       model error on another port passed until it changed its group's
       worst slack.
     - minor for the hand-off
     - Every port is compared in setup and hold at SS and FF, with a bound
       of 6 ps from release 1.3's per-port spread (largest 4.9 ps, the setup
       of ``axi_arready``), and a port found on one side only fails.
     - ``make views-check-bad``: a 10 ps shift on ``wr_done_valid``, which
       sets no group's slack, now fails
   * - RR-13
     - ``top-equiv`` was in neither the landing checks nor ``make signoff``,
       was not run for release 1.3, and ran on whatever netlist stood in
       the build folder, since its rule named no prerequisite.
     - minor for the flow
     - The target waits for the placed top and runs in ``make signoff``. On
       release 1.3's placed top it proved equivalence in 17 s with the
       golden's unknown bits free, so the lane's don't-care setting is not
       needed there. A copy with one NOR2 made an OR2 got no verdict within
       its 10-minute budget and failed, which is a failure as it must be,
       but the check cannot tell such a fault from a search that does not
       end.
     - ``make signoff`` of ``make_signoff_05``; the damaged copy by hand
       (``tests/cases/damage_gate.py``)
   * - RR-14
     - The pending rows say that three attempts missed the power goal, but
       two changed the lane's tree (about 2.3 mW a lane) and the third took
       out hold cells, while the top's own tree (7.1 mW) was not tried.
     - minor for the claim
     - Release 1.5 changes the top's tree (records ``clock_01`` and
       ``clock_02``): the top's tree went from 949 buffers and 493 gates drawing 6.85 mW to
       566 buffers and 525 gates drawing 6.54 mW (the breakdown: 6.61 to 6.18 mW in the buffers), and the standard cells alone from 82.40 to 80.48 mW. The pending rows and the README now name each attempt
       and the share that it changed.
     - ``make power-breakdown`` of ``make_signoff_07``
   * - RR-15
     - The lane's last repair pads ends that meet its margin (436 of 1,032
       cells), where the top's mends only the ends that miss.
     - minor for the flow
     - Both levels now mend only the ends that miss, with their margins
       unchanged: the lane's hold cells fell from 1,032 to 635
       (design review CR-23).
     - ``make measure-lane`` of ``make_signoff_07``
   * - RR-16
     - The layout, the flat timing and sign-off each took a different
       reference register for the port budgets, 7 to 8 ps apart, and the
       last repair aimed at 30 ps of setup to cover it.
     - minor for the figures
     - The layout's last step read the constraints, which pick the
       register nearest the mean arrival, before its parasitics. Its steps
       now read them again on their own parasitics, as sign-off and the
       flat timing do. Timed on sign-off's parasitics, the layout's reference
       comes 2.2 ps after sign-off's at SS and 1.4 ps at FF, and the flat
       timing's 2.7 and 0.4 ps (17 ps in release 1.4). The aim stays 30 ps.
     - the clock split of ``make_signoff_07``

Power review
============

Release 1.3 gates the clock of every SRAM with its chip enable, the one
change of the clock structure in the power recovery (specification, section
Power). The change was reviewed before its layout by a review that had no
part in it and read only the requirements and the changed plan. Its findings
and what answered them are below. The review found the gate's enable timing,
glitch behaviour, resets, the lanes_off and shift modes, the refill budget and
the lane crossings sound.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - PR-1
     - The gain is the clock energy that the kit's SRAM models charge on
       every edge of their clock pin whatever the chip enable says (1.345
       pJ an edge for the 256x128), which the workload's power counts on top
       of the fixed SRAM figures. A compiled memory that stops its own
       clock internally on a low chip enable would save much less.
     - serious for the claim
     - The power breakdown lists the models' clock energy apart from the
       fixed figures and from the standard cells, and the specification and
       README give the saving as an estimate on the kit's models. The
       workload's power takes each SRAM clock pin's activity from the
       simulation of the final netlist, so a gated pin counts only its own
       edges.
     - ``make power-breakdown`` on release 1.2 and on ``make_signoff_04``
   * - PR-2
     - The SRAM clock came later than in release 1.2, which costs hold at
       every SRAM input. In the first trial layout of the lane the smallest
       gate, behind a strong buffer, took 179 ps into the SRAM's clock pin
       at SS, the pin's clock came at 463 ps against 322 ps, and hold repair
       added 5,804 buffers against 1,593.
     - serious
     - The gate is the strong stage itself (``SRAM_CLOCK_GATE``, an
       ``ICGx8DC``, swapped in by the clock tree script), fed straight from
       where the strong buffer was fed. In the second trial layout the gate
       took 47 to 58 ps, the pin's clock came at 284 to 298 ps, and hold
       repair added 1,770 buffers.
     - trial layouts of the lane (``runs/power_02.rst``), ``make_signoff_04``
   * - PR-3
     - The branch from the feed to the SRAM is outside the tree builder, so
       it has no skew target and no slew repair.
     - minor
     - As for the SRAM clock pins of release 1.2, the script builds the
       branch, and the sign-off's slew check reads every pin of it (feed,
       gate and SRAM clock pin) at each corner and mode.
     - sign-off of ``make_signoff_04`` (electrical)
   * - PR-4
     - The gated design is not proven equal to the ungated one. A mutant
       that holds a gate's enable at 1 changes no function and would
       survive.
     - minor
     - No such proof was run. The kit's SRAM model drives its read data
       unknown after an edge with the chip enable low, so in release 1.2 the
       read data was undefined in every cycle after an idle edge and the
       testbench passed on it. With the gate the data holds, and every cycle
       that read a defined value reads the same one. The locked testbench passes on
       the RTL and on the netlists, and sign-off's equivalence proves the
       netlists against the new RTL. A gate-enable mutant that survives is
       listed in the specification.
     - bench, gatesim and equivalence of ``make_signoff_04``; the mutant
       checks
   * - PR-5
     - The plan named no route for the change after a signed-off release.
     - minor
     - Release 1.3 is a new base-layer release built as a whole from
       ``rtl/`` by ``make signoff``, with no frozen start. Release 1.2
       builds from its commit.
     - ``make_signoff_04``

Clock review
============

Release 1.4 changes the clock and scan structure to take out hold cells at
their cause (specification, sections Clocking and Scan): the top's chains
are stitched again after its clock tree, the lane's tree and the lane clock
gates in the top are LVT, and the four clock gates of the producer path share
one leaf. The plan of the first two changes was reviewed before its layout by
a review that had no part in it and read only the requirements and the
changed plan. Its findings and what answered them are below. The third change
came from the census of a trial layout and was reviewed only after the
release run, in the same way (CR-10 to CR-17). The review found the offset allowance, the chains' keeping of their
registers, ports, clock domains and inversion, the synchronizer rule, LVT
outside the SLVT limit and the shorter non-common clock paths sound.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - CR-1
     - An LVT lane tree alone does not balance the lanes at FF. From
       release 1.3's figures the lane clock pin came at 149 ps at FF
       against 281 ps at SS (0.53), while the top's tree shrinks by about
       0.65, so the feed in the top (the tap, its two buffers and the lane's
       RVT clock gate) puts about 35 ps of the early arrival at FF on its
       own.
     - serious
     - The lane clock gates in the top are LVT too (``LANE_CLOCK_GATE``),
       so the whole way to a lane's registers is LVT. The tap is still
       chosen at SS, where the lane outputs' setup is tight. No limit on
       the lanes' offset from the top at FF was added.
     - the census of ``make_signoff_05`` (lane clock pins against the mean
       at SS and FF, and the hold cells on lane outputs)
   * - CR-2
     - ``LANE_CLOCK_INSERTION`` was a typed figure that no document defined
       (330 ps in release 1.3 against the lane tree's 363 to 380 ps on the
       placement estimate).
     - serious
     - It is defined in the top's settings as the mean register arrival of
       the routed lane at SS (263.5 ps with the LVT tree) plus the 12 ps by
       which release 1.3 set it above that mean. It is still typed, not read
       from the lane's view, so a later lane change must set it again.
     - the census of ``make_signoff_05``
   * - CR-3
     - The lane's 108 clock gates from synthesis stay RVT, so gated branches
       shrink from SS to FF less than the LVT buffers around them.
     - minor
     - Left as they are. The census reads the lane's skew and its port
       registers' offsets at SS and FF, and sign-off checks the offsets at
       every corner.
     - the census and sign-off of ``make_signoff_05``
   * - CR-4
     - With thousands of hold cells gone, the SLVT share of the top's cells
       rises, since hold cells are not SLVT.
     - minor
     - The share is measured after the final repair at both levels and
       recorded against release 1.3's.
     - ``make_signoff_05``
   * - CR-5
     - A chain ordered by place can still step between leaves under
       different clock gates, and most of release 1.3's shift-path hold
       cells were placed by the last repair on the extracted tree.
     - minor
     - Registers of one leaf follow each other, and the number of steps
       between leaves is printed for each chain. The shift-path hold cells
       are counted by the census after the last repair.
     - the census of ``make_signoff_05``
   * - CR-6
     - The centres of the leaves are sparser than registers, so a strip
       may hold a single leaf and a step can cross the band.
     - minor
     - Sign-off times the shift paths in the func mode at the core clock,
       so a long step fails there. A walk of the tree that was tried first
       left steps of up to 400 um, which failed sign-off's setup by up to
       498 ps, and the snake replaced it (record ``hold_02``).
     - sign-off of ``make_signoff_05`` (setup of every mode)
   * - CR-7
     - The chains stitched again are not covered by the landing checks,
       which read the placed design.
     - minor
     - The clock tree step traces each chain again and stops if a register
       is lost; the scan shift simulation traces every chain of the final
       netlist, compares each length with the flow's report and shifts
       patterns through it; buffers left on old shift paths are removed
       from the innermost out. The integration notes' positions of the
       synchronizers' first stages are written again from the final
       netlist.
     - ``make signoff`` (scan shift) of ``make_signoff_05``
   * - CR-8
     - The plan's split of release 1.3's hold cells by step did not add up
       to its total.
     - minor
     - Record ``hold_01`` gives the split from the logs: 7,141 at the clock
       tree step, 559 on the global routes and 7,038 in the last repair.
     - ``runs/hold_01.rst``
   * - CR-9
     - The lanes' insertion changes, and the top's with it, which a chip
       integrator reads from the views.
     - minor
     - The views are written again from release 1.4's layouts, and the
       integration notes give their clock figures.
     - ``make views`` of release 1.4
   * - CR-10
     - The four gates' branches were built for their own leaves, so on the
       shared leaf the groups are still skewed against each other: in
       release 1.4, 971 hold cells serve the 556 paths from the head to
       the lane registers and 881 the 521 paths from the skid to the head,
       about as many as before, and the top's skew at SS rose from 66 to
       139 ps.
     - serious
     - Closed in release 1.5. The lane registers' gate is copied for each
       lane, spread gates are copied until their registers fit in 160 um,
       and no gate is held on a shared leaf (record ``clock_02``). The lane
       registers now come with the rest of the top, and 90 hold cells serve
       the head to lane register paths (756). The top's skew at SS over its
       registers is 67.8 ps (109.4 ps in release 1.4, without the SRAM pins
       that the measurement then counted), 1.8 ps over the release's goal,
       from a group of the read assembly (pending row ``top_clock_skew_ps``).
     - ``make clock-goal`` and the census of ``make_signoff_07``
   * - CR-11
     - The shared leaf drives three more gate clock pins over a longer wire,
       and only the clock slew at TT was quoted.
     - serious
     - Sign-off's electrical check reads the slew of every pin at SS, TT
       and FF in every mode against the Liberty and SDC limits, and its
       clocks check holds the clock pins at TT to 60 ps; both pass (44.0 ps
       at TT).
     - sign-off of ``make_signoff_05`` (electrical, clocks)
   * - CR-12
     - The leaves that lost a gate and the shared leaf are not balanced
       again, and hold at SS was not quoted.
     - serious
     - Sign-off times hold at SS and FF in every mode: +34.3 ps at SS and
       +13.9 ps at FF at the top. No leaf buffer is left without a load,
       since each leaf also drives registers.
     - sign-off of ``make_signoff_05`` (slack)
   * - CR-13
     - Shift-path hold into registers whose clock moved was not quoted.
     - serious
     - Sign-off times the shift mode's hold: +13.9 ps at FF and +34.3 ps at
       SS; the census counts 448 hold cells on shift paths.
     - sign-off and census of ``make_signoff_05``
   * - CR-14
     - The lane registers feed the lanes' write inputs, whose budgets the
       lane's own sign-off assumes, and their clock moved.
     - serious
     - The flat timing times these paths with the lanes as their netlists:
       +34.1 ps of setup between registers at SS and +12.1 ps of hold at FF
       in the func mode.
     - flat timing of ``make_signoff_05``
   * - CR-15
     - The port offset was quoted at SS only, and the skid entries capture
       inputs.
     - minor
     - Sign-off's clocks check reads every corner: 23.0 ps at SS, 19.8 ps
       at TT and 18.3 ps at FF, within 47.2 ps.
     - sign-off of ``make_signoff_05`` (clocks)
   * - CR-16
     - The saving is taken from different layouts (9,534 without, 8,549
       with, 9,087 with the lane gate left out), and the paths it aimed at
       fell by only about 150 cells, so most of the difference may be the
       spread between layouts.
     - minor
     - Agreed. Record ``hold_02`` gives the spread, and no comparison on
       one database was run.
     - none
   * - CR-17
     - If the hold repair of the clock tree step ran before the new
       connection, it was sized for the old tree.
     - minor
     - The connection is made right after the tree is built, before the
       lane and SRAM feeds and before any repair.
     - ``flow/top/cts.tcl``

Release 1.5 changes the clock structure at its cause (specification, section
Clocking; records ``clock_01`` and ``clock_02``). The change was reviewed
after its trials and before the release run by a review that had no part in
it and read only the requirements, the specification and the change. Its
findings and what answered them are below (CR-18 to CR-24). The review found
the copies' enables, test enables and scan chains, the modes, the lane gates
and isolation, the enable timing of the copies, the IR-drop split and the
second reading of the constraints sound.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - CR-18
     - A lane can come out late with nothing to notice: without the delay
       buffers and fed from the root, a lane lands after the top's mean,
       and the tap search keeps the root and goes on.
     - serious
     - The layout stops when no tap brings a lane within 30 ps of the
       top's mean on placement estimates, which stopped a trial with one
       delay buffer (lane 2 at +39.5 ps). The release keeps two delay
       buffers, since the lane's tree stays 274 ps deep. On the extracted
       layout the lanes' registers came 1.4 to 18.2 ps after the top's mean
       at SS and 8.8 to 20.5 ps before it at FF.
     - ``flow/top/cts.tcl``; the clock split of ``make_signoff_07``
   * - CR-19
     - Buffers 150 um apart on the kit's wire values give about 90 ps of
       slew against the aim of 70 ps, and the builder's rule on the upper
       levels is a spacing rule, not a wider wire.
     - serious
     - Agreed for the ring clock: its registers stand on the far side of
       the die from the ``ring_clk`` pin, and a trial's sign-off read
       334 ps at one of its trunk's buffers against the cells' 320 ps in
       the shift mode. The ring's tree is now built on its own with buffers
       at most 80 um apart. Sign-off reads the slew of every pin at SS, TT
       and FF in every mode against the Liberty and constraint limits, and
       the clock pins at TT against 60 ps; both pass on the release run,
       with 45.3 ps at TT. The specification calls the rule the builder's
       non-default rule.
     - sign-off of ``make_signoff_07`` (electrical, clocks)
   * - CR-20
     - The copies take the original gates' names with escaped brackets,
       which the flow's own note says break the SPEF reader, so their
       branches could be timed without wires.
     - serious
     - The copies' nets are in the extracted parasitics, and sign-off's
       check that every loaded net is annotated passes. Plain names were
       tried (trials S2 and S3): the builder then built a tree 44 to 109 ps
       deeper and fed lane 0 about 50 ps late, so the names stay.
     - sign-off of ``make_signoff_07`` (parasitics); record ``clock_02``
   * - CR-21
     - A copy placed at the middle of its registers' box can fall inside a
       lane or a channel crossing when its registers stand on both sides.
     - minor
     - The legalizer moves a cell off a lane or macro to the nearest free
       row, and the placement checks of the flow and sign-off pass. Placing
       each copy on one of its registers changed the tree as in CR-20.
     - sign-off of ``make_signoff_07`` (placement)
   * - CR-22
     - Without the shared leaf the producer path's gates can drift apart
       again, which release 1.4 paid about 2,000 hold cells for.
     - minor
     - Partly agreed. The census of the release run counts 589 cells on
       the paths from the skid to the head (263 in release 1.4), but 90 from
       the head to the lane registers (756), 1,281 on producer inputs
       (1,868) and 934 between registers (1,024), and the top's hold cells
       fell from 6,111 to 4,861.
     - census of ``make_signoff_07``
   * - CR-23
     - The lane's repair on global routes now mends only the ends that miss
       its 10 ps margin, and the lane has no later repair on extracted
       routes, so an end can lose its margin in detailed routing.
     - minor
     - Agreed. A trial's sign-off found ``scan_in[2]`` to a register's scan
       input 2.9 ps short of hold at FF. The lane now ends with the router's
       repair on its extracted routes, at the top's margin of 12 ps and only
       at the ends that miss, as the top's last repair. Its hold at FF in
       sign-off is +6.4 ps.
     - sign-off of ``make_signoff_07`` (slack)
   * - CR-24
     - The specification's figures and wording did not match the change:
       the lane's mean arrival, the filter on the taps, the rule's name and
       the estimate's accuracy.
     - minor
     - The specification gives the lane's mean (273.8 ps routed, 288 ps
       with the late derate), the filter (taps that come early enough),
       the builder's non-default rule and the estimate's accuracy from
       record ``clock_02``.
     - specification, section Clocking

Fault and grid review
=====================

Release 1.6 mends three faults of the tile manager, lets the lane's packer
write two words a cycle, lays the top's bumps as one array on the 50 um pitch,
times the core and ring resets in shift as tester inputs, and copies clock
gates to 100 um. The changes were reviewed before the release run by a review
that had no part in them and read only the requirements, the specification,
the interface reference and the change. It worked the packer's buffer through
every combination of held entries, grants and pushes, and ran a randomized
model of the write queue for 200,000 cycles (18,489 tiles, 22,051 cycles with
two grants) with no data or order mismatch and no early ``wr_done``. It found
the wait behind a last or error row, the lost spills, the shift exceptions and
the bump positions sound. Its findings and what answered them are below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - FR-1
     - A ready fill held the producer's first rows for the whole of a
       running spill, even with 11 slots free. At ``LOW_WATER`` 16, with
       six 64-row tiles spilling in turn, tile 0 requested and four new
       64-row tiles offered, 256 producer rows took 338 cycles with a gap
       of 82, a stall that Producer port did not list.
     - serious
     - While a transfer runs the fill holds the producer off only while at
       most two slots are free (the free-slot count lags the slot table by
       up to two cycles). The rows then take 257 cycles. Producer port
       lists the case.
     - spill run
   * - FR-2
     - The specification gave the clock gate copies' span and the lane's
       insertion of release 1.5 (160 um, 288 ps).
     - minor
     - The specification gives 100 um and 272 ps, with the lane's mean of
       259.2 ps.
     - specification, section Clocking
   * - FR-3
     - The integration notes gave IR drops of the 128-bump grid, and the
       new array leaves ``VDD_LANE`` and ``VSS`` about 0.2% of the top's
       1.8% on a trial.
     - minor
     - The integration notes give the drops of the release run.
     - sign-off of ``make_signoff_08`` (ir)

The review also noted that no power bump stands in the east band, whose
always-on cells are fed sideways through the mesh, and that the lane's
``push_ready`` now depends on the second word's grant in the same cycle. Both
are left to the release run's IR and timing checks. No layout, IR, timing,
gate-level simulation, equivalence, coverage or mutant check was part of the
review.
