# Chizhou-ASQ

Chizhou-ASQ is the zero-compressed activation spill queue of one compute cluster of an
inference accelerator. It takes dense rows of 64 INT8 or FP8 activations from the
producer, stores only their nonzero bytes in four lane partitions, spills whole tiles to
the system cache over a 256-bit AXI4 master when the lanes fill, and returns the rows to
the consumer in request order. It is built in ASAP7 at 1.06 GHz (0.943 ns) as one top
level (`asq_top`) and one hardened lane partition (`asq_lane`) placed four times, with the
lanes on their own switchable rail.

![placed top](doc/images/asq_top_placed.png)
![routed lane](doc/images/asq_lane_routed.png)

The top after placement (run `top_place_03`, lanes as macros in a 2x2 array) and the
routed lane (run `lane_route_03`).

**Status: not signed off.** The lane is routed and passes every sign-off check but the
record of its figures. The top is placed; its clock tree, routing, GDS and sign-off are
open. The figures below come from commit `e961e54` and the runs named.

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at SS | 0.943 ns | lane routed: +56.4 ps setup, sign-off timing | `lane_route_03` |
| hold at FF | met | lane routed: +10.8 ps, sign-off timing | `lane_route_03` |
| top placed timing at SS | within 47 ps of the period | +29.7 ps WNS, 0 TNS | `top_place_03` |
| sparse throughput | 1.0 rows per cycle | 1.0 | bench `workload` |
| dense throughput | 0.5 rows per cycle | 0.985 | bench `workload` |
| spill W beats per cycle | 0.8 (specification) | 0.849 | bench `spill` |
| fill R beats per cycle | 0.8 (specification) | 0.825 | bench `spill` |
| look-ahead depth | 4 to 12 | 12 | specification, Levels |
| cells, lane (first synthesis, depth 8) | 26,000 estimated | 17,258 | `lane_place_01` |
| cells, lane (depth 12, deeper FIFOs) | | 19,418 | lane sign-off |
| cells, top (first synthesis) | 16,000 estimated | 34,158 | `top_place_01` |
| cells, top (lane boundary registers) | | 39,392 | `top_place_03` |
| starting utilization | 53% lane, 52% top | 52.9% lane, 51.97% top | `lane_place_01`, `top_place_03` |
| channels between lanes | at most 12 um | 10.806 and 11.070 um | `top_place_03` |
| SLVT share | at most 28% of cells | 0.6% lane, 8.4% top | `lane_place_01`, `top_place_01` |
| IR drop | 0.6% lane, 1.8% top | lane passes sign-off; top not run | lane sign-off |
| lanes-off simulation | passes | not run yet | |

The total at the chosen look-ahead depth is about 4 x 19,400 + 39,400 = 117,000 cells
against the plan's 120,000. The specification (section Levels) says why each level is
off its estimate.

## Using the repository

The project needs the machine's `signoff` command (the sign-off), the ASAP7 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout
and the synthesis, layout, simulation and equivalence tools that `tools/` names (see
`tools/README.rst` for their versions and which tool runs each step). The build folder
is `build/`.

| command | what it does |
|---|---|
| `make ci` | the landing checks, which CI runs through `.ci/run` |
| `make lane-place`, `make lane-route`, `make lane-abstract` | the lane through placement, routing and its views |
| `make top-place` | the top through placement |
| `make model` | the two protocol models (needs the Debian package rumur; not in CI) |

`make ci` runs `signoff run --only lock,design,bench,mutants` at both levels, the reference
model's self-test, the lane through global placement, the equivalence of that netlist
with the RTL, `signoff run --early` on the placed lane and on the top's netlist, the
floorplan check and the SLVT share.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and the staging SRAM model |
| `model/` | the Python reference model and the Murphi protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and view scripts |
| `upf/` | the two power domains |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface reference, design review, protocol models |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `tests/cases/` | inputs that the project's own checks are seen to fail on |
