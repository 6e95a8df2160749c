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

The routed top and lane of the clean `make signoff` run (record `make_signoff_01`), drawn
by `make top-readme-picture` and `make lane-readme-picture`: the lanes in a 2x2 array, the
top's M7 wires over them and the bands around them.

**This is release 1.0, and its figures come from commit `53a427a`.** Both levels give
SIGNOFF PASS in one `make signoff` from a clean checkout of that commit (record
`make_signoff_01`), and every own check of that run passes: scan shift through all 20
chains, the four-state reset simulations, the lanes-off simulation of the final netlist
and flat timing over every path. The same layouts pass the release bars at both levels
(`signoff run --release`, record `release_1_0`), and `make views` builds the hand-off
views from them. Each figure below names the record or check that gave it. The RTL is
frozen at commit `feea78b` (the specification, section RTL freeze, says what a later
change needs).

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `make_signoff_01` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `make_signoff_01` |
| release bars, both levels | SIGNOFF PASS under `--release` | SIGNOFF PASS, 29 and 30 checks | `release_1_0` |
| lane setup at SS, hold at FF | met at 0.943 ns | +54.5 ps, +10.5 ps | `make_signoff_01` |
| top setup at SS, hold at FF | met at 0.943 ns | +12.0 ps, +10.3 ps (+29.2 ps at SS) | `make_signoff_01` |
| flat timing, every path and mode, SS and FF | met | +7.7 ps setup (+18.2 ps between registers), +11.0 ps hold | `make_signoff_01` |
| router violations | 0 | 0 at both levels | `make_signoff_01` |
| lane IR drop | 0.6% | VDD 0.48%, VSS 0.54%, estimates on the SRAM power figures | `make_signoff_01` |
| top IR drop, from the bumps | 1.8% | VDD 0.78%, VDD_LANE 1.21%, VSS 1.40%, estimates on the SRAM power figures | `make_signoff_01` |
| power of the workload | | lane 49.9 mW, top with lanes 254.2 mW (an estimate) | `make_signoff_01` |
| die area at RTL freeze | lane 18,800 to 19,200 um2, top 168,000 to 171,400 um2 | 19,006 and 169,671 um2 | `make_signoff_01` |
| starting utilization | 53% lane, 52% top | 52.9%, 52.1% | `make measure-lane`, `make measure-top` |
| final utilization | | 58.7% lane, 54.5% top | `make measure-lane`, `make measure-top` |
| channels between lanes | at most 12 um | 10.854 and 11.070 um | `make measure-top` |
| SLVT share | at most 28% of cells | 1.6% lane, 3.8% top | placed netlists |
| port register clock at SS, offset from the mean | at most 47.2 ps (sign-off) | lane 22.6 ps, top 29.8 ps; insertion 352 ps and 624 ps | `make_signoff_01`, `make measure-top` |
| scan shift through all 20 chains | passes | passes on the final netlists | `make checks-top` |
| four-state reset simulation | no control output unknown | passes at both levels | `make checks-lane`, `make checks-top` |
| lanes-off simulation of the final netlist | passes | passes | `make checks-top` |
| lane clock and `xfer_done` at the lane pins | as the interface reference states | 11 of 11 runs pass | `make lane-pins` |
| sparse throughput | 1.0 rows per cycle | 1.0 | bench run `workload` |
| dense throughput | 0.5 rows per cycle | 0.985 | bench run `workload` |
| spill W and fill R beats per cycle | 0.8 (specification) | 0.849 and 0.825 | bench run `spill` |
| mutants caught | 85% of 30, 70% of 20 | top 93% and 85%, lane 90% and 95% | `make_signoff_01` |
| coverage of lines and branches | 90% | top 99.9% and 99.9%, lane 100% | `make_signoff_01` |
| look-ahead depth | 4 to 12 | 12 | specification, Levels |
| cells | about 120,000 | 4 x 19,418 + 41,199 = 118,871 synthesized | synthesis |

