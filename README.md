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
routed lane (run `lane_route_04`).

**Status: not signed off.** The lane gives SIGNOFF PASS in a whole sign-off run (record
`lane_signoff_01`, commit `a1e7520`). The top is routed (record `top_route_01`) but still
has 104 router violations in the channel crossing, setup misses on the lanes' read rows
and a few slew misses, VDD drops 11.6% in the channel between the lane rows, and the
layout was made from an older top netlist than the committed RTL; its whole sign-off has not
run. The lanes-off simulation of the
final top netlist, flat timing across the levels and the top's IR drop are open. The
figures below name the run that gave each.

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `lane_signoff_01` |
| lane setup at SS, hold at FF | 0.943 ns, met | +54.5 ps, +10.5 ps | `lane_signoff_01` |
| lane clock skew, insertion, port skew | | 34 ps, 350 ps, 23 ps | `lane_signoff_01` |
| lane IR drop | 0.6% | 0.54% (3.8 mV), an estimate on the SRAM power figures | `lane_signoff_01` |
| top placed timing at SS | within 47 ps of the period | +29.7 ps WNS, 0 TNS | `top_place_03` |
| top setup at SS, routed | 0.943 ns | -9.3 ps, 3 endpoints (sign-off timing only) | `top_route_01` |
| top router violations | 0 | 104 | `top_route_01` |
| top IR drop | 1.8% | 11.6% on VDD, ideal supplies at every M9 pin (sign-off try) | `top_route_01` |
| top sign-off | SIGNOFF PASS | not run whole; open items in `signoff/pending` | |
| sparse throughput | 1.0 rows per cycle | 1.0 | bench `workload` |
| dense throughput | 0.5 rows per cycle | 0.985 | bench `workload` |
| spill W beats per cycle | 0.8 (specification) | 0.849 | bench `spill` |
| fill R beats per cycle | 0.8 (specification) | 0.825 | bench `spill` |
| mutants caught | 85% of 30, 70% of 20 | 90% and 85% | CI, top |
| look-ahead depth | 4 to 12 | 12 | specification, Levels |
| cells, lane (first synthesis, depth 8) | 26,000 estimated | 17,258 | `lane_place_01` |
| cells, lane (depth 12, deeper FIFOs) | | 19,418 | `lane_signoff_01` |
| cells, top (first synthesis) | 16,000 estimated | 34,158 | `top_place_01` |
| cells, top (lane boundary registers) | | 39,392 | `top_place_03` |
| starting utilization | 53% lane, 52% top | 52.9% lane, 51.97% top | `lane_place_01`, `top_place_03` |
| channels between lanes | at most 12 um | 10.854 and 11.070 um | `top_route_01` |
| SLVT share | at most 28% of cells | 0.6% lane, 8.4% top | `lane_place_01`, `top_place_01` |
| scan shift through every chain | passes | lane passes; top not run on the final netlist | `make checks-lane` |
| four-state reset simulation | passes | lane passes; top not run on the final netlist | `make checks-lane` |
| lanes-off simulation | passes | RTL passes; final netlist not run | `make lanes-off-rtl` |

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

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the reference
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
