Top placement, constraints and flow repairs
===========================================

The top was synthesized from the RTL as committed before the lane boundary rework and
placed three times with ``make top-place`` at a density of 0.62, each time with the
lane's own abstract and Liberty from its routed layout (135.702 by 135.81 um). Setup is
timed at the slow corner in the func mode with ideal clocks on wires estimated from the
placement. The netlist is the same in all three runs, so the differences come from the
constraints and the layout scripts alone.

Constraints
-----------

``check_setup`` now passes in every mode at both levels, on the synthesized top and on
the placed lane. Three faults were behind its warnings.

The asynchronous inputs (``rst_n``, ``lane_rst_n``, ``lane_iso_en``, ``ring_rst_n``)
had a maximum delay but no input delay, so the first stage of the ``lane_rst_n``
synchronizer was an unconstrained endpoint. Each of them now has a zero input delay on
its capturing clock, and the maximum delay and the false hold path stay as they were.
``ring_node_id`` is timed as a ring input with the ring budget, which is how the
interface reference lists it, and keeps its hold check.

In the shift mode, ``scan_en`` held at 1 left 5,731 endpoints of the top and 9,305 of
the lane unconstrained. The kit's ICG has a conditional fall arc for ``SE`` high, and
once that condition is constant the timer drops the unconditional arc, so every register
behind a clock gate saw only a falling clock edge:

.. code-block:: text

   == u_write_dist.u_head_gate.u_icg/CLK
   (clk ^) r 4162.60:6478.28 f ---:---
   (clk v) r ---:--- f 8138.61:9948.66
   == u_write_dist.u_head_gate.u_icg/GCLK
   (clk v) r ---:--- f 9627.88:12365.63

Both shift SDCs now leave ``scan_en`` free with the tester budget, which times the shift
and the capture path of every scan flop at 10 ns.

The scan ports are timed on the clock of their chain: ports 0 to 18 on ``clk`` and port
19, whose chain holds the ring registers, on ``ring_clk``. The lane chains reach their
ports through the west band, and for lanes 2 and 3 across the west column too. In the
func mode they carry data only while ``scan_en`` is 1, which that mode holds at 0, so
their setup paths are false there. Their hold paths stay timed, and shift times them at
the shift clock. In lanes_off the clamps hold the lane scan outputs at 0 and the lane
clocks are stopped, so no exception is needed.

The early sign-off runs, on the synthesized top netlist and on the lane's placed DEF,
end as follows:

.. code-block:: text

   PASS  constrained  26 of 26 items passed, 133 s
   PASS  exceptions   3 of 3 items passed, 134 s
   PASS  sdc          30 of 30 items passed, 136 s
   SIGNOFF PARTIAL asq_top (not signed off): 4 passed; not applicable: placement; ...

   PASS  placement    2 of 2 items passed, 6 s
   PASS  exceptions   3 of 3 items passed, 116 s
   PASS  constrained  19 of 19 items passed, 116 s
   PASS  sdc          20 of 20 items passed, 117 s
   SIGNOFF PARTIAL asq_lane (not signed off): 5 passed; ...

Flow
----

The first run kept the placement scripts as they were. Repair after placement fixed
slew and capacitance only, so long nets were buffered for slew, at about 120 ps a
buffer, and 1,568 endpoints failed. The worst was the end of the third clk chain, which
the snake over the whole die left at the neighbor stage in the north-east corner, 400 um
from its port:

.. code-block:: text

   u_nbr_east.out_data[0]$_DFF_P_/QN -> scan_out[18]                 -391.1
   u_tile_manager.u_queue.deliver_ptr[2] -> u_read_assembly.g_lane[2].u_fifo.credit  -282.4
   scan_in[10] -> u_lane2/scan_in[2]                                  -261.1
   u_transfer.xfer_cmd_words[0] -> u_lane3/xfer_cmd_words[0]          -227.0

The second run made three changes. Setup repair now follows the slew repair on the
placed wires. Each of the top's three clk chains takes one band of registers and snakes
through an even number of strips, so that it starts and ends at the west edge. The
channels between the lane rows round up to the M4 grid (11.07 um in place of 8.91 um),
each lane edge gets half of that channel, and the registers right behind the clamps are
fenced at their lane edge like those that drive lane inputs. Setup came to -36.8 ps, but
the fences put the read FIFO entries, which the lane outputs still reach directly, into
the channel between the rows, and the trial route overflowed at its west mouth:

The global route used 9.3% of the resources but left 22,747 gcell edges short, and its
tightest area, at (73.0, 188.1) um, asked for 344% of what detailed routing can fill
(the router's lines are among the tools' log excerpts).

The third run fences a register behind a lane output only where that output reaches
exactly one register, which leaves FIFO entries free and will take the single flops
behind the clamps once the RTL has them. The trial route then had no overflow, and one
endpoint failed by 7.4 ps.

Results
-------

==========================================  ==============  ==============  ==============
Figure                                      First run       Second run      Third run
==========================================  ==============  ==============  ==============
Setup WNS, slow corner                      -391.1 ps       -36.8 ps        -7.4 ps
Setup TNS                                   -83,365 ps      -370 ps         -7.4 ps
Failing endpoints                           1,568           18              1
Hold WNS, fast corner, ideal clocks         -5.5 ps         -5.7 ps         -5.1 ps
Trial global route overflow                 not kept        22,747          0
Tightest spot of the trial route            not kept        344%            131%
Design area                                 85,159 um2      85,254 um2      85,190 um2
SLVT share of cells                         2.4%            5.1%            2.9%
==========================================  ==============  ==============  ==============

The last failing endpoint is inside the tile manager:

.. code-block:: text

   u_tile_manager.slot_state[3][2]$_DFFE_PP_/QN -> u_tile_manager.lost_event[4]$_DFF_P_/D   -7.4

Not checked
-----------

These runs used the RTL before the lane boundary rework, so their paths at the lane
edges will change. Hold was not repaired, no clock tree was built, and only the func mode
was timed after placement. The placed netlists were not proved equal to the RTL. After
scan stitching, lanes_off still shows the scan inputs of the read and spill FIFO
registers as unconstrained, because the clamped lane valids hold the enables of their
clock gates at 0; this goes away once registers stand between the clamps and the FIFOs.