The lane's cells are 34% under the plan's estimate of 26,000 and the top's are more than
twice its 16,000; the specification (section Levels) says why.

## Closed in this release

- The implementation review's findings (the design review, section Implementation
  review): `LOW_WATER` 0 is held at 1, tests for the mutant survivors that a test can
  reach, flat timing over every path from the top's own reference, every setting bound
  with `=`, and an rtl check that proves every point.
- One `make signoff` from a clean checkout with SIGNOFF PASS at both levels, and the
  release bars at both levels.
- The hand-off views (`make views`) and the integration notes (`doc/integration.rst`).

## Open items

- Power and IR drop rest on the SRAMs' typical-only views, fixed SRAM power figures and one
  power figure for each lane, so they are estimates, and the paths through the SRAMs are
  timed on typical views with a larger derate.
- The sign-off's DRC ran on 353 of the top's 1,764 windows and 40 of the lane's 196, as the
  command draws them. ASAP7 has no LVS deck, so LVS traces metal to the cells' pins.
- Five mutants survive at the top and four in the lane, within the bars; the lane pin check
  catches two of the top's. Each is listed with its reason in the specification (section
  Mutants and coverage).
- The hand-off views have no timing model of the lanes_off and shift modes, and the
  models leave out the exceptions given with -through or -to (the integration notes,
  section Hand-off views). The views were built but not read back into a chip-level flow,
  and chip timing and LVS of the netlist with supply pins were not run.

## Using the repository

The project needs the machine's `signoff` command (the sign-off), the ASAP7 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout,
ImageMagick for the README's picture, and the synthesis, layout, simulation and
equivalence tools that `tools/` names (see `tools/README.rst` for their versions and
which tool runs each step). The build folder is `build/`. The chip team's reference is
`doc/integration.rst`.

| command | what it does |
|---|---|
| `make ci` | the landing checks, which CI runs through `.ci/run` (21 minutes here on a fresh clone) |
| `make signoff` | both levels from a clean checkout to GDS, sign-off of each, then the project's own checks (99 minutes here on ten jobs, with the landing checks running beside it) |
| `make views` | the hand-off views of both levels from the layouts and sign-off of `make signoff`: GDS, LEF, Liberty, netlists, SPEF, SDC, UPF and a manifest (half a minute here) |
| `make lane-route`, `make lane-abstract` | the lane to GDS and its LEF and timing views |
| `make top-route` | the top to GDS, on the lane's views |
| `make checks-lane`, `make checks-top` | scan shift, four-state reset and lanes-off simulations of the final netlists |
| `make lane-pins` | every testbench run with a monitor on the lanes' clock and transfer pins |
| `make flat-timing`, `make measure-top`, `make measure-lane` | flat timing and the layout and clock figures that sign-off leaves out |
| `make model` | the two protocol models (needs the Debian package rumur; not in CI) |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the
lane pin check and its damaged inputs, the reference model's self-test, the lane through
global placement, the equivalence of that netlist with the RTL, `signoff run --early` on
the placed lane and on the top's netlist, the floorplan check and the SLVT share.
`make signoff RECORD=--record` renews the sign-off figures in `runs/signoff.csv`; the
project's own figures go to `runs/measured.csv`. The release was judged with
`signoff run signoff/asq_lane.toml --release` and the same for `asq_top`, on the layouts
of `make signoff`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and the staging SRAM model |
| `model/` | the Python reference model and the Murphi protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, repair and view scripts |
| `upf/` | the two power domains |
| `scripts/` | the project's own checks and measurements |
| `signoff/` | sign-off configurations, the locked limits, the bumps and the open items |
| `doc/` | specification, interface reference, integration notes, design review, protocol models |
| `runs/` | the run table, the records of the runs that decided something, and the figures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `tests/` | inputs that the project's own checks are seen to fail on, and simulation harnesses |
