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

The routed top and lane of the clean `make signoff` run of release 1.1 (record
`make_signoff_02`), drawn by `make top-readme-picture` and `make lane-readme-picture`: the
lanes in a 2x2 array, the top's M7 wires over them and the bands around them.

**This is release 1.1, and its figures come from commit `20fee7f`.** Both levels give
SIGNOFF PASS in one `make signoff` from a clean checkout of that commit (record
`make_signoff_02`), and every own check of that run passes: scan shift through all 20
chains, the four-state reset simulations, the lanes-off simulation of the final netlist
and flat timing over every path. The same layouts pass the release bars at both levels
(`signoff run --release`, record `release_1_1`), and `make views` builds the hand-off
views from them and passes their check. Each figure below names the record or check that
gave it. The RTL is frozen at commit `feea78b` (the specification, section RTL freeze,
says what a later change needs); release 1.1 changes no RTL.

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `make_signoff_02` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `make_signoff_02` |
| release bars, both levels | SIGNOFF PASS under `--release` | SIGNOFF PASS, 29 and 30 checks | `release_1_1` |
| lane setup at SS, hold at FF | met at 0.943 ns | +88.0 ps, +7.9 ps | `make_signoff_02` |
| top setup at SS, hold at FF | met at 0.943 ns | +18.5 ps, +13.6 ps (+33.3 ps at SS) | `make_signoff_02` |
| flat timing, every path and mode, SS and FF | met | +17.4 ps setup (+48.6 ps between registers), +12.4 ps hold | `make_signoff_02` |
| router violations | 0 | 0 at both levels | `make_signoff_02` |
| lane IR drop | 0.6% | VDD 0.49%, VSS 0.51%, estimates on the SRAM power figures | `make_signoff_02` |
| top IR drop, from the bumps | 1.8% | VDD 0.86%, VDD_LANE 1.21%, VSS 1.40%, estimates on the SRAM power figures | `make_signoff_02` |
| power of the workload | | lane 49.9 mW, top with lanes 255.0 mW (an estimate) | `make_signoff_02` |
| die area at RTL freeze | lane 18,800 to 19,200 um2, top 168,000 to 171,400 um2 | 19,006 and 169,671 um2, unchanged by the spares | `make_signoff_02` |
| starting utilization | 53% lane, 52% top | 52.9%, 52.1% | `make measure-lane`, `make measure-top` |
| final utilization | | 58.8% lane, 54.7% top | `make measure-lane`, `make measure-top` |
| channels between lanes | at most 12 um | 10.854 and 11.070 um | `make measure-top` |
| SLVT share | at most 28% of cells | 1.5% lane, 3.6% top | placed netlists |
| port register clock at SS, offset from the mean | at most 47.2 ps (sign-off) | lane 21.2 ps, top 35.0 ps; insertion 354 ps and 656 ps | `make_signoff_02`, `make measure-top` |
| spare cells | 1 to 3% of placed cells, groups 30 to 40 um apart | lane 330 (1.41%, 30 um), top 1,515 (2.00%, 35 um); every cell within 21.3 and 24.9 um of a group | `make measure-lane`, `make measure-top` |
| hand-off views read back | pins, model timing and supplies agree | pass at both levels, model within 25 ps of the netlist plus the extraction difference | `make views` |
| scan shift through all 20 chains | passes | passes on the final netlists, spare flops off the chains | `make checks-top` |
| four-state reset simulation | no control output unknown | passes at both levels | `make checks-lane`, `make checks-top` |
| lanes-off simulation of the final netlist | passes | passes | `make checks-top` |
| lane clock and `xfer_done` at the lane pins | as the interface reference states | 11 of 11 runs pass | `make lane-pins` |
| sparse throughput | 1.0 rows per cycle | 1.0 | bench run `workload` |
| dense throughput | 0.5 rows per cycle | 0.985 | bench run `workload` |
| spill W and fill R beats per cycle | 0.8 (specification) | 0.849 and 0.825 | bench run `spill` |
| mutants caught | 85% of 30, 70% of 20 | top 93% and 85%, lane 90% and 95% | `make_signoff_02` |
| coverage of lines and branches | 90% | top 99.9% and 99.9%, lane 100% | `make_signoff_02` |
| look-ahead depth | 4 to 12 | 12 | specification, Levels |
| cells | about 120,000 | 4 x 19,418 + 41,199 = 118,871 synthesized, and 4 x 330 + 1,515 = 2,835 spares | synthesis, `make measure-top` |

