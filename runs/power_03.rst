Repair of the top's nets over the lanes (not taken)
===================================================

After the SRAM gates (record ``power_02``), the top's largest shares of its own
are the registers' clock pins (8.4 mW), the clock tree (7.4 mW) and the slew
and capacitance fixes (6.7 mW in 10,416 buffers, record ``power_01``). The
routing step's log showed where most of the fixes come from. The repair of
limits on the global routes finds one slew violation, yet inserts 8,530 buffers
and resizes 6,651 cells, because the router also sharpens the edges of nets
into and over the lanes against crosstalk, which no limit of the design asks
for and sign-off does not time::

   [INFO RSZ-9972] Found 8492 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0039] Resized 6651 instances.
   [INFO RSZ-0038] Inserted 8530 buffers in 8308 nets.

A trial turned these cures off by a setting of the router's own, sourced from a
hook before that repair, and built the top again from its clock tree stage on
the layouts of ``power_02``. The repair then inserted 25 buffers and resized 21
cells, and the final top had 68,930 placed cells against 76,964.

=====================================  ============  =============
figure (trial top, own power)          cures on      cures off
=====================================  ============  =============
power (cells, SRAMs, fixed)            46.35 mW      45.47 mW
slew and capacitance fixes             9,939         1,437
hold buffers                           14,277        14,267
setup at SS                            +26.2 ps      +29.8 ps
hold at FF                             +11.9 ps      +6.9 ps
=====================================  ============  =============

The cures cost only 0.9 mW at the workload. The buffers drive the same wires
that the nets would drive without them, so most of the power that the
breakdown gives to them is the switching of those wires, which stays. Without
them the top's hold at FF falls by 5 ps, to within 2 ps of its bar of +5 ps, and
the long nets over the lanes lose their protection against crosstalk. The
setting was not taken, and the flow is unchanged.
