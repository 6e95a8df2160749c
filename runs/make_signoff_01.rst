Clean make signoff, both levels
===============================

``make signoff RECORD=--record JOBS=10`` ran in a fresh clone of commit ``53a427a``
with ``build/`` linked to an empty folder. It synthesized, placed, routed and streamed
both levels, ran the sign-off command on the lane and then on the top, and then the
project's own checks. It ended with exit status 0 after 98.7 minutes (5,923 s), while the
landing checks ran beside it for 25 minutes. Synthesis to GDS of both levels took about 8
minutes, the lane's sign-off 11 minutes, the top's 73 minutes (DRC, the mutant check and
the timing audit take most of it) and the own checks about 6 minutes.

.. code-block:: text

   SIGNOFF PASS asq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS asq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   scan shift lane: PASS
   reset simulation lane: PASS
   scan shift top: PASS
   reset simulation top: PASS
   lanes-off simulation: PASS
   flat timing: PASS

Checks of both levels, items passed:

===========  ======  =======
check        lane    top
===========  ======  =======
lock         2       2
design       14      14
bench        14      15
coverage     3       3
mutants      2       2
gatesim      22      22
size         2       2
equiv        6       6
rtl          6       6
structure    7       7
crossings    4       19
placement    4       4
macros       11      15
grid         7       9
routing      5       5
power        3       4
ir           2       3
drc          3       3
lvs          7       7
corners      11      14
parasitics   3       3
slack        36      63
clocks       10      24
electrical   13      19
sdc          20      30
constrained  19      26
exceptions   3       3
levels       N/A     1
goals        2       4
===========  ======  =======

The goals on ``die_area_um2`` (lane 19,006 um2, top 169,671 um2),
``bench_sparse_rows_per_cycle`` (1.0) and ``bench_dense_rows_per_cycle`` (0.985) are
met. The top's rtl check proves all 14,090 registers' next states and all 1,455 outputs,
so no compare point rests on random cycles any more. Flat timing judged every path,
ports included, in func, lanes_off and shift at SS and FF: setup +7.7 ps (a port path at
SS, between registers +18.2 ps) and hold +11.0 ps at FF.

The first try
-------------

The same command at commit ``04331c7`` ended with exit status 2 after 81 minutes. The
lane passed. The top failed one check:

.. code-block:: text

   FAIL  clocks       22 of 24 items passed
   port_skew/func/SS/clk: 0.052053 ns (at most 0.04715),
     u_axi_master.u_w_fifo.g_entry[0].value[162]$_DFFE_PP_/CLK at 0.6865, mean 0.6345;
     88 of 4547 port registers over

The clock tree then put two extra buffers ahead of the leaves of every register that
``axi_wready`` loads, to give the write FIFO more of the cycle. They moved the FIFO's
registers, which drive ``axi_wdata``, 52 ps behind the port registers' mean clock. They
also called for hold buffers on the select and data inputs of the same registers, which
took back most of the gain. Two trial layouts with one and with no extra buffer were
timed by ``signoff run --only slack,clocks,electrical``. With none, setup was +12.0 ps and
hold +10.3 ps, better than the +1.8 ps of the run with two, so the buffers were removed
(commit ``53a427a``).

The lanes-off simulation of the final netlist failed with 16 errors, while its RTL run
passed. The harness took consumer rows from the first clock edge, and in the new netlist
``cons_valid`` came up at 1 from the random start before the power-on reset reached the
consumer port. That row shifted every later compare. The harness now takes rows only
after ``rst_n`` is released (commit ``fbad746``). ``make checks-bad-inputs`` was run
again on the netlists of this run, and every own simulation failed on its damaged input
as it must, the lanes-off simulation with a clamp of the first lane replaced by a buffer
among them (``FAIL 1 lane output bits reach logic without a clamp``).

Against the earlier whole runs
------------------------------

=====================================  ==============================  ============================
figure                                 lane_signoff_02, top_signoff_01  make_signoff_01
=====================================  ==============================  ============================
lane setup at SS, hold                 +54.5 ps, +10.5 ps              +54.5 ps, +10.5 ps
top setup at SS                        +17.8 ps                        +12.0 ps
top hold at SS and FF                  +5.3 ps, +5.5 ps                +29.2 ps, +10.3 ps
top worst setup path                   read row through the clamps     ``cons_ready`` to the consumer port
port register skew at SS, top          25.3 ps                         29.8 ps (at most 47.2)
clock pin slew at TT, top              48.9 ps                         46.1 ps
IR drop VDD, VDD_LANE, VSS             0.74%, 1.21%, 1.40%             0.78%, 1.21%, 1.40%
lane IR drop VDD, VSS                  0.54% (worst)                   0.48%, 0.54%
power of the workload, top             253.2 mW                        254.2 mW
synthesized cells, top                 41,083                          41,199
top cell area                          9,999 um2                       10,394 um2
top utilization (own measurement)      54.3%                           54.5%
top wire length                        1,012,205 um                    1,028,882 um
mutants caught, top                    27 of 30, 17 of 20              28 of 30, 17 of 20
lines and branches covered, top        99.9%, 99.7%                    99.9%, 99.9%
rtl check                              3 points on random cycles       every point proved
flat timing                            registers only, +23.4 ps        every path, +7.7 ps
=====================================  ==============================  ============================

The top's setup is 5.8 ps lower than in its first whole run. The read command registers
now load through enables instead of clock gates, and a register output that crosses a
lane is driven by a strong buffer beside the register. These changes and the RTL of the
implementation review (``LOW_WATER`` 0 held at 1, the converted-entry count as explicit
adders) make a different netlist, whose worst path is the consumer's ready into the
port's completion flag.

Not run or not judged
---------------------

The DRC deck ran on 353 of the top's 1,764 windows and 40 of the lane's 196, as the
command draws them, and 578,831 markers of the top in 16 rules that stock blocks break
too were not judged. Power and IR drop rest on the SRAMs' typical-only views and fixed
SRAM power figures, and the top counts each lane at the 49.93 mW of the lane's own run.
The damaged-input runs of the own checks are not part of ``make signoff``; they were
run by hand on its netlists, as above.
