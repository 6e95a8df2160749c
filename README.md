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

The routed top and lane of the clean `make signoff` run of release 1.6 (record
`make_signoff_08`), drawn by `make top-readme-picture` and `make lane-readme-picture`: the
lanes in a 2x2 array, the top's M7 wires over them and the bands around them.

**This is release 1.6, and its figures come from commit `5a35be3`.** Release 1.6 mends three
faults of the tile manager, restores what was weaker than required, and is laid out once for
all of it (record `make_signoff_08`):

- A request right behind the error row of its index's previous tile now reads the next tile of
  that index, where it got a second error row; a ready fill takes the slot that a running spill
  frees, so spill and fill take turns; and `LOST_TILES` agrees with the tiles answered with an
  error row when a spill's last write response meets a lane reset (record `faults_01`). Each has
  a testbench test that failed before the mend.
- The top's bumps are one array on the required 50 um pitch, 64 sites each feeding the rail
  under it, where two interleaved arrays held 128 (record `bumps_01`).
- `rst_n` and `ring_rst_n` are timed in shift as tester inputs, with their asynchronous
  exceptions in func and lanes_off only.
- Rows with at least 32 zero bytes anywhere move at one row per cycle, where two full lanes and
  two empty ones moved at 0.981: the lane's packer writes up to two words a cycle (record
  `throughput_01`).

