# Cluster classifier

The cluster classifier is the pileup-rejection stage of an endcap trigger
sector ASIC in sky130hd at 80.16 MHz. Each of its four lanes takes one 64-bit
cluster word per cycle, corrects the cluster energy for pileup with the
rolling density of its eta-phi bin, scores it with an EM-like and a hadronic
boosted-tree ensemble, compares the score with a cut chosen by eta, density
and class, and returns a 32-bit decision record exactly 12 cycles later. The
lane is one hardened partition placed four times around a spine that holds
the six SRAMs (four density memories and two copies of the model memory), the
APB register block and the pipeline stations.

![Routed top level](doc/images/classifier_routed.png)

The picture shows the routed top of run top-29 after its ECO round (flow of
commit 732ef59, from the clock tree of the build that made top-27, which
started from an empty build folder; release-2 rebuilt it from a clean
checkout with the same sign-off figures): the four lane abstracts in a 2x2
grid, the two SRAM rows in the spine and the top's own routing in the bands
between them. The routed lane (lane-18, which this build, release-1 and
release-2 rebuilt with the same figures) and the top's placement are in
`doc/images` beside it.

## Status

Both levels are **signed off**. Both levels are synthesized at
full size from the frozen RTL, placed on their designed floorplans with full
scan, given their clock trees (the stock tree inside the lane, the scripted
H-tree with matched subtrees at the top) and routed to a GDS.

- Lane: rebuilt from its RTL with the figures of lane-18 (the ECO round on
  lane-17). Its whole `signoff run signoff/lane.toml` ends **SIGNOFF PASS**
  with 28 checks passing, its record check included (setup 0.052 ns, hold
  0.040 ns, no slew or capacitance miss, drc, lvs, antenna, mutants 30/30
  and 20/20).
- Top (run top-29 with its ECO round): its whole `signoff run
  signoff/classifier.toml --record` ends **SIGNOFF PASS** with 30 checks
  passing: setup 0.234 ns, hold 0.045 ns, output setup 2.300 ns, no slew,
  capacitance or fanout miss at any corner, clock pin slew 124.5 ps
  (limit 150), no antenna net, routing, drc, lvs, ir (0.285%), power
  (134 mW), mutants 30/30 and 20/20 and levels. runs/signoff.csv holds this
  layout's figures. Three changes took top-27's 9 slew pins to none:
  - the strips between the lanes' outer edges and the die edge are closed
    to routing (`flow/classifier/die_margins.tcl`); top-27's six long spans
    ran there on met1, where no repeater can stand;
  - the two pclk root wires are routed with the H-tree on met4 and met5
    (`flow/classifier/htree_route.tcl`); the main global route had sent the
    repeater's wire round the north-west SRAM;
  - the ECO round (`make eco-classifier`) repairs slew with a 10% margin on
    the routed layout's extraction; on top-29 it resized one buf_6, whose
    net was routed round the mouth of the channel beside that SRAM, to
    buf_12, and routed two nets clean.
- Earlier ECO rounds on the routed top (top-11, top-12, top-22, and top-25
  on top-24), each on a layout with a hundred and more misses, did not
  converge or made timing worse; top-22's and top-25's routes stopped with
  router violations at SRAM edges. top-29's round changed two nets.
- A trial that held the APB block and the stations at the ends of the centre
  channel, as the plan places them, overflowed the global route in the west
  margin (top-20) and was taken out of the flow.

The RTL is frozen at commit 890cdaf. Later RTL changes need a reason from a
report, a review or a failing test. The top's outline is fixed at a die of
2,447.20 x 2,448.00 um (the specification, section Floorplan).

## Targets and measured results