The lane's cells are 34% under the plan's estimate of 26,000 and the top's are more than
twice its 16,000; the specification (section Levels) says why.

## Closed in this release (changes since release 1.0)

- Spare cells for metal-only changes in both levels: a group of two NAND2, NOR2 and INV,
  an AOI22, OAI22, XOR2, AO22, buffer and scan flop with three tie cells on a 30 um grid
  in the lane and a 35 um grid in the bands and channels of the top, added after global
  placement (the specification, section ECO provision). Both levels were closed again
  with them; the top's setup rose from +12.0 to +18.5 ps.
- The hand-off SDC of every mode and corner is resolved on the final layout, with the
  budgets' reference pin named and nothing sourced, and `make views` checks the views
  against the layouts: pins, the Liberty models' port timing against the netlist, and the
  supplies against the UPF (the integration notes, section Check of the views).
- The testbench case of fills that start as a lane reset ends is back in the lanes_off
  run, at the minimum lane reset length and a longer one; it passes on the frozen RTL.
- Top placement leaves nets from input ports to repair; with the new lane views the
  unbuffered crossing rule had left `lane_iso_en` with 900 ps of slew at the clamps.
- The findings of the release review are in the design review, section Release review.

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
  models leave out the exceptions given with -through or -to. The Liberty models read the
  top's inputs up to 17 ps lower in setup than the netlist (their clock edge is ideal at
  the pin). Chip-level timing of the views in a chip netlist and LVS of the netlist with
  supply pins were not run.
- The spare cells are untried: no metal-only change has been made and signed off with
  them.

## Release 1.0

Release 1.0 is commit `f465877` (figures from `53a427a`, the same RTL and flow). It builds
as before: `git checkout f465877`, link `build/` to an empty folder, then `make signoff`
and `make views`. Its records stay in `runs/` (`make_signoff_01`, `release_1_0`).

## Using the repository

The project needs the machine's `signoff` command (the sign-off), the ASAP7 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout,
ImageMagick for the README's picture, and the synthesis, layout, simulation and
equivalence tools that `tools/` names (see `tools/README.rst` for their versions and
which tool runs each step). The build folder is `build/`. The chip team's reference is
`doc/integration.rst`.

| command | what it does |
|---|---|
| `make ci` | the landing checks, which CI runs through `.ci/run` (19 to 21 minutes here on a fresh clone with an empty HOME) |
| `make signoff` | both levels from a clean checkout to GDS, sign-off of each, then the project's own checks (68 minutes here on ten jobs) |
| `make views` | the hand-off views of both levels from the layouts and sign-off of `make signoff`: GDS, LEF, Liberty, netlists, SPEF, SDC resolved for every mode and corner, UPF, the check of the views and a manifest (10 minutes here with `-j 4`) |
| `make views-check-bad` | the check of the views on damaged copies, each of which must fail |
| `make lane-route`, `make lane-abstract` | the lane to GDS and its LEF and timing views |
| `make top-route` | the top to GDS, on the lane's views |
| `make checks-lane`, `make checks-top` | scan shift, four-state reset and lanes-off simulations of the final netlists |
| `make lane-pins` | every testbench run with a monitor on the lanes' clock and transfer pins |
| `make flat-timing`, `make measure-top`, `make measure-lane` | flat timing and the layout and clock figures that sign-off leaves out |
| `make model` | the two protocol models (needs the Debian package rumur; not in CI) |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the
lane pin check and its damaged inputs, the reference model's self-test, the lane through
global placement, the equivalence of that netlist with the RTL, `signoff run --early` on
the placed lane and on the top's netlist, the floorplan check, the spare checks on damaged
inputs and the SLVT share.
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
