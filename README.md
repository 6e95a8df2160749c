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

The routed top (run `top_route_05`, drawn by `make top-readme-picture`: the lanes in a
2x2 array, the top's M7 wires over them and the bands around them) and the routed lane
(run `lane_route_04`).

**Status: signed off by the sign-off command at both levels.** Both levels give SIGNOFF
PASS in whole runs of the committed RTL and scripts (records `lane_signoff_02` and
`top_signoff_01`), and the project's own checks pass on the final netlists. The single
command `make signoff`, which rebuilds both levels from a clean checkout and then runs
all of this, has not been run end to end; its parts were run one by one on the layouts
that it builds. The figures below come from the layouts of commit `b39318a` and name the
run that gave each. The RTL is frozen at commit `a8b2dcd` (the specification, section
RTL freeze, says what a later change needs).

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `lane_signoff_02` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `top_signoff_01` |
| lane setup at SS, hold at FF | met at 0.943 ns | +54.5 ps, +10.5 ps | `lane_signoff_02` |
| top setup at SS, hold at FF | met at 0.943 ns | +17.8 ps, +5.5 ps (+5.3 ps at SS) | `top_signoff_01` |
| flat timing between registers, every mode | met | +23.4 ps setup at SS, +11.0 ps hold at FF | `make flat-timing`, `top_route_05` |
| router violations | 0 | 0 at both levels | `lane_signoff_02`, `top_signoff_01` |
| lane IR drop | 0.6% | 0.54%, an estimate on the SRAM power figures | `lane_signoff_02` |
| top IR drop, from the bumps | 1.8% | VDD 0.74%, VDD_LANE 1.21%, VSS 1.40%, estimates on the SRAM power figures | `top_signoff_01` |
| power of the workload | | lane 49.9 mW, top with lanes 253.2 mW (an estimate) | `lane_signoff_02`, `top_signoff_01` |
| starting utilization | 53% lane, 52% top | 52.9%, 52.1% | `make measure-lane`, `make measure-top` |
| final utilization | | 58.7% lane, 54.3% top | `make measure-lane`, `make measure-top` |
| channels between lanes | at most 12 um | 10.854 and 11.070 um | `make measure-top` |
| SLVT share | at most 28% of cells | 1.6% lane, 2.7% top | placed netlists |
| clock at port registers, SS | | lane: skew 30.0 ps, insertion 352 ps; top: skew 47.0 ps, insertion 548 ps | `make measure-lane`, `make measure-top` |
| scan shift through all 20 chains | passes | passes on the final netlists | `make checks-top` |
| four-state reset simulation | no control output unknown | passes at both levels | `make checks-lane`, `make checks-top` |
| lanes-off simulation of the final netlist | passes | passes | `make checks-top` |
| sparse throughput | 1.0 rows per cycle | 1.0 | bench run `workload` |
| dense throughput | 0.5 rows per cycle | 0.985 | bench run `workload` |
| spill W and fill R beats per cycle | 0.8 (specification) | 0.849 and 0.825 | bench run `spill` |
| mutants caught | 85% of 30, 70% of 20 | top 90% and 85%, lane 90% and 95% | CI |
| coverage of lines and branches | 90% | top 99.9% and 99.7%, lane 100% | CI |
| look-ahead depth | 4 to 12 | 12 | specification, Levels |
| cells | about 120,000 | 4 x 19,418 + 41,083 = 118,755 synthesized | synthesis |

The lane's cells are 34% under the plan's estimate of 26,000 and the top's are more than
twice its 16,000; the specification (section Levels) says why.

## Open items

- `make signoff` has not been run from a clean checkout in one go.
- Flat timing is judged on paths between registers. Its port paths read -11.0 ps of setup
  at SS, because a flat session averages the lanes' registers (31 ps after the top's at
  SS) into the ports' reference; the top's sign-off judges the ports against its own
  registers and passes.
- Power and IR drop rest on the SRAMs' typical-only views, the specification's SRAM power
  figures and one power figure for each lane, so they are estimates.
- The top's DRC ran on the 353 of 1,764 windows that the command draws, and its rtl check
  rests on 20,000 random cycles for three compare points of the tile manager.
- Six mutants survive at the top and four at the lane, within the bars; the top's are
  listed with their reasons in the specification (section Mutants and coverage).

## Using the repository

The project needs the machine's `signoff` command (the sign-off), the ASAP7 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout,
ImageMagick for the README's picture, and the synthesis, layout, simulation and
equivalence tools that `tools/` names (see `tools/README.rst` for their versions and
which tool runs each step). The build folder is `build/`.

| command | what it does |
|---|---|
| `make ci` | the landing checks, which CI runs through `.ci/run` |
| `make lane-route`, `make lane-abstract` | the lane to GDS and its LEF and timing views |
| `make top-route` | the top to GDS, on the lane's views |
| `make signoff` | both levels from a clean checkout to GDS, sign-off of each, then the project's own checks |
| `make views` | the hand-off views: GDS, LEF, Liberty, netlists, SPEF, SDC and UPF |
| `make checks-lane`, `make checks-top` | scan shift, four-state reset and lanes-off simulations of the final netlists |
| `make flat-timing`, `make measure-top`, `make measure-lane` | flat timing and the layout and clock figures that sign-off leaves out |
| `make model` | the two protocol models (needs the Debian package rumur; not in CI) |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the
reference model's self-test, the lane through global placement, the equivalence of that
netlist with the RTL, `signoff run --early` on the placed lane and on the top's netlist,
the floorplan check and the SLVT share. `make signoff RECORD=--record` renews the sign-off
figures in `runs/signoff.csv`; the project's own figures go to `runs/measured.csv`.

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
| `doc/` | specification, interface reference, design review, protocol models |
| `runs/` | the run table, the records of the runs that decided something, and the figures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `tests/` | inputs that the project's own checks are seen to fail on, and simulation harnesses |