The lane gives SIGNOFF PASS and the top SIGNOFF OPEN on the power goal alone, in one
`make signoff` from a clean checkout of that commit (record `make_signoff_08`). Both clock goals
are now met (442.8 ps insertion and 51.1 ps skew at SS), every own check passes but `make
power-breakdown`, which fails on the standard cells' goal as it must, and the hand-off views pass
their check (record `release_1_6`). **Open:** the power goal (206.81 mW against 202.7 mW, the
standard cells alone 82.56 mW against 78.5 mW) and the top's hold at FF, +2.8 ps against the
project's bar of +5 ps. Each figure below names the record or check that gave it.

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `make_signoff_08` |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks pass, the power goal open | `make_signoff_08` |
| release bars, both levels | SIGNOFF PASS under `--release` | lane SIGNOFF PASS, 28 checks; top SIGNOFF FAIL on its open power goal alone (28 checks pass), as it must while that goal is open | `release_1_6` |
| one row per cycle with at least half the bytes zero | 1.0 rows per cycle | 1.0 for every row with at least 32 zero bytes, worst layout of the `half_zero` run (0.981 in release 1.5) | bench runs `half_zero`, `workload` |
| bumps | one array on a 50 um pitch, each feeding the rail where it lies | 64 bumps 50 um apart: 20 `VDD`, 12 `VDD_LANE`, 32 `VSS` (128 in two interleaved arrays before) | `bumps_01` |
| resets in shift | timed as tester inputs | `rst_n` and `ring_rst_n` with the 3.0 ns budget and hold from 0; the shift mode passes at every corner (+4.03 ns setup at SS over all its paths) | `make_signoff_08` |
| top clock insertion at SS, mean over its registers | at most 455 ps (15% below release 1.4's 535 ps) | 442.8 ps (282.4 ps at FF) | `make clock-goal` |
| top clock skew at SS over its registers | at most 66 ps (release 1.3's) | 51.1 ps (40.9 ps at FF) | `make clock-goal` |
| hold cells, top with its four lanes | at most 10,239 (release 1.4's) | 4,601 + 4 x 785 = 7,741 | `make hold-goal` |
| hold cells, top and lane | at most 7,369 and 1,336 | 4,601 and 785 | `make measure-top`, `make measure-lane` |
| standard cells alone, top with its four lanes | at most 78.5 mW (5% below release 1.3's 82.66 mW) | 82.56 mW, **open** (80.48 mW in release 1.5) | `make power-breakdown` |
| power of the workload, top with its four lanes | at most 202.7 mW | 206.81 mW, **open**; estimates on the kit's SRAM views | `make_signoff_08` |
| power of the workload, lane | | 40.30 mW | `make_signoff_08` |
| power breakdown against sign-off | within 2% | lane -0.54%, top -0.09% | `make power-breakdown` |
| lane setup at SS, hold at FF | at least +15 ps and +5 ps | +118.9 ps, +9.3 ps | `make_signoff_08` |
| top setup at SS, hold at FF | at least +15 ps and +5 ps in every mode | +32.1 ps, +2.8 ps at FF, **under the hold bar** (+27.5 ps at SS) | `make_signoff_08` |
| flat timing, every path and mode, SS and FF | at least +15 ps and +5 ps | +31.0 ps setup, +12.0 ps hold | `make_signoff_08` |
| router violations | 0 | 0 at both levels | `make_signoff_08` |
| lane IR drop | 0.6% | 0.37% on the worst net (`VSS`), an estimate on the SRAM power figures | `make_signoff_08` |
| top IR drop, from the bumps | 1.8% | 1.68% on the worst net (`VSS`; `VDD` 1.25%, `VDD_LANE` 1.61%), an estimate on the SRAM power figures | `make_signoff_08` |
| die area, outline and pins | as release 1.5 | 19,006 and 169,671 um2; every pin statement and macro placement as release 1.5 | `make_signoff_08` |
| starting utilization | 53% lane, 52% top | 53.4%, 52.1% | `make measure-lane`, `make measure-top` |
| final utilization | | 59.1% lane, 54.3% top | `make measure-lane`, `make measure-top` |
| channels between lanes | at most 12 um | 10.854 and 11.070 um | `make measure-top` |
| SLVT share | at most 28% of cells | placed 1.8% lane, 2.7% top; final 1.9% and 7.4% | placed and final netlists |
| port register clock at SS, offset from the mean | at most 47.2 ps (sign-off) | lane 18.3 ps, top 27.0 ps | `make measure-lane`, `make measure-top` |
| clock slew at TT | at most 60 ps (sign-off) | 42.9 ps at the top, 31.1 ps in the lane | `make_signoff_08` |
| spare cells | 1 to 3% of placed cells, groups 30 to 40 um apart | lane 330 (1.45%), top 1,515 (2.31%) | `make measure-lane`, `make measure-top` |
| hand-off views read back | pins, model timing and supplies agree | every check passes at both levels; the top's model timing within 2.8 ps of the netlist (`axi_awready` setup at SS), bound 6 ps | `make views` |
| equivalence of the top's placed netlist | a verdict | EQUIVALENT | `make top-equiv` in `make signoff` |
| scan shift through all 20 chains | passes | passes on the final netlists | `make checks-top` |
| four-state reset simulation | no control output unknown | passes at both levels | `make checks-lane`, `make checks-top` |
| lanes-off simulation of the final netlist | passes | passes | `make checks-top` |
| sparse throughput | 1.0 rows per cycle | 1.0 | bench run `workload` |
| dense throughput | 0.5 rows per cycle | 1.0 | bench run `workload` |
| spill W and fill R beats per cycle | 0.8 (specification) | 0.849 and 0.825 | bench run `spill` |
| mutants caught | 85% of 30, 70% of 20 | top 93% and 75%, lane 90% and 95% | `make_signoff_08` |
| coverage of lines and branches | 90% | top 99.9% and 99.9%, lane 100% | `make_signoff_08` |
| look-ahead depth | 4 to 12 | 12 | specification, Levels |
| cells | about 120,000 | 4 x 19,434 + 41,227 = 118,963 synthesized, and 4 x 330 + 1,515 = 2,835 spares | synthesis, `make measure-top` |

The lane's cells are 25% under the plan's estimate of 26,000 and the top's are more than
twice its 16,000; the specification (section Levels) says why.

## Changed in this release (since release 1.5)

- Tile manager (record `faults_01`; interface reference, sections Producer port, Consumer port
  and Lost marking). The head's lookup waits while a last or error row of the same index is
  still in the consumer port. A ready fill holds the producer off the free slots, during a
  running transfer only while at most two are free, so a slot that a running spill frees goes
  to the fill and the producer waits only when slots are scarce (design review FR-1 found the
  first form of this mend stalling the producer with 11 slots free). A spill's last write
  response no longer retires its in-flight entry while the lane reset is up or once the entry is
  marked lost.
- Lane (record `throughput_01`; specification, sections Bank arbiter and Throughput). The packer's
  buffer has three words, and its two oldest are offered to the banks, so the packer makes up a
  cycle that a refill read took. The interface reference's throughput condition is now the
  requirement's, at least 32 zero bytes in every row wherever they lie. The lane's M5 straps
  stand every 2.7 um instead of 5.4 um, because with the new placement a row end at a value
  bank's halo, fed from one side, drew 0.63% of drop against the lane's 0.6%.
- Top power grid (record `bumps_01`; specification, section Power grid and IR drop; integration
  notes, section Supplies and bumps). One array of 64 bumps on the 50 um pitch: 20 `VDD`,
  12 `VDD_LANE` and 32 `VSS`, with M9 bundles alternating every third of the pitch.
- Constraints (specification, section Modes). In shift `rst_n` and `ring_rst_n` have the
  tester's 3.0 ns budget and a minimum input delay of 0. The paths from each pin into its own
  synchronizer's two flops have no hold or removal check there, because the bypass leaves those
  flops driving nothing; `make reset-bypass-proof` proves the bypass, and `make checks-bad-top`
  shows it failing on a swapped bypass.
- Top clock tree (record `clock_03`). With this release's placement the tree builder came 30 to
  55 ps deeper. Clock gates are now copied until their registers span at most 100 um, since the
  builder balances every branch against the deepest gated one, and `LANE_CLOCK_INSERTION`
  follows the lane's new tree (272 ps).
- Testbench: new cases in the order, spill and resets runs, and a twelfth run, `half_zero`
  (specification, section Testbench runs). The documents were corrected in twelve places where
  they were false or left a reader to guess (interface reference and integration notes).
- `eco/` keeps release 1.2's metal-only change (its patch, checksums and stage scripts), outside
  the build and CI; it runs at commit `910b61a`.

## Changed since release 1.6

- Testbench: the `ring` run sends a request, or another node's packet, in the cycle after
  the last byte of a request that is still open, and checks that the open request is
  answered with its own address and value (specification, section Testbench runs). The RTL
  and the release figures are unchanged.

## Open items

- The standard cells alone, 82.56 mW against the goal of 78.5 mW, and with them the top's
  `power_mw` of 206.81 mW against 202.7 mW. Four attempts, each on its own share, took the
  standard cells from 82.66 to 80.48 mW in releases 1.4 and 1.5 (fewer hold cells, two lane
  trees, the top's tree); this release adds 0.27 mW in each lane for the packer's third entry and
  second write, and its workload's dense traffic moves at one row per cycle where it moved at
  0.985 (records `power_04`, `clock_02` and `make_signoff_08`; pending rows
  `asq_top:goals:power_mw` and `standard_cells_mw`).
- The top's hold at FF is +2.8 ps, positive but under the bar of +5 ps that release 1.5 met, on
  a scan path from `u_write_dist.head_data[26]` to a producer skid entry; the layout's own
  extraction, on which its last repair aims at 12 ps, reads it at +12.1 ps (record
  `make_signoff_08`; pending row `top_hold_ff_ps`).
- The top's IR drop on `VSS` is 1.68% of its 1.8% with 32 `VSS` bumps, and with the lane's 0.37%
  the levels take 2.05% of the 2.4% budget. Other shares of the 64 sites among the rails were not
  tried (record `bumps_01`).
- The tree builder's depth moves by tens of picoseconds between layouts that differ in
  placement or in the names and places of the gate copies (records `clock_02` and `clock_03`), so
  a change of the lane's views or of the copies can move the top's insertion and skew by as
  much; the flow stops only on the lanes' balance.
- The lane's tree with LVT `ICGx2` gates would be about 60 ps shallower, but on the lane's grid of
  release 1.5 its static IR drop reached 0.67% against 0.6% in the column beside the value banks
  (record `clock_02`); it was not tried on the denser M5 grid of this release.
- The first W beat after an AW comes 3 cycles after the handshake, not 2, when R takes the same
  staging SRAM; the testbench's runs never produced that case, so only the 2-cycle figure was
  seen at the ports (interface reference, section Bursts).
- The top's equivalence ends without a verdict on a faulty netlist, so it cannot tell a fault
  from a search that does not end; both fail.
- Power and IR drop rest on the SRAMs' typical-only views, fixed SRAM power figures and one
  power figure for each lane, so they are estimates, and the paths through the SRAMs are
  timed on typical views with a larger derate.
- The sign-off's DRC ran on 353 of the top's 1,764 windows and 40 of the lane's 196, as
  the command draws them. ASAP7 has no LVS deck, so LVS traces metal to the cells' pins.
- Seven mutants survive at the top and four in the lane, within the bars; the lane pin check
  catches two of the top's. Two are new in the lane's packer logic: bank 0's write enable held
  through the second word, which no port can see, and the second word's grant when both words
  want one bank, which needs a tile boundary that no run reached. The fill scan's pointer stuck
  at 0 (release review RR-8) still needs a better test. Each survivor is listed with its reason
  in the specification (section Mutants and coverage).
- A ring access in flight at a core reset can still be performed after the reset, so a
  write of `CONTROL.enable` outstanding at `rst_n` would open the ports with `SPILL_BASE`
  at 0 (release review RR-9). The interface reference forbids it to software (section
  Bring-up), and no testbench case covers it.
- The gated SRAM clocks are not proven equal to the ungated ones by a proof of their own;
  the testbench, the netlist simulations and sign-off's equivalence of netlist and RTL cover
  them (design review PR-4).
- The hand-off views have no timing model of the lanes_off and shift modes, and the models
  leave out the exceptions given with -through or -to. Chip-level timing of the views in a
  chip netlist and LVS of the netlist with supply pins were not run.

## Earlier releases

Release 1.5 is commit `2392d06` (figures from `b9bc770`, records `make_signoff_07` and
`release_1_5`). Release 1.4 is commit `5e1f75b` (figures from `e8df238`, records `make_signoff_06` and
`release_1_4`). Release 1.3 is commit `2976998` (figures from `ef2a3b3`), release 1.2 is commit `b18849b`
(figures from `910b61a`), release 1.1 is commit `d0d142b` (figures from `20fee7f`), and
release 1.0 is commit `f465877` (figures from `53a427a`).
Each builds as it did: check out the commit, link `build/` to an empty folder, then
`make signoff` and `make views`. Release 1.2's `make signoff` rebuilds release 1.1's
layouts as its base and makes its metal-only change on them; that change's patch, checksums and
stage scripts are also kept in `eco/`, outside the build. Their records stay in
`runs/` (`make_signoff_07` and `release_1_5`, `make_signoff_06` and `release_1_4`, `make_signoff_04` and `release_1_3`, `make_signoff_03` and `release_1_2`,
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
| `make ci` | the landing checks, which CI runs through `.ci/run` (23.8 minutes on a fresh clone of commit `593dc72` with an empty HOME, beside a `make signoff`) |
| `make signoff` | both levels from a clean checkout to GDS, sign-off of each, then the project's own checks, the hold cell and clock goals, the reset bypass proof and the top's equivalence (66.8 minutes here on ten jobs beside one trial) |
| `make views` | the hand-off views of both levels from the layouts and sign-off of `make signoff`: GDS, LEF, Liberty, netlists, SPEF, SDC resolved for every mode and corner, UPF, the check of the views and a manifest (15 minutes here with `-j 4` beside other runs) |
| `make views-check-bad`, `make views-spef-bad` | the check of the views and the view sessions on damaged copies, each of which must fail |
| `make power-breakdown` | the workload's power of both levels by class, unit and threshold voltage, the standard cells alone against their goal, the census of placed cells and the clock gating, from the sign-off of `make signoff`; `make power-breakdown-bad` shows it failing |
| `make hold-census` | the hold cells of both levels by the path they serve, what those paths needed, and both clock trees at SS and FF; `make hold-census-bad` shows it failing |
| `make lane-route`, `make lane-abstract` | the lane to GDS and its LEF and timing views |
| `make top-route` | the top to GDS, on the lane's views |
| `make pin-tables` | the tables of pin positions of both levels, from a release's final DEFs (`PIN_RELEASE_BUILD`) |
| `make checks-lane`, `make checks-top` | scan shift, four-state reset and lanes-off simulations of the final netlists, and at the top the proof of the reset synchronizers' bypass (`make reset-bypass-proof`); `make checks-bad-top` shows each failing on a damaged input |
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
| `eco/` | release 1.2's metal-only change (patch, checksums and its stage's scripts), outside the build and CI; they run at commit `910b61a` |