Figures come from the runs named in the table; the records are in `runs/`.
SRAM timing rests on the macros' typical view with a 10% derate, and the
top's timing in the flow rests on the lane's abstract, so both are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 320 decisions per us | 320.64 | bench `test=workload` |
| West-to-east latency | at most 16 cycles, equal in all lanes | 12, spread 0 | bench `test=workload` |
| Lane size at 6 trees per ensemble | about 18,000 cells (36,000 in the locked limits) | 21,413 cells synthesized, 19,222 without buffers and ties | trial synthesis, lane-18 sign-off |
| Top's own size | about 14,000 cells | 11,268 cells (10,406 without buffers and ties) | trial synthesis |
| Lane setup, slow corner, extracted | not negative | 0.052 ns | lane-18 sign-off |
| Lane hold, extracted | not negative | 0.040 ns fast | lane-18 sign-off |
| Lane slew, capacitance, port buffers | Liberty's limits | none over; both `scan_in` ports buffered (buf_16) | lane-18 sign-off |
| Top setup and hold, extracted | not negative | setup 0.234 ns (slow), output paths pass (2.300 ns); hold 0.045 ns (fast) | top-29 sign-off |
| Top slew and capacitance | 0.75 ns and Liberty's limits | none over at any corner (worst slew 0.493 ns slow, at an SRAM address pin); clock pin slew 124.5 ps at typical (limit 150) | top-29 sign-off |
| Top power on the workload | reported | 134 mW, each lane at the 12.25 mW of its own run | top-29 sign-off |
| H-tree on met4 and met5 | only, drops to the buffer pins aside | missed: `htree_trunk_1_net` leaves its met5 route for 82.8 um of met3 in the spine's centre band, and `htree_centre_east_net` runs 10.1 um on met1 between two of its load pins (10 um allowed); the other six nets drop at most 7.6 um | `make htree-layers`, top-29 |
| Lane starting utilization | 50% | 51.8% with a tie cell for each load | lane-14 placement |
| Top starting utilization, flat measure | 46% | 46.9% | `make check-floorplan`, the placement of top-27 and top-29 |
| Channel between west and east lanes | at most 25 um | 24.84 um | `make check-floorplan`, the placement of top-27 and top-29 |
| Clock insertion from the pin to any flop | at most 6.0 ns | 4.481 to 5.047 ns at the slow corner (2.487 to 2.795 typical, 1.665 to 1.870 fast), registers and SRAM clock pins of both levels | `make clock-report`, top-29 |
| Skew across both levels | at most 0.7 ns | 0.566 ns slow, 0.308 ns typical, 0.205 ns fast | `make clock-report`, top-29 |
| Spread at the four lane clock pins | at most 0.15 ns | 0.111 ns slow, 0.059 ns typical, 0.041 ns fast, routed, from both `make clock-report` and `make tap-arrival` | top-29 |
| Hold on lane-to-spine and spine-to-lane paths, both corners | not negative | lane to spine 0.107 ns, spine to lane 0.120 ns (fast, both modes); setup 8.136 and 5.667 ns (slow); whole design: hold 0.038 ns fast, setup 0.234 ns slow | `make flat-timing`, top-29 |
| Hold buffer area | under 8% of cell area | 0.15%, the top's own share 0.69% | `make hold-area`, top-29 |
| Static IR drop | 1% lane, 2% top (3% in all) | lane 0.009% (0.16 mV); top 0.285% (5.13 mV), fed at the 176 met5 strap ends of each net | lane-18 and top-29 sign-off |
| Lane power on the workload | reported | 12.25 mW (6.18 mW of it clock) | lane-18 sign-off |
| Coverage | 90% of lines and branches | 99.7% and 99.3% (the empty default of the APB register decode is missed); the check passes in CI | earlier coverage run on the frozen RTL; `make test` |
| Mutants caught, lane and top | 26 of 30 and 14 of 20 | lane 30/30 and 20/20 with the lane testbench (29/30 and 18/20 without it); top 30/30 and 19/20 or 20/20 | `make test` |
| No control output unknown after reset | four-state RTL simulation | passes | `make four-state` |
| Every scan chain shifts | full scan, 12 chains, none mixing clocks | 12 of 12 flushed | `make scan-shift` on the routed lane and top-29 |

## Using the repository

The project needs these tools, which it finds on the machine and does not
carry: the `signoff` command (the project's sign-off; only its SIGNOFF PASS
signs a level off), OpenROAD and OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, KLayout, the sky130A PDK at
`$PDK_ROOT` with sky130_fd_sc_hd, its OpenRCX rules and the sky130 SRAM
macros, Python 3, and rumur (Debian package) for `make model`.

