Clean make signoff of release 1.6
=================================

``make signoff RECORD=--record JOBS=10`` ran in a fresh clone of commit ``5a35be3`` with an
empty ``build/``. It synthesized, placed, routed and streamed both levels from ``rtl/``, ran the
sign-off command on the lane and then on the top, and then the project's own checks, in 66.8
minutes beside one trial. Its top is the layout of the last trial of record ``clock_03``
(442.8 ps and 51.1 ps there too), since the flow repeats a layout exactly at four threads.

.. code-block:: text

   SIGNOFF PASS asq_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   OPEN  goals        4 of 5 items passed
           fail power_mw: 206.81 (at most 202.7) [open: ...]
   SIGNOFF OPEN asq_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
   scan shift lane: PASS
   reset simulation lane: PASS
   scan shift top: PASS
   reset simulation top: PASS
   lanes-off simulation: PASS
   reset bypass: PASS
   flat timing: PASS
   the top and four lanes: 7741 hold cells, within the goal of 10239
   top clock insertion at SS: 442.8 ps, within the goal of 455
   top clock skew at SS: 51.1 ps, within the goal of 66
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, test_mode=0

The top's goals check failed on the power goal alone, which is on the pending list, so its
verdict is SIGNOFF OPEN, and ``make signoff`` ended with status 0. Both clock goals are met,
so the pending row on the top's skew is closed.

Runs before this one
--------------------

Two earlier clean runs of this release stopped on a check and led to a change:

- At commit ``f25b4b6`` the lane's IR check failed on ``VDD``, 0.627% against 0.6%, at a leaf
  clock buffer at the end of a row beside value bank 2's halo, fed from one side. The lane's M5
  straps now stand every 2.7 um (commit ``978a757``), and the lane reads 0.28% and 0.37%. A design
  review of the changes (FR-1) found at the same time that a ready fill stalled the producer
  with slots free, and the tile manager was mended (commit ``66219d0``). That run was stopped.
- At commit ``7004b38`` the top's slack check failed removal in shift at FF by 9.1 ps, from
  ``rst_n`` to its synchronizer's asynchronous set, once both resets were timed in shift as
  tester inputs. The bypass leaves those flops driving nothing in shift, so the constraints carry
  no hold or removal check from each pin into its own synchronizer's flops there, which
  ``make reset-bypass-proof`` proves (commit ``5a35be3``). The lane passed every check in that
  run.

Figures
-------

.. code-block:: text

                                            release 1.5         release 1.6
   lane setup SS / hold FF ps               +117.2 / +6.4       +118.9 / +9.3
   top setup SS / hold FF ps                +19.1 / +8.0        +32.1 / +2.8   (+27.5 hold at SS)
   flat setup / hold ps                     +15.4 / +12.0       +31.0 / +12.0
   top mean insertion SS / FF ps            439.2 / 283.3       442.8 / 282.4
   top skew SS / FF ps                      67.8 / 70.7         51.1 / 40.9
   top port register offset SS ps           22.8                27.0
   lane mean insertion SS / FF ps           273.8 / 158.0       259.2 / 154.2
   hold cells top / lane                    4,861 / 635         4,601 / 785
   power_mw top / lane                      204.69 / 40.03      206.81 / 40.30
   IR drop top VDD / VDD_LANE / VSS         0.69 / 0.97 / 1.13% 1.25 / 1.61 / 1.68%
   IR drop lane VDD / VSS                   0.42 / 0.46%        0.28 / 0.37%
   bumps VDD / VDD_LANE / VSS               48 / 16 / 64        20 / 12 / 32
   synthesized cells top / lane             41,317 / 19,063     41,227 / 19,434
   mutants top / lane (all, control)        93%, 80% / 90%, 95% 93%, 75% / 90%, 95%
   dense / half_zero rows per cycle         0.985 / 0.981       1.000 / 1.000

The top's worst hold at FF, +2.8 ps, is on a scan path from ``u_write_dist.head_data[26]`` to a
producer skid entry's scan input; the layout's own extraction, on which its last repair aims at
12 ps, read that path at +12.1 ps. It passes sign-off but is under the bar of +5 ps that
release 1.5 met (+8.0 ps). The worst IR drop is on ``VSS`` at a leaf clock buffer at (5.3, 405.0) um,
in the die's north-west corner, 11.73 mV; with the lane's 2.58 mV the two levels take 2.05% of
the 2.4% budget. The power rose by 2.1 mW, 0.27 mW in each lane, with the packer's third entry
and second write, and 1.05 mW in the top's own figure. The workload's dense traffic now moves at
one row per cycle where it moved at 0.985.

What was not run
----------------

``make power-breakdown`` and the hand-off views ran after this run on its build (record
``release_1_6``).
