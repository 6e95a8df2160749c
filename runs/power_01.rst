Power breakdown of release 1.2 at the workload
==============================================

``make power-breakdown`` ran on the layouts and sign-off of a clean ``make signoff`` of
release 1.2, whose power figures equal those of record ``make_signoff_03`` (lane 49.68 mW,
top with lanes 253.78 mW). It read the lane's final DEF, the top's final DEF of the
metal-only change (``POWER_TOP_LAYOUT`` set to that stage's folder, since the flow now
builds the top in ``build/top``), the top's synthesis of release 1.1's RTL, and sign-off's
TT parasitics, activity file of the ``workload`` run and port loads of each level. The
scripts were uncommitted in the working tree of commit ``05f1a51``. Each level took one
OpenROAD session on four threads, about 2 minutes for the lane and 3 for the top, and the
tables then took 10 seconds.

Sign-off's own figures add up as stated. The lane is 21.151 mW internal, 4.875 mW switching
and 0.652 mW leakage (26.679 mW of cells and SRAM Liberty power) plus 23 mW of fixed SRAM
figures, 49.679 mW. The top is 46.063 mW of its own plus 9 mW of fixed figures plus four
lanes at 49.679 mW, 253.778 mW.

Totals
------

=====  ===========  ==============  ===========  =================================
level  power_mw     this breakdown  difference   pins without the file's activity
=====  ===========  ==============  ===========  =================================
lane   49.679 mW    49.283 mW       -0.80%       1,728 of 106,517
top    253.778 mW   253.607 mW      -0.07%       3,725 of 262,428
=====  ===========  ==============  ===========  =================================

Every instance agrees with sign-off's own instance table within a few microwatts except
the drivers and loads of the nets that an SRAM or a lane drives. The activity file names
those pins, but the session reads the kit's SRAM views and the lane's Liberty view, whose
outputs have edge-triggered arcs, and the timer reports the activity of those pins as
unknown rather than the file's, so it counts no switching on them. Sign-off's session reads copies of these views with every
``rising_edge`` arc rewritten as ``combinational`` (the read data arc of each SRAM, 430
arcs of the lane). The difference is the SRAMs' switching power on their read data (0.36 mW in
the lane, 0.03 mW at the top) and the clamps behind the lane outputs at the top (0.11 mW),
so both levels stay within the 2% bar.

Largest shares
--------------

The top's total is 78% lanes. Of the 55 mW that are the top's own, and of each lane's
49.7 mW, the largest shares are these (``summary.txt`` of each level):

.. code-block:: text

   class                                          count  internal switching   leakage        mW  share
   lane
   SRAMs, fixed figures                               5    23.000     0.000     0.000    23.000  46.7%
   SRAMs, Liberty                                     5    14.318     0.000     0.644    14.963  30.4%
   combinational logic                            11955     0.919     1.782     0.002     2.703   5.5%
   registers, clock pins                           7312     2.675     0.000     0.003     2.678   5.4%
   registers, data                                 7312     2.553     0.000     0.000     2.553   5.2%
   clock tree buffers and inverters                 683     0.971     1.254     0.000     2.225   4.5%
   top
   SRAMs, fixed figures                               3     9.000     0.000     0.000     9.000   3.5%
   SRAMs, Liberty                                     3     8.562     0.000     0.387     8.948   3.5%
   registers, clock pins                          14086     8.384     0.000     0.005     8.389   3.3%
   clock tree buffers and inverters                1004     3.099     4.261     0.005     7.365   2.9%
   slew and capacitance fixes                     10416     1.551     5.175     0.017     6.743   2.7%
   repeaters                                       6245     1.154     3.235     0.046     4.434   1.7%
   registers, data                                14086     3.977     0.000     0.000     3.977   1.6%

The SRAMs lead at both levels, and their Liberty power rests on a model. Each kit view
charges 1.345 pJ on every rising and every falling edge of ``clk`` (the clock pin's
internal power, the same at both slews and whatever ``ce_in`` and ``we_in`` hold) and
0.013 pJ for a transition of a data or control pin, with 128.9 uW of leakage. At 1.06 GHz
that is 2.86 mW for each SRAM, although the workload enables the lane's banks in about a
third of the cycles, the staging buffers in a tenth and the tile table almost never. The
fixed figures of 5 and 3 mW a macro are the specification's estimates and are added on top
of it.

The registers' clock pins cost more than their data at both levels. The clock-pin share
is a second computation in the same session in which every register pin but ``CLK`` keeps
its duty and is given no transitions, so the register's power falls to its clock pin's
internal power and its leakage; the data share is the difference. The capacitance of the
clock pins themselves is charged to the tree that drives them.

At the top, the cells added by repair and the port buffers take 14.5 mW, six times the
synthesized logic (2.4 mW).
Most of it is on the neighbor bus, whose 513 wires cross the die in the outer band and
toggle in the workload: the neighbor stages take 9.3 mW, of which 3.6 mW are slew and
capacitance fixes, 2.9 mW repeaters and 2.2 mW their 1,026 registers. The read assembly
and consumer port follow (7.6 mW, 4.0 mW of it in 4,208 registers), then the write
distribution (5.1 mW).

Repair buffers are named by the step that adds them, and the breakdown takes each kind
from its name: ``hold`` (hold repair), ``load_slew`` (slew, capacitance and fanout
repair), ``rebuffer`` (buffering for drive in timing-driven placement and setup repair),
``max_length`` (wire length), ``remap`` (logic mapped again by setup repair), ``input``
and ``output`` (port buffers), ``scan_out_buffer_`` (scan stitching), ``clkbuf_`` (clock
tree synthesis), and the clock step's own ``*_clock_buffer``, ``u_lane*_clock_near`` and
``_far`` and ``top_tree_delay_*``. A buffer goes to the unit of the cell that drives its
chain. The synthesized logic has no hierarchy in its names, so a logic cell goes to the
unit that most of its loads belong to, and one that drives only lane pins goes with its
driver.

