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

The routed top and lane of the clean `make signoff` run of release 1.3 (record
`make_signoff_04`), drawn by `make top-readme-picture` and `make lane-readme-picture`: the
lanes in a 2x2 array, the top's M7 wires over them and the bands around them.

**This is release 1.3, and its figures come from commit `ef2a3b3`.** Release 1.3 takes
out power that the function does not need: every SRAM's clock is now gated by the
memory's own chip enable, so the workload's power of the top with its four lanes falls
from 253.8 mW to 206.9 mW, and the standard cells' share of it (the figure less the
SRAMs' fixed 101 mW) from 152.8 mW to 105.9 mW (30.7% lower, against a goal of
10%). The gain is the SRAM models' clock energy, which the kit's views charge on every
edge whatever the chip enable holds, so it is an estimate; the standard cells draw about
what they drew. The function, outline, pins and floorplan are release 1.2's, and every timing margin stays above its bar.
Both levels give SIGNOFF PASS in one `make signoff` from a clean checkout of that commit
(record `make_signoff_04`), with every own check passing. The same layouts pass the
release bars at both levels (`signoff run --release`, record `release_1_3`), and
`make views` builds the hand-off views from them and passes their check, in full and with
no hand step, at commit `6cfac06`, whose changes after `ef2a3b3` touch only the landing checks' equivalence job, the views' check
and the documents. Each figure below names the record or check that gave it.

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `make_signoff_04` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, the power goal among them | `make_signoff_04` |
| release bars, both levels | SIGNOFF PASS under `--release` | SIGNOFF PASS, 29 and 30 checks, the record check among them | `release_1_3` |
| power of the workload, top with its four lanes | at most 238.5 mW (standard cells' share 10% below release 1.2's 152.8 mW) | 206.9 mW, standard cells' share 105.9 mW (30.7% lower), an estimate on the kit's SRAM views | `make_signoff_04` |
| power of the workload, lane | | 40.1 mW (49.7 mW in release 1.2) | `make_signoff_04` |
| power breakdown against sign-off | within 2% | lane -0.56%, top -0.09% | `make power-breakdown` |
| lane setup at SS, hold at FF | at least +15 ps and +5 ps | +72.9 ps, +8.0 ps | `make_signoff_04` |
| top setup at SS, hold at FF | at least +15 ps and +5 ps in every mode | +16.4 ps, +12.3 ps (+27.9 ps at SS) | `make_signoff_04` |
| flat timing, every path and mode, SS and FF | at least +15 ps and +5 ps | +16.2 ps setup (+44.1 ps between registers), +10.6 ps hold | `make_signoff_04` |
| router violations | 0 | 0 at both levels | `make_signoff_04` |
| lane IR drop | 0.6% | VDD 0.44%, VSS 0.54%, estimates on the SRAM power figures | `make_signoff_04` |
| top IR drop, from the bumps | 1.8% | 1.13% on the worst net, an estimate on the SRAM power figures | `make_signoff_04` |
| die area, outline and pins | lane 18,800 to 19,200 um2, top 168,000 to 171,400 um2, as release 1.2 | 19,006 and 169,671 um2; outline, macros and every signal pin as release 1.2, the lane's LEF byte for byte | `make_signoff_04` |
| starting utilization | 53% lane, 52% top | 52.9%, 52.1% | `make measure-lane`, `make measure-top` |
| final utilization | | 58.6% lane, 54.7% top | `make measure-lane`, `make measure-top` |
| channels between lanes | at most 12 um | 10.854 and 11.070 um | `make measure-top` |
| SLVT share | at most 28% of cells | placed 1.3% lane, 3.1% top; final 1.6% and 9.3% | placed and final netlists |
| port register clock at SS, offset from the mean | at most 47.2 ps (sign-off) | lane 31.9 ps, top 17.6 ps; insertion 330 ps and 611 ps | `make_signoff_04`, `make measure-top` |
| spare cells | 1 to 3% of placed cells, groups 30 to 40 um apart | lane 330 (1.45%, 30 um), top 1,515 (1.99%, 35 um); every cell within 21.3 and 24.9 um of a group | `make measure-lane`, `make measure-top` |
| hand-off views read back | pins, model timing and supplies agree | pass at both levels in full `make views` at commit `6cfac06`; every port group of the models within 1.5 ps of the netlist at the top and within 1.2 ps in the lane but one (4.8 ps), bound 6 ps | `make views` |
| scan shift through all 20 chains | passes | passes on the final netlists, spare flops off the chains | `make checks-top` |
| four-state reset simulation | no control output unknown | passes at both levels | `make checks-lane`, `make checks-top` |
| lanes-off simulation of the final netlist | passes | passes | `make checks-top` |
| lane clock and `xfer_done` at the lane pins | as the interface reference states | 11 of 11 runs pass | `make lane-pins` |
| sparse throughput | 1.0 rows per cycle | 1.0 | bench run `workload` |
| dense throughput | 0.5 rows per cycle | 0.985 | bench run `workload` |
| spill W and fill R beats per cycle | 0.8 (specification) | 0.849 and 0.825 | bench run `spill` |
| mutants caught | 85% of 30, 70% of 20 | top 93% and 80%, lane 90% and 95% | `make_signoff_04` |
| coverage of lines and branches | 90% | top 99.9% and 99.9%, lane 100% | `make_signoff_04` |
| look-ahead depth | 4 to 12 | 12 | specification, Levels |
| cells | about 120,000 | 4 x 19,063 + 41,317 = 117,569 synthesized, and 4 x 330 + 1,515 = 2,835 spares | synthesis, `make measure-top` |

