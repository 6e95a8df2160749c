Clock gates on the SRAMs
========================

The breakdown of release 1.2 (record ``power_01``) put the SRAMs' own Liberty
power first after their fixed figures at both levels: 14.96 mW of each lane's
26.7 mW of cells and models, and 8.95 mW of the top's 55.1 mW. It is the clock
pin's internal power of the kit's views, 1.345 pJ on every edge of ``clk``,
which the views charge whatever ``ce_in`` holds, while the workload enables the
value banks in 30 to 34% of the cycles, the bitmap memory in 42%, each staging
buffer in 10% and the tile table in 0.3%. Each SRAM wrapper now gates its
memory's clock with the memory's own chip enable (``asq_clock_gate``, test
enable on ``scan_en``), so the memory sees an edge only in a cycle that reads
or writes it. The change was reviewed before its layout (design review, Power
review, PR-1 to PR-5).

The runs below are trial layouts built from commits ``549bc60`` to
``4e69228`` in a build folder of their own, judged by ``signoff run --only
power,slack,electrical`` at each level. Their power is the level's own: the
top's trial runs count no lane, because an ``--only`` run finds no lane
sign-off of its own.

First lane layout
-----------------

The gate kept the strong buffer that fed the SRAM's clock pin in release 1.2
and stood between it and the pin. The smallest gate (``ICGx1``) took 179 ps
into the 25 fF pin at SS, so the SRAM's clock came at 463 ps against 322 ps
before, and hold repair put 5,804 buffers into the lane against 1,593, nearly
all at SRAM inputs (design review PR-2)::

   40.1  280.2 ^ u_bank0.u_ram_clock_buffer2020/Y (BUFx16f_ASAP7_75t_R)
  178.8  459.0 ^ u_bank0.u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    4.1  463.1 ^ u_bank0.u_ram/clk (fakeram_256x128)

The gate is now the strong stage itself. The clock tree scripts swap it for
``SRAM_CLOCK_GATE`` (``ICGx8DC``, RVT in the lane and LVT at the top, 38 to 42
ps into the pin by its tables), place it beside the SRAM's clock pin and feed
it straight from where the buffer was fed. In the second layout the gates took
47 to 58 ps, the pins' clock came at 284 to 298 ps, and hold repair added
1,770 buffers.

The lane's outline and pins
---------------------------

The five gates changed the lane's synthesized area, and the lane's outline,
derived from it at 53%, shrank from 137.754 by 137.970 um to 137.700 by 137.700
um. The lane's pins moved with it, and the top's bumps, laid out from the lane
array, no longer matched the sign-off configuration, so the top's floorplan
stopped. The lane's core is now fixed at 2,511 sites by 503 rows, as the top's
is, with the same check that the starting utilization stays within 0.5% of the
target. With a new netlist the pin placer also put 159 of the lane's pins and
2,720 of the top's elsewhere, so both levels now place their signal pins from
tables written by ``make pin-tables`` from release 1.2's final DEFs. In the
next layout every one of the lane's 459 signal pins and the LEF were those of
release 1.2.

Result
------

==========================================  ===========  ==============
figure                                      release 1.2  trial 1.3
==========================================  ===========  ==============
lane power (``power_mw``)                   49.68 mW     40.13 mW
lane SRAM Liberty power                     15.32 mW     about 5.8 mW
lane setup at SS, hold at FF                +88.0, +7.9  +72.9, +8.0 ps
lane hold buffers                           1,593        1,336
top's own power (cells, SRAMs, fixed)       55.06 mW     46.34 mW
top setup at SS, hold at FF                 +18.8, +13.6 +26.2, +11.9 ps
top with four lanes                         253.78 mW    206.85 mW
cells and SRAM models' (less 101 mW)        152.78 mW    105.85 mW
==========================================  ===========  ==============

The top with four lanes adds the trial lane four times to the top's own
figure, as sign-off does. The cells and SRAM models' power (first called the
standard cells' share) falls by 31%, against the
goal of 10%. Nearly all of it is the SRAM models' clock energy; the standard
cells themselves draw about what they drew (the gates add 23 cells and well
under 0.1 mW). The gain is therefore an estimate on the kit's SRAM views, and a
compiled memory that stops its own clock when its chip enable is low would
show much less of it.

The trial's own breakdown and the release's figures are in record
``make_signoff_04``.