| Command | What it does |
|---|---|
| `make test` | the CI test: case regeneration check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane through global placement with its checks, `signoff run --early` at both levels, the floorplan check and its negative test |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` at each level and every check below on the final layouts (`scripts/signoff_all.sh`) |
| `make views` | the hand-off views of both levels in `build/views`: GDS, LEF, Liberty per corner, netlist, SPEF per corner and the SDC of each mode |
| `make model` | the Murphi model check of the density pipeline (outside CI) |
| `make trial` | trial synthesis of the lane at 6 to 10 trees and of the top |
| `make place-lane`, `make cts-lane`, `make route-lane`, `make finish-lane`, `make eco-lane` | the lane by stage: synthesis to placement, clock tree, routing, fill and GDS, and the ECO on the routed lane (variant `eco`) |
| `make abstract-lane` | the lane's LEF and one Liberty file per corner, each in a session of its own, from the final lane and that corner's parasitics |
| `make place-classifier`, `make cts-classifier`, `make route-classifier`, `make finish-classifier`, `make eco-classifier` | the top by stage; the tree stage builds the H-tree; the ECO on the routed top (variant `eco`) |
| `make power-sources` | writes the top's supply feed points, the met5 strap ends at the west and east edges, into `signoff/classifier.toml` |
| `make pictures` | the layout pictures in `doc/images` |
| `make spef` | OpenRCX parasitics of both final layouts, one file per corner |
| `make check-floorplan`, `make check-floorplan-negative` | floorplan and scan targets on the placed databases, and the check's failure on a wrong routing layer |
| `make flat-timing`, `make flat-timing-negative` | flat timing of both levels with each lane's parasitics on its instance, worst setup and hold on lane-to-spine and spine-to-lane paths, and the check's failure on a delayed lane clock |
| `make clock-report`, `make clock-report-negative` | clock insertion and skew across both levels and the spread at the lane clock pins, at every corner, and the check's failure on a delayed lane clock |
| `make tap-arrival`, `make tap-arrival-negative` | the H-tree's arrival at each lane clock pin, one corner per session, and the report's failure on a lengthened leg |
| `make htree-layers`, `make htree-layers-negative` | the H-tree's trunk, crossbar and legs on met4 and met5 only, and the check's failure on a leg moved to met2 |
| `make hold-area`, `make hold-area-negative` | hold cell area of the whole design against the 8% limit, with the top's own share, and the check's failure on a lane with 15% hold cells |
| `make four-state`, `make four-state-negative` | the four-state reset simulation in Icarus, and its failure without `rst_n` |
| `make scan-shift`, `make scan-shift-negative` | a pattern flushed through every chain of both levels, and its failure on a broken chain |

CI runs `.ci/run`, which installs what the tests use and calls `make test`.
`build/` holds every result and is not committed.

The SDCs source `sdc.tcl` of the `signoff` command, which sets the port
budgets against the mean clock arrival. An integrator without that command
must replace those lines with fixed delays.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | the self-checking testbench, the cases that `model/make_cases.py` generates, and the benches of the scan and four-state checks |
| `model/` | the bit-exact reference model, the case generator and the Murphi model |
| `constraints/` | SDC per level and mode |
| `flow/` | the Tcl flow on OpenROAD-flow-scripts: shared scripts in `flow/lib`, settings, pins, macros, grid, H-tree and routing hooks per level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the specification, the interface note, the design review, the model check note and the layout pictures |
| `runs/` | the run table and a record of every run that decided something |

## Open items

Every miss below stands in `signoff/pending` with its figure.

- The repairs on the global route move each of their repeaters that lands
  over a lane to the nearest free row, up to 1,000 um away, so a net can
  end up longer than the repair judged it.
- The global route still sends some nets round the crowded band above the
  north-west SRAM and the mouth of the channel beside it: in top-29 a
  247 um net was routed 1,364 um and missed the slew limit until the ECO
  round resized its driver, and nets from the west margin to lane 0's
  inputs take the spine round that SRAM. The ECO round mends what sign-off
  finds over the limits on the routed layout; it was run only on layouts
  with one net to mend (top-29) or with a hundred and more (top-12, top-22,
  top-25, which did not converge: top-25's route stopped at 3 router
  violations at `u_density3`'s SRAM edge).
- `make signoff` ran from a clean checkout of 4a47e49 (release-3, 103
  min): both levels end SIGNOFF PASS with the figures of lane-18 and
  top-29, and 13 of its 14 steps pass; `htree-layers` fails as below.
  release-2 (732ef59) gave the same layouts and also failed `hold-area`,
  whose log lookup was fixed in 03d2d29.
- `make htree-layers` fails on top-29: `htree_trunk_1_net` leaves its own
  met5 route for 82.8 um of met3 in the spine's centre band (x 719 to
  802 um), and `htree_centre_east_net` runs 10.1 um on met1 between two of
  its load pins at the crossbar's east end (`htree_leg_north_east/A` and
  `htree_delay_east_6/A`), against the 10 um that the check allows a drop. There the trunk
  shares the met5 gap that the grid leaves between its straps with the
  crossbar and the met5 wires of seven other nets; why the router took met3
  for that stretch was not read further. Keeping the other nets' global
  routes off the H-tree's own met4 and met5 guide boxes (top-30, not kept)
  left 26.7 um there and cost setup (0.107 ns against 0.234 ns).
  The clock targets that the tree serves (insertion, skew, lane pin
  spread) pass.
- The top's clock tree was balanced against the clock arrival of the lane
  built in the same run; the routed pair meets the skew and spread targets
  (table above).
- The flow times the free `scan_en` against half a period. Those paths do
  not exist in sign-off's functional mode, but they fill the flow's own slack
  lines (about -1.8 ns at the top, -0.5 ns in the lane).
- Timing-driven global placement of the top stopped in its virtual repair
  once `scan_en` was free, and the top places without it.
- `apb_presetn` enters the `clk` domain through its own synchronizer and is
  bounded by its 16 ns APB budget plus one `clk` period, with no hold check.
- One mutant of the top survives the sign-off draw (or is set aside, from run
  to run): it changes the broadcast bus address only while its valid is low,
  which the specification leaves undefined (section Sign-off). The lane's
  three survivors of the top's testbench are caught by the lane testbench
  (`tb/lane_tb.sv`).
- The hand-off views' Liberty of the top leaves out the SDC's derates, which
  OpenSTA's timing-model writer drops, and rests on the SRAMs' typical view.
