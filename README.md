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

The routed top and lane of the clean `make signoff` run of release 1.4 (record
`make_signoff_06`), drawn by `make top-readme-picture` and `make lane-readme-picture`: the
lanes in a 2x2 array, the top's M7 wires over them and the bands around them.

**This is release 1.4, and its figures come from commit `e8df238`.** Release 1.4 goes after
the cells that the function does not need, at their cause. A census of release 1.3's hold cells
(record `hold_01`) found 5,750 of the top's 14,738 on shift paths between neighbors on other
leaves of the clock tree, and 2,678 on lane outputs that an RVT lane tree launched early at FF.
The top's chains are now stitched again after its tree, leaf by leaf; the lane's tree and the
lane clock gates are LVT; and the four clock gates of the producer path share one leaf. Before
the last repair on the extracted routes, hold cells that their paths do not need at either
corner are taken out, and that repair mends hold only at the ends that miss its margin (record
`hold_03`). The top's hold cells fell to 6,111, under the goal of 7,369, and the lane's to
1,032, with the function, outline, pins and floorplan of release 1.3 and every sign-off margin
above its bar.
**One goal of this release is open:** the standard cells alone drew 82.40 mW against the goal
of 78.5 mW, so the top's `power_mw` of 206.62 mW is over its goal of 202.7 mW (records
`power_04` and `make_signoff_06`). The lane gives SIGNOFF PASS and the top SIGNOFF OPEN on the
power goal alone, in one `make signoff` from a clean checkout of that commit (record
`make_signoff_06`); every own check passes except `make power-breakdown`, which fails on
the same goal as it must. Under the release bars,
where nothing may stay open, the lane passes and the top fails on that goal alone (record
`release_1_4`), so the top is not signed off. Each figure below names the
record or check that gave it.

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `make_signoff_06` |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass, the power goal open | `make_signoff_06` |
| release bars, both levels | SIGNOFF PASS under `--release` | lane SIGNOFF PASS, 29 checks; top SIGNOFF FAIL on the power goal alone, 29 checks pass, the record check among them | `release_1_4`, second run |
| hold cells, top | at most 7,369 (half of release 1.3's 14,738) | 6,111 | `make measure-top`, `make hold-goal` |
| hold cells, lane | at most 1,336 | 1,032 | `make measure-lane`, `make hold-goal` |
| standard cells alone, top with its four lanes | at most 78.5 mW (5% below release 1.3's 82.66 mW) | 82.40 mW, **open** | `make power-breakdown` |
| power of the workload, top with its four lanes | at most 202.7 mW | 206.62 mW, **open**; cells and SRAM models' power (less the fixed 101 mW) 105.62 mW; estimates on the kit's SRAM views | `make_signoff_06` |
| power of the workload, lane | | 40.12 mW | `make_signoff_06` |
| power breakdown against sign-off | within 2% | lane -0.55%, top -0.09% | `make power-breakdown` |
| lane setup at SS, hold at FF | at least +15 ps and +5 ps | +117.9 ps, +6.7 ps | `make_signoff_06` |
| top setup at SS, hold at FF | at least +15 ps and +5 ps in every mode | +23.6 ps, +9.1 ps (+30.5 ps at SS) | `make_signoff_06` |
| flat timing, every path and mode, SS and FF | at least +15 ps and +5 ps | +27.3 ps setup on the W data path (+28.2 ps between registers), +12.1 ps hold | `make_signoff_06` |
| router violations | 0 | 0 at both levels | `make_signoff_06` |
| lane IR drop | 0.6% | VDD 0.42%, VSS 0.46%, estimates on the SRAM power figures | `make_signoff_06` |
| top IR drop, from the bumps | 1.8% | 1.13% on the worst net, an estimate on the SRAM power figures | `make_signoff_06` |
| die area, outline and pins | lane 18,800 to 19,200 um2, top 168,000 to 171,400 um2, as release 1.3 | 19,006 and 169,671 um2; every pin statement and macro placement as release 1.3, the lane's LEF byte for byte | `make_signoff_06` |
| starting utilization | 53% lane, 52% top | 52.9%, 52.1% | `make measure-lane`, `make measure-top` |
| final utilization | | 58.6% lane, 54.4% top | `make measure-lane`, `make measure-top` |
| channels between lanes | at most 12 um | 10.854 and 11.070 um | `make measure-top` |
| SLVT share | at most 28% of cells | placed 1.3% lane, 2.4% top; final 1.0% and 8.4% | placed and final netlists |
| port register clock at SS, offset from the mean | at most 47.2 ps (sign-off) | lane 12.4 ps, top 20.8 ps (sign-off's 23.2 ps); insertion 274 ps and 535 ps | `make_signoff_06`, `make measure-top` |
| clock slew at TT | at most 60 ps (sign-off) | 44.0 ps at the top | `make_signoff_06` |
| spare cells | 1 to 3% of placed cells, groups 30 to 40 um apart | lane 330 (1.47%, 30 um), top 1,515 (2.23%, 35 um); every cell within 21.3 and 24.9 um of a group | `make measure-lane`, `make measure-top` |
| hand-off views read back | pins, model timing and supplies agree | pass at both levels in full `make views` at commit `e8df238` (11 minutes, -j 4); every port of the models within 3.2 ps of the netlist at the top and 1.5 ps in the lane, bound 6 ps | `make views` |
| equivalence of the top's placed netlist | a verdict | EQUIVALENT in 12 s | `make top-equiv` in `make signoff` |
| scan shift through all 20 chains | passes | passes on the final netlists, spare flops off the chains | `make checks-top` |
| four-state reset simulation | no control output unknown | passes at both levels | `make checks-lane`, `make checks-top` |
| lanes-off simulation of the final netlist | passes | passes | `make checks-top` |
| lane clock and `xfer_done` at the lane pins | as the interface reference states | 11 of 11 runs pass | `make lane-pins` |
| sparse throughput | 1.0 rows per cycle | 1.0 | bench run `workload` |
| dense throughput | 0.5 rows per cycle | 0.985 | bench run `workload` |
| spill W and fill R beats per cycle | 0.8 (specification) | 0.849 and 0.825 | bench run `spill` |
| mutants caught | 85% of 30, 70% of 20 | top 93% and 80%, lane 90% and 95% | `make_signoff_06` |
| coverage of lines and branches | 90% | top 99.9% and 99.9%, lane 100% | `make_signoff_06` |
| look-ahead depth | 4 to 12 | 12 | specification, Levels |
| cells | about 120,000 | 4 x 19,063 + 41,317 = 117,569 synthesized, and 4 x 330 + 1,515 = 2,835 spares | synthesis, `make measure-top` |

The lane's cells are 34% under the plan's estimate of 26,000 and the top's are more than
twice its 16,000; the specification (section Levels) says why.

## Changed in this release (since release 1.3)

- Census (record `hold_01`, design review RR-11). `make hold-census` classes every hold
  cell of both levels by the path it serves, estimates what each class needed before repair,
  splits representative hold checks into clock arrivals, derates and delays, and measures both
  clock trees at SS and FF; `make hold-census-bad` shows it failing.
- Clock and scan structure (specification, sections Clocking and Scan; design review CR-1 to
  CR-9). The top's chains are stitched again after its clock tree, leaf by leaf in a snake over
  the centres of the leaves, keeping their registers and ports: the hold cells on shift paths
  fell from 5,750 to about 450. The lane's tree and the lane clock gates in the top are LVT, so
  that a lane shrinks from SS to FF as the top's tree does: the hold cells on lane outputs fell
  from 2,678 to about 1,200 and the lane's own from 1,336 to 1,032. The four clock gates of the
  producer path share one leaf. Attempts that were not kept, on the inputs' clocks and on
  over-fixed cells, are in record `hold_02`.
- Last repair (record `hold_03`; specification, section Clocking). Before the repair on the
  extracted routes, a hold cell goes where its paths keep 17 ps of hold without it, each
  corner's slack judged against that corner's delay of the cell, and only one of two cells on
  one path. The repair then mends hold only at the ends that miss its 12 ps margin, where it
  had padded every end near it, and aims at 30 ps of setup, because sign-off counts the port
  budgets from a register about 17 ps later at SS. On release 1.4's first routed top this took
  the hold cells from 8,549 to 6,111 and sign-off's setup from +16.8 to +23.6 ps.
- Power (record `power_04`, release review RR-10). `make power-breakdown` gives the standard
  cells alone and the cells and SRAM models' power, which release 1.3's documents called the
  standard cells' share, and checks the first against its goal; an instance in no class fails
  it. Three attempts moved the standard cells by under 1 mW.
- Goals of the release are checked by the project: `make hold-goal` on the measured hold
  cells, `make power-breakdown` on the standard cells alone, and sign-off's goals on
  `power_mw` (at most 202.7 mW).
- Hand-off views (release review RR-12). The view check compares every port in setup and
  hold at SS and FF, not only each group's worst, with the bound of 6 ps.
- The top's equivalence (release review RR-13) runs in `make signoff`, waits for the placed
  top, and failed without a verdict on a damaged netlist within its 10-minute budget.

## Open items

- The standard cells alone, 82.40 mW against the goal of 78.5 mW, and with them the top's
  `power_mw` of 206.62 mW against 202.7 mW. Three attempts moved them by under 1 mW, and the
  2,438 hold cells that the last repair no longer adds drew 0.26 mW. What is left is in the
  clock pins of registers that the function keeps ungated, the clock trees and the neighbor bus
  (records `power_04` and `make_signoff_06`; pending rows `asq_top:goals:power_mw` and
  `standard_cells_mw`).
- The top's skew at SS is 140 ps (66 ps in release 1.3), from the write distribution's lane
  registers on the shared leaf of the producer path, and 756 hold cells serve the paths from
  the head to those registers (design review CR-10); sign-off's port offsets and slews pass.
- The top's hold at FF in sign-off is +9.1 ps (+13.9 ps in release 1.4's first run), since the
  last repair no longer pads ends that meet its margin. The lane's last repair still pads them
  (436 of its 1,032 hold cells, for 8 ends that missed), which was left as it is because the
  lane's goal is met and its hold at FF is +6.7 ps.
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

Release 1.4's first clean run (records `make_signoff_05` and `release_1_4`) was at commit
`8454654`; it is superseded by the run of `e8df238`. Release 1.3 is commit `2976998` (figures from `ef2a3b3`), release 1.2 is commit `b18849b`
(figures from `910b61a`), release 1.1 is commit `d0d142b` (figures from `20fee7f`), and
release 1.0 is commit `f465877` (figures from `53a427a`).
Each builds as it did: check out the commit, link `build/` to an empty folder, then
`make signoff` and `make views`. Release 1.2's `make signoff` rebuilds release 1.1's
layouts as its base and makes its metal-only change on them. Their records stay in
`runs/` (`make_signoff_04` and `release_1_3`, `make_signoff_03` and `release_1_2`,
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
| `make ci` | the landing checks, which CI runs through `.ci/run` (22.7 minutes here on a fresh clone of commit `ed1d9af` with an empty HOME on a quiet machine; the commit after it changes this line only) |
| `make signoff` | both levels from a clean checkout to GDS, sign-off of each, then the project's own checks, the hold cell goal and the top's equivalence (70 minutes here on twelve jobs) |
| `make views` | the hand-off views of both levels from the layouts and sign-off of `make signoff`: GDS, LEF, Liberty, netlists, SPEF, SDC resolved for every mode and corner, UPF, the check of the views and a manifest (10 minutes here with `-j 4`) |
| `make views-check-bad`, `make views-spef-bad` | the check of the views and the view sessions on damaged copies, each of which must fail |
| `make power-breakdown` | the workload's power of both levels by class, unit and threshold voltage, the standard cells alone against their goal, the census of placed cells and the clock gating, from the sign-off of `make signoff`; `make power-breakdown-bad` shows it failing |
| `make hold-census` | the hold cells of both levels by the path they serve, what those paths needed, and both clock trees at SS and FF; `make hold-census-bad` shows it failing |
| `make lane-route`, `make lane-abstract` | the lane to GDS and its LEF and timing views |
| `make top-route` | the top to GDS, on the lane's views |
| `make pin-tables` | the tables of pin positions of both levels, from a release's final DEFs (`PIN_RELEASE_BUILD`) |
| `make checks-lane`, `make checks-top` | scan shift, four-state reset and lanes-off simulations of the final netlists |
| `make lane-pins` | every testbench run with a monitor on the lanes' clock and transfer pins |
| `make flat-timing`, `make measure-top`, `make measure-lane` | flat timing and the layout and clock figures that sign-off leaves out |
| `make hold-goal` | each level's hold cells against its goal, from the measurement |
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
