# Chizhou-ASQ

Chizhou-ASQ is the zero-compressed activation spill queue of one compute cluster of an
inference accelerator. It takes dense rows of 64 INT8 or FP8 activations from the
producer, stores only their nonzero bytes in four lane partitions, spills whole tiles to
the system cache over a 256-bit AXI4 master when the lanes fill, and returns the rows to
the consumer in request order. It is built in ASAP7 at 1.06 GHz (0.943 ns) as one top
level (`asq_top`) and one hardened lane partition (`asq_lane`) placed four times, with the
lanes on their own switchable rail.

![routed top](doc/images/asq_top_routed.png)
![routed lane](doc/images/asq_lane_routed.png)

The routed top and lane of the clean `make signoff` run of release 1.5 (record
`make_signoff_07`), drawn by `make top-readme-picture` and `make lane-readme-picture`: the
lanes in a 2x2 array, the top's M7 wires over them and the bands around them.

**This is release 1.5, and its figures come from commit `b9bc770`.** Release 1.5 changes the
top's clock tree at its cause, with the function, constraints, outline, pins and floorplan of
release 1.4. Release 1.4's tree was 535 ps deep at SS, because the tree builder balanced every
branch against the deepest one, below clock gates whose registers lie far apart, and because the
lanes were fed from its first branch with three buffers of delay ahead of the top's registers
(record `clock_01`). Such gates are now copied until their registers lie close together, the
producer path's gates leave their shared leaf, and the lanes tap the tree where their registers
meet the top's mean (record `clock_02`). The top's mean insertion at SS fell to 439.2 ps and its
skew over its registers to 67.8 ps, and the top's hold cells to 4,861 (6,111 in release 1.4). Both levels now mend
hold only at the ends that miss, and the layout's port budgets count from sign-off's reference
register. **Two goals of this release are open:** the top's skew at SS is 1.8 ps over its goal of 66 ps, and the standard cells alone drew 80.48 mW against 78.5 mW, so the top's `power_mw` of 204.69 mW is over 202.7 mW (records `clock_02` and `make_signoff_07`). The lane gives SIGNOFF PASS and the top SIGNOFF OPEN on the power goal alone, in one `make signoff` from a clean checkout of that commit (record `make_signoff_07`); every own check passes except `make clock-goal` and `make power-breakdown`, which fail on those goals as they must, and the check of the hand-off views fails on one port of the top's timing model (record `release_1_5`). Each figure below names the record or check that gave it.

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `make_signoff_07` |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass, the power goal open | `make_signoff_07` |
| release bars, both levels | SIGNOFF PASS under `--release` | lane SIGNOFF PASS, 29 checks; the top's run had not ended at landing (no check failed so far), and must fail on its open power goal under these bars | `release_1_5` |
| top clock insertion at SS, mean over its registers | at most 455 ps (15% below release 1.4's 535 ps) | 439.2 ps (283.3 ps at FF) | `make clock-goal` |
| top clock skew at SS over its registers | at most 66 ps (release 1.3's) | 67.8 ps, **open** (109.4 ps in release 1.4 without the SRAM pins; 70.7 ps at FF) | `make clock-goal` |
| hold cells, top with its four lanes | at most 10,239 (release 1.4's) | 4,861 + 4 x 635 = 7,401 | `make hold-goal` |
| hold cells, top and lane | at most 7,369 and 1,336 | 4,861 and 635 | `make measure-top`, `make measure-lane` |
| standard cells alone, top with its four lanes | at most 78.5 mW (5% below release 1.3's 82.66 mW) | 80.48 mW, **open** | `make power-breakdown` |
| power of the workload, top with its four lanes | at most 202.7 mW | 204.69 mW, **open**; cells and SRAM models' power (less the fixed 101 mW) 103.69 mW; estimates on the kit's SRAM views | `make_signoff_07` |
| power of the workload, lane | | 40.03 mW | `make_signoff_07` |
| power breakdown against sign-off | within 2% | lane -0.55%, top -0.10% | `make power-breakdown` |
| lane setup at SS, hold at FF | at least +15 ps and +5 ps | +117.2 ps, +6.4 ps | `make_signoff_07` |
| top setup at SS, hold at FF | at least +15 ps and +5 ps in every mode | +19.1 ps, +8.0 ps (+32.0 ps at SS) | `make_signoff_07` |
| flat timing, every path and mode, SS and FF | at least +15 ps and +5 ps | +15.4 ps setup on the W data FIFO, +12.0 ps hold | `make_signoff_07` |
| router violations | 0 | 0 at both levels | `make_signoff_07` |
| lane IR drop | 0.6% | 0.46% on the worst net, an estimate on the SRAM power figures | `make_signoff_07` |
| top IR drop, from the bumps | 1.8% | 1.13% on the worst net, an estimate on the SRAM power figures | `make_signoff_07` |
| die area, outline and pins | as release 1.4 | 19,006 and 169,671 um2; every pin statement and macro placement as release 1.4 | `make_signoff_07` |
| starting utilization | 53% lane, 52% top | 52.9%, 52.1% | `make measure-lane`, `make measure-top` |
| final utilization | | 58.4% lane, 54.3% top | `make measure-lane`, `make measure-top` |
| channels between lanes | at most 12 um | 10.854 and 11.070 um | `make measure-top` |
| SLVT share | at most 28% of cells | placed 1.3% lane, 3.4% top; final 1.1% and 5.9% | placed and final netlists |
| port register clock at SS, offset from the mean | at most 47.2 ps (sign-off) | lane 12.5 ps, top 22.8 ps | `make measure-lane`, `make measure-top` |
| clock slew at TT | at most 60 ps (sign-off) | 45.3 ps at the top | `make_signoff_07` |
| spare cells | 1 to 3% of placed cells, groups 30 to 40 um apart | lane 330 (1.50%), top 1,515 (2.32%) | `make measure-lane`, `make measure-top` |
| hand-off views read back | pins, model timing and supplies agree | all checks pass at both levels but the top's model timing: `axi_arready` setup at SS 8.0 ps from the netlist, bound 6 ps, **open** (the other 10,927 ports within it) | `make views` |
| equivalence of the top's placed netlist | a verdict | EQUIVALENT | `make top-equiv` in `make signoff` |
| scan shift through all 20 chains | passes | passes on the final netlists | `make checks-top` |
| four-state reset simulation | no control output unknown | passes at both levels | `make checks-lane`, `make checks-top` |
| lanes-off simulation of the final netlist | passes | passes | `make checks-top` |
| sparse throughput | 1.0 rows per cycle | 1.0 | bench run `workload` |
| dense throughput | 0.5 rows per cycle | 0.985 | bench run `workload` |
| spill W and fill R beats per cycle | 0.8 (specification) | 0.849 and 0.825 | bench run `spill` |
| mutants caught | 85% of 30, 70% of 20 | top 93% and 80%, lane 90% and 95% | `make_signoff_07` |
| coverage of lines and branches | 90% | top 99.9% and 99.9%, lane 100% | `make_signoff_07` |
| look-ahead depth | 4 to 12 | 12 | specification, Levels |
| cells | about 120,000 | 4 x 19,063 + 41,317 = 117,569 synthesized, and 4 x 330 + 1,515 = 2,835 spares | synthesis, `make measure-top` |

The lane's cells are 34% under the plan's estimate of 26,000 and the top's are more than
twice its 16,000; the specification (section Levels) says why.

## Changed in this release (since release 1.4)

- Where the clock's delay goes (record `clock_01`). `make clock-split` walks each level's
  core clock tree cell by cell on sign-off's parasitics and splits the insertion into the way
  to the lane pins, the lane's own tree, the delay ahead of the top's register tree and the
  branches below the gates, with the producer path's gates, the port budgets' reference
  registers and the clock power. The measurement of the top's skew now leaves out the SRAM
  clock pins, which the SRAM views do not mark as macros: release 1.4's 139.9 ps at SS was
  109.4 ps over its registers alone.
- The top's clock tree at its cause (record `clock_02`; specification, section Clocking;
  design review CR-10 and CR-18 to CR-24). Clock gates whose registers lie far apart are
  copied before the tree is built, the write distribution's lane register gate once for each
  lane, so that the tree builder no longer balances every branch against the deepest of them.
  The producer path's gates leave their shared leaf. The builder spaces its buffers up to
  150 um, with its non-default rule on the upper half of the levels, and the top's gates are
  LVT `ICGx2`. The lanes are fed from the root through two buffers of their own, each tapping
  the buffer that brings the lane's registers nearest the top's mean on placement estimates,
  and the flow stops if none brings them within 30 ps. Two delay buffers ahead of the top's
  register tree remain of release 1.4's three. The ring clock's long trunk gets a buffer on each
  wire over 100 um.
- Hold repair (release review RR-15). Both levels mend hold only at the ends that miss, and
  the lane now ends, as the top does, with the router's repair on its extracted routes at a
  margin of 12 ps.
- Port budgets' reference (release review RR-16). The top's layout steps read the constraints
  again on their own parasitics, since the register that the budgets count from is picked
  when they are read.
- Goals: `make clock-goal` (in `make signoff`) holds the top's clock skew at SS to 66 ps and
  its mean insertion to 455 ps, and `make hold-goal` holds the top with its four lanes to
  10,239 hold cells; the hold goal compared text, not numbers, before.
- The check of the hand-off views fails on one port: the top's timing model reads the setup of
  `axi_arready` at SS 8.0 ps apart from the netlist, against its bound of 6 ps (3.2 ps in release
  1.4); the cause was not looked into (record `release_1_5`; pending row `views_check_timing`).
- The lane's tree with LVT `ICGx2` gates came to 213 ps instead of 274 ps, but its static IR
  drop reached 0.67% against 0.6% beside the value banks, so the lane keeps the gates that
  synthesis maps (record `clock_02`).

## Open items

- The standard cells alone, 80.48 mW against the goal of 78.5 mW, and with them the top's
  `power_mw` of 204.69 mW against 202.7 mW. Four attempts, each on its own share, took them from
  82.66 mW: fewer hold cells, two lane trees (fewer buffers, LVT cells) and, in this release, the
  top's tree (6.61 to 6.18 mW in its buffers, 1.08 mW less in slew fixes). What is left is in the
  registers' clock pins (8.4 mW at the top, 2.7 mW a lane), the lanes' trees and the repeaters
  and slew fixes of the neighbor bus and the read path (records `power_04`, `clock_02` and
  `make_signoff_07`; pending rows `asq_top:goals:power_mw` and `standard_cells_mw`).
- The top's clock skew at SS is 67.8 ps against the goal of 66 ps (70.7 ps at FF), from one gated
  group of the read assembly 50 ps after the mean; trials on other lanes read 41.8 to 49.2 ps
  (record `clock_02`; pending row `top_clock_skew_ps`). The flat timing's setup at SS is
  +15.4 ps, just above its bar, on the W data FIFO.
- The lane's tree with LVT `ICGx2` gates would be 61 ps shallower and 0.6 mW a lane lighter, but
  its static IR drop reached 0.67% against the lane's 0.6% in the column beside the value banks,
  where the lane's grid is weakest, so the lane keeps its synthesized gates (record `clock_02`).
- The tree builder's depth moved by 30 to 110 ps between layouts that differ in placement or in
  the names and places of the gate copies (record `clock_02`), so a change of the lane's views or
  of the copies can move the top's insertion and skew by as much; the flow stops only on the
  lanes' balance.
- The top's equivalence ends without a verdict on a faulty netlist, so it cannot tell a fault
  from a search that does not end; both fail.
- Power and IR drop rest on the SRAMs' typical-only views, fixed SRAM power figures and one
  power figure for each lane, so they are estimates, and the paths through the SRAMs are
  timed on typical views with a larger derate. Release 1.3's power gain rests on those views.
- The sign-off's DRC ran on 353 of the top's 1,764 windows and 40 of the lane's 196, as
  the command draws them. ASAP7 has no LVS deck, so LVS traces metal to the cells' pins.
- Six mutants survive at the top and four in the lane, within the bars; the lane pin check
  catches two of the top's. The fill scan's pointer stuck at 0 (release review RR-8) needs
  a better test, which waits for the next functional release because the testbench is
  locked for this one. Each survivor is listed with its reason in the specification
  (section Mutants and coverage).
- A ring access in flight at a core reset can still be performed after the reset, so a
  write of `CONTROL.enable` outstanding at `rst_n` would open the ports with `SPILL_BASE`
  at 0 (release review RR-9). The interface reference forbids it to software (section
  Bring-up); no testbench case covers it, and it waits for the next functional release.
- The gated SRAM clocks are not proven equal to the ungated ones by a proof of their own;
  the testbench, the netlist simulations and sign-off's equivalence of netlist and RTL cover
  them (design review PR-4).
- The hand-off views have no timing model of the lanes_off and shift modes, and the models
  leave out the exceptions given with -through or -to. Chip-level timing of the views in a
  chip netlist and LVS of the netlist with supply pins were not run.

## Earlier releases

Release 1.4 is commit `5e1f75b` (figures from `e8df238`, records `make_signoff_06` and
`release_1_4`). Release 1.3 is commit `2976998` (figures from `ef2a3b3`), release 1.2 is commit `b18849b`
(figures from `910b61a`), release 1.1 is commit `d0d142b` (figures from `20fee7f`), and
release 1.0 is commit `f465877` (figures from `53a427a`).
Each builds as it did: check out the commit, link `build/` to an empty folder, then
`make signoff` and `make views`. Release 1.2's `make signoff` rebuilds release 1.1's
layouts as its base and makes its metal-only change on them. Their records stay in
`runs/` (`make_signoff_06` and `release_1_4`, `make_signoff_04` and `release_1_3`, `make_signoff_03` and `release_1_2`,
`make_signoff_02` and `release_1_1`, `make_signoff_01` and `release_1_0`).

## Using the repository

The project needs the machine's `signoff` command (the sign-off), the ASAP7 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout,
ImageMagick for the README's picture, and the synthesis, layout, simulation and
equivalence tools that `tools/` names (see `tools/README.rst` for their versions and
which tool runs each step). The build folder is `build/`. The chip team's reference is
`doc/integration.rst`.

| command | what it does |
|---|---|
| `make ci` | the landing checks, which CI runs through `.ci/run` (31.5 minutes on a fresh clone of commit `b9bc770` with an empty HOME, pinned to four cores beside the release run; 22.7 minutes on a quiet machine at release 1.4) |
| `make signoff` | both levels from a clean checkout to GDS, sign-off of each, then the project's own checks, the hold cell and clock goals and the top's equivalence (90 minutes here on twelve jobs beside other runs, 70 on a quiet machine) |
| `make views` | the hand-off views of both levels from the layouts and sign-off of `make signoff`: GDS, LEF, Liberty, netlists, SPEF, SDC resolved for every mode and corner, UPF, the check of the views and a manifest (15 minutes here with `-j 4` beside other runs) |
| `make views-check-bad`, `make views-spef-bad` | the check of the views and the view sessions on damaged copies, each of which must fail |
| `make power-breakdown` | the workload's power of both levels by class, unit and threshold voltage, the standard cells alone against their goal, the census of placed cells and the clock gating, from the sign-off of `make signoff`; `make power-breakdown-bad` shows it failing |
| `make hold-census` | the hold cells of both levels by the path they serve, what those paths needed, and both clock trees at SS and FF; `make hold-census-bad` shows it failing |
| `make lane-route`, `make lane-abstract` | the lane to GDS and its LEF and timing views |
| `make top-route` | the top to GDS, on the lane's views |
| `make pin-tables` | the tables of pin positions of both levels, from a release's final DEFs (`PIN_RELEASE_BUILD`) |
| `make checks-lane`, `make checks-top` | scan shift, four-state reset and lanes-off simulations of the final netlists |
| `make lane-pins` | every testbench run with a monitor on the lanes' clock and transfer pins |
| `make flat-timing`, `make measure-top`, `make measure-lane` | flat timing and the layout and clock figures that sign-off leaves out |
| `make hold-goal` | each level's hold cells against its goal, and the top with its four lanes, from the measurement |
| `make clock-goal` | the top's clock skew and mean insertion at SS against their goals, from the measurement |
| `make clock-split` | each level's core clock tree cell by cell on sign-off's parasitics: where the insertion goes, the producer path's gates, the port budgets' reference registers and the clock power |
| `make top-equiv` | the top's placed netlist proved equal to its RTL, with the lanes and SRAMs compared at their pins |
| `make model` | the two protocol models (needs the Debian package rumur; not in CI) |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the lane pin check and its damaged inputs, the reference model's self-test, the lane
through global placement, the equivalence of that netlist with the RTL,
`signoff run --early` on the placed lane and on the top's synthesis, the floorplan check,
the spare checks on damaged inputs and the SLVT share. `make signoff RECORD=--record`
renews the sign-off figures in `runs/signoff.csv`; the project's own figures go to
`runs/measured.csv`. The release was judged with `signoff run signoff/asq_lane.toml
--release` and the same for `asq_top`, on the layouts of `make signoff`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and the staging SRAM model |
| `model/` | the Python reference model and the Murphi protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pin tables, power grid, scan, placement, clock tree, routing, repair and view scripts |
| `upf/` | the two power domains |
| `scripts/` | the project's own checks and measurements |
| `signoff/` | sign-off configurations, the locked limits, the bumps and the open items |
| `doc/` | specification, interface reference, integration notes, design review, protocol models |
| `runs/` | the run table, the records of the runs that decided something, and the figures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `tests/` | inputs that the project's own checks are seen to fail on, and simulation harnesses |
