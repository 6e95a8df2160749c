Standard-cell power, release 1.4
================================

The goal of release 1.4 is the standard cells alone, the workload's power of the top with its
four lanes less the fixed SRAM figures (101 mW) and the SRAM models' own power, at least 5% below
release 1.3's 82.7 mW, so at most 78.5 mW, with the top's ``power_mw`` at most 202.7 mW. Three
attempts were measured by sign-off's own power check on the layouts that each produced.

.. code-block:: text

   attempt                                        lane power_mw   top power_mw   cells alone
   release 1.3 (make_signoff_04)                       40.125         206.88        82.66
   lane tree aimed at 70 ps of slew at SS              39.923              -            -
   lane tree of LVT cells                              40.120              -            -
   release 1.4 (make_signoff_05)                       40.120         206.84        82.63

- Fewer hold cells. The top's hold cells fell from 14,738 to 8,549 and the lane's from 1,336 to
  1,032 (record ``hold_02``), but in release 1.3 all of them drew only 1.47 mW at the top and
  0.26 mW a lane, and the cells that went were mostly on shift paths, which hardly switch in the
  workload. The top's 8,549 drew 1.33 mW, and the lane's 1,032 drew 0.20 mW. The top's slew and
  capacitance fixes rose by 0.48 mW and its clock tree fell by 0.45 mW, so its cells and SRAM
  models drew 37.36 mW against 37.38 mW.
- A lane tree of fewer, larger clusters. With the slew aim at 70 ps at SS, the top's own aim
  and about 50 ps at TT, under sign-off's 60 ps, the lane's tree took 468 buffers instead of 706
  and its power fell by 0.20 mW (0.8 mW for the four lanes), but the wider skew took its hold
  cells to 1,435, over the lane's goal, so it was not taken.
- A lane tree of LVT cells. It took the lane's hold cells to 1,032 and its power stayed at
  40.12 mW; it was taken for the hold cells.

What is left (record ``power_01``, ``make power-breakdown`` on ``make_signoff_04``): the
registers' clock pins (8.4 mW at the top, 2.7 mW a lane), the clock trees (7.1 mW and 2.3 mW)
and the slew, capacitance and repeater cells at the top (10.9 mW), most of them on the neighbor
bus and the read path. Of the top's 5,251 registers without a clock gate, the neighbor stages
(1,026) pass ``nbr_in_data`` every cycle whatever ``nbr_in_valid`` holds, which the testbench
checks, and the consumer port and AXI W data FIFO are ungated for their input timing
(specification, section Clocking), so a gate there would change a checked function or the port
budgets. Leaving out the router's crosstalk cures saved 0.9 mW in release 1.3 and cost 5 ps of
hold (record ``power_03``). The goal stays open.

Not run: a trial of the top with a tree of fewer buffers, and any change of the RTL's clock
gating, since the census names no gated group whose enable activity would pay.