Placed cells
------------

The top's 41,199 cells of synthesis are the standard cells of ``build/top/synth.v``,
the synthesis of release 1.1's RTL that the layout keeps, with the four lanes and three
SRAMs aside. The 75,796 placed cells are the figure of ``make measure-top``: every placed
core cell except fill, decap, taps, end caps and spares.

===========================================  ========  ========
kind                                         lane      top
===========================================  ========  ========
synthesis, scan flops                        7,312     14,082
synthesis, registers without scan            0         4
synthesis, clock gates                       108       490
synthesis, tie cells                         0         78
synthesis, the rest                          11,955    26,129
clock tree buffers                           683       1,004
hold buffers                                 1,593     14,081
slew and capacitance fixes                   4         10,416
repeaters                                    1,298     6,245
long-wire repeaters                          0         11
logic mapped again by repair                 0         552
port buffers                                 456       2,670
scan output buffers                          4         3
tie cells added by repair                    0         31
placed cells as measured                     23,413    75,796
spare cells                                  330       1,515
taps and end caps                            2,843     12,208
fill and decap                               38,578    287,645
macros                                       5         7
===========================================  ========  ========

Of the top's 41,199 synthesized cells 40,783 are placed under their own names, and 416
were removed by the layout (148 ``AO32x1``, 41 ``AO21x1`` and 40 ``INVx1`` among them),
while setup repair placed 552 cells of its own (``remap``). The layout added 35,013 cells,
70% of them hold buffers and slew and capacitance fixes, so 75,796 = 40,783 + 35,013. The
four registers without scan are the reset synchronizers' ``DFFASRHQNx1``. The 31 added tie
cells carry a register's name with a number appended. They appear first in the placed
layout, whose repair reports 31 cells added at tie cells that held too many pins.

Clock gating at the workload
----------------------------

The enable's share of cycles is the duty of the gate's ``ENA`` pin in the activity file.
The registers behind a gate are found through the clock buffers after it, and their power
is their whole power (``clock_gates.csv`` and ``ungated.csv`` of each level).

.. code-block:: text

   level  enable duty   gates  registers  registers mW  gated tree mW
   lane   0.0 to 0.1       66       4064         0.810          0.141
   lane   0.1 to 0.5       21        922         0.611          0.197
   lane   0.5 to 0.9       20       2216         3.651          1.220
   lane   0.9 to 1.0        1          5         0.006          0.009
   top    0.0 to 0.1      453       4613         0.390          0.037
   top    0.1 to 0.5       20       2565         1.258          0.430
   top    0.5 to 0.9       10       1640         2.642          1.087
   top    0.9 to 1.0        7         17         0.020          0.010

In the lane, the gates of the packer stages, the alignment crossbar and the refill's
extraction and expansion registers are open in 79% of the cycles, as the rows flow, and
their registers take 64% of the gated registers' 5.08 mW. The look-ahead entries and FIFO
entries sit behind gates open in less than a tenth of the cycles. Only 105 of the lane's
7,312 registers have no gate (0.15 mW).

At the top, the write distribution's three gates at duty 0.79 take 2.58 of the gated
registers' 4.31 mW, and the four lane clock gates are open in more than 90% of the cycles.
Of the top's 14,086 registers, 5,251 have no gate and take 8.1 mW:

===============================  =========  ======
unit                             registers  mW
===============================  =========  ======
read assembly and consumer port  1,619      2.666
neighbor stages                  1,026      2.194
AXI master and staging           997        1.280
tile manager                     999        1.238
clamps and lane outputs          324        0.413
ring and configuration           237        0.201
write distribution               37         0.048
the rest                         12         0.016
===============================  =========  ======

The consumer port and the AXI W data FIFO are ungated by design (specification, section
Clocking).

Checks and what was not run
---------------------------

``make power-breakdown-bad`` ran the lane's breakdown on two damaged inputs in scratch
copies under the build folder, and each failed. An activity file that keeps one entry in
ten left 96,059 of 106,517 pins without the file's activity, yet the total came within
0.54% of power_mw, so the breakdown also fails where fewer than 95% of the pins take their
activity from the file (sign-off's own bar):

.. code-block:: text

   FAIL: only 9.8% of the pins took activity from the activity file, under 95.0%
     96059 of 106517 pins took no activity from .../activity/activity.tcl
     280 of 24432 drivers have no parasitics

Parasitics that keep one net in ten failed the total:

.. code-block:: text

   FAIL: the breakdown differs from power_mw by -1.911 mW (-3.85%), over 2.0%
     1728 of 106517 pins took no activity from .../activity/activity.tcl
     22255 of 24432 drivers have no parasitics

The FF parasitics of this sign-off were not usable as a bad input, because the sign-off
wrote one extraction for every corner and its SS, TT and FF files are the same file byte
for byte.

Sign-off's TT parasitics, which both sessions read, leave 280 of the lane's 24,432 drivers
and 1,258 of the top's 79,004 without parasitics. Which nets they are was not examined.

Not run: a breakdown of the layouts of release 1.3, a sign-off power run, and any check of
the SRAM models against silicon or a memory compiler. The glitch power is left out, as
sign-off's activity comes from a simulation without cell delays.