The lane's cells are 34% under the plan's estimate of 26,000 and the top's are more than
twice its 16,000; the specification (section Levels) says why.

## Changed in this release (since release 1.2)

- Power (specification, section Power). `make power-breakdown` breaks the workload's
  power of each level down by class, unit and threshold voltage from sign-off's own
  activity, parasitics and port loads, counts the placed cells by kind and gives each
  clock gate's enable duty (records `power_01` on release 1.2 and `make_signoff_04`). The
  SRAMs' Liberty clock energy was the largest share at both levels after the fixed
  figures, so each SRAM wrapper now gates its memory's clock with the chip enable
  (record `power_02`, design review PR-1 to PR-5). The gate is a strong one beside the
  SRAM's clock pin, fed where the pin was fed before, so the SRAM's clock comes as early
  as it did and hold repair puts 1,336 buffers into the lane, against 1,593 before. Leaving out the router's
  crosstalk cures on the nets over the lanes was tried and not taken (record `power_03`).
- Release 1.3 is built as a whole from `rtl/`: the metal-only stage of release 1.2, its
  base RTL and base layout checks and `eco/` have left the flow. The outline and the
  signal pins of both levels are held at release 1.2's, the lane's core by a fixed count
  of sites and rows and every pin by a table written from release 1.2's final DEFs
  (`make pin-tables`), so the LEF pins that the chip reads stay put.
- Hand-off views (release review RR-6 and RR-7). The lane's Liberty views are written
  from the sign-off's parasitics, as the top's are. The view check's timing bound is 6 ps,
  set from the measured spread of releases 1.2 and 1.3, after the one larger group of 1.2 (the hold of `cons_ready`) was
  traced to the router's reduction of early delays for inputs that switch together, which
  the views are now written without. Every view session stops on a parasitic annotation
  warning or a loaded net without parasitics. `make views` ran in full.

## Open items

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

Release 1.2 is commit `b18849b` (figures from `910b61a`), release 1.1 is commit `d0d142b`
(figures from `20fee7f`), and release 1.0 is commit `f465877` (figures from `53a427a`).
Each builds as it did: check out the commit, link `build/` to an empty folder, then
`make signoff` and `make views`. Release 1.2's `make signoff` rebuilds release 1.1's
layouts as its base and makes its metal-only change on them. Their records stay in
`runs/` (`make_signoff_03` and `release_1_2`, `make_signoff_02` and `release_1_1`,
`make_signoff_01` and `release_1_0`).

## Using the repository

The project needs the machine's `signoff` command (the sign-off), the ASAP7 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout,
ImageMagick for the README's picture, and the synthesis, layout, simulation and
equivalence tools that `tools/` names (see `tools/README.rst` for their versions and
which tool runs each step). The build folder is `build/`. The chip team's reference is
`doc/integration.rst`.

| command | what it does |
|---|---|
| `make ci` | the landing checks, which CI runs through `.ci/run` (19.1 minutes here on a fresh clone of commit `8a7728b` with an empty HOME; the commits after it change the README and a record only) |
| `make signoff` | both levels from a clean checkout to GDS, sign-off of each, then the project's own checks (68 minutes here on twelve jobs, with a landing check beside it) |
| `make views` | the hand-off views of both levels from the layouts and sign-off of `make signoff`: GDS, LEF, Liberty, netlists, SPEF, SDC resolved for every mode and corner, UPF, the check of the views and a manifest (10 minutes here with `-j 4`) |
| `make views-check-bad`, `make views-spef-bad` | the check of the views and the view sessions on damaged copies, each of which must fail |
| `make power-breakdown` | the workload's power of both levels by class, unit and threshold voltage, the census of placed cells and the clock gating, from the sign-off of `make signoff`; `make power-breakdown-bad` shows it failing |
| `make lane-route`, `make lane-abstract` | the lane to GDS and its LEF and timing views |
| `make top-route` | the top to GDS, on the lane's views |
| `make pin-tables` | the tables of pin positions of both levels, from a release's final DEFs (`PIN_RELEASE_BUILD`) |
| `make checks-lane`, `make checks-top` | scan shift, four-state reset and lanes-off simulations of the final netlists |
| `make lane-pins` | every testbench run with a monitor on the lanes' clock and transfer pins |
| `make flat-timing`, `make measure-top`, `make measure-lane` | flat timing and the layout and clock figures that sign-off leaves out |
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
