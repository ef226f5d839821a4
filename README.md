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

The picture shows the routed top of run top-27, built from an empty build
folder with the flow of commit d0a7feb: the four lane abstracts in a 2x2
grid, the two SRAM rows in the spine and the top's own routing in the bands
between them. The routed lane (lane-18, which this build and release-1
rebuilt with the same figures) and the top's placement are in `doc/images`
beside it.

## Status

The top is **not signed off**; the lane is. Both levels are synthesized at
full size from the frozen RTL, placed on their designed floorplans with full
scan, given their clock trees (the stock tree inside the lane, the scripted
H-tree with matched subtrees at the top) and routed to a GDS.

- Lane: rebuilt from its RTL with the figures of lane-18 (the ECO round on
  lane-17). Its whole `signoff run signoff/lane.toml` ends **SIGNOFF PASS**
  with 28 checks passing, its record check included (setup 0.052 ns, hold
  0.040 ns, no slew or capacitance miss, drc, lvs, antenna, mutants 30/30
  and 20/20).
- Top (run top-27, from an empty build folder): the flow now repairs slew,
  capacitance and setup on the global route's parasitics with wires split
  at 700 um, again after the antenna diodes, and makes the clock buffer
  twins and the pclk root repeater itself. Its whole `signoff run
  signoff/classifier.toml --record` ends SIGNOFF OPEN with 29 checks
  passing and only **electrical** open: 9 pins over the specification's
  0.75 ns slew at the slow corner (0.871 ns worst), none at typical or
  fast, on seven long nets (Open items). Setup 0.148 ns, hold 0.006 ns,
  clock pin slew 123.6 ps, no antenna net, routing, drc, lvs, ir (0.285%),
  power (134 mW), mutants and levels pass. runs/signoff.csv holds this
  layout's figures. top-24, without the split, had 33 slew pins open
  (1.071 ns worst). Release-1's top had four
  checks open (736 slew pins, setup -0.201 ns, 2 antenna nets, clock slew on
  5 pins).
- ECO rounds on the routed top (top-11, top-12, top-22, and top-25 on
  top-24) did not converge or made timing worse; top-22's and top-25's
  routes stopped with router violations at SRAM edges. The top's final
  layout is the flow's own.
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
| Top setup and hold, extracted | not negative | setup 0.148 ns (slow), output paths pass (2.251 ns); hold 0.006 ns (fast) | top-27 sign-off |
| Top slew and capacitance | 0.75 ns and Liberty's limits | 9 pins over the slew limit at the slow corner (0.871 ns worst), none at typical or fast; no capacitance miss; clock pin slew 123.6 ps at typical (limit 150) | top-27 sign-off |
| Top power on the workload | reported | 134 mW, each lane at the 12.25 mW of its own run | top-27 sign-off |
| H-tree on met4 and met5 | only, drops to the buffer pins aside | every net on met4 and met5; `htree_centre_east_net` drops 10.1 um on met1 at a buffer pin, over the check's 10 um; the others at most 7.1 um | `make htree-layers`, top-27 |
| Lane starting utilization | 50% | 51.8% with a tie cell for each load | lane-14 placement |
| Top starting utilization, flat measure | 46% | 46.9% | `make check-floorplan`, top-27's placement |
| Channel between west and east lanes | at most 25 um | 24.84 um | `make check-floorplan`, top-27's placement |
| Clock insertion from the pin to any flop | at most 6.0 ns | 4.468 to 5.105 ns at the slow corner (2.479 to 2.817 typical, 1.660 to 1.868 fast), registers and SRAM clock pins of both levels | `make clock-report`, top-27 |
| Skew across both levels | at most 0.7 ns | 0.638 ns slow, 0.339 ns typical, 0.208 ns fast | `make clock-report`, top-27 |
| Spread at the four lane clock pins | at most 0.15 ns | 0.101 ns slow, 0.054 ns typical, 0.039 ns fast, routed, from both `make clock-report` and `make tap-arrival` | top-27 |
| Hold on lane-to-spine and spine-to-lane paths, both corners | not negative | lane to spine 0.102 ns, spine to lane 0.126 ns (fast, both modes); setup 7.990 and 4.885 ns (slow). The whole design misses hold by 0.006 ns at the fast corner on one input path (Open items), so the check fails | `make flat-timing`, top-27 |
| Hold buffer area | under 8% of cell area | 0.15%, the top's own share 0.70% | `make hold-area`, top-27 |
| Static IR drop | 1% lane, 2% top (3% in all) | lane 0.009% (0.16 mV); top 0.285% (5.13 mV), fed at the 176 met5 strap ends of each net | lane-18 and top-27 sign-off |
| Lane power on the workload | reported | 12.25 mW (6.18 mW of it clock) | lane-18 sign-off |
| Coverage | 90% of lines and branches | 99.7% and 99.3% (the empty default of the APB register decode is missed); the check passes in CI | earlier coverage run on the frozen RTL; `make test` |
| Mutants caught, lane and top | 26 of 30 and 14 of 20 | lane 30/30 and 20/20 with the lane testbench (29/30 and 18/20 without it); top 30/30 and 19/20 or 20/20 | `make test` |
| No control output unknown after reset | four-state RTL simulation | passes | `make four-state` |
| Every scan chain shifts | full scan, 12 chains, none mixing clocks | 12 of 12 flushed | `make scan-shift` on the routed lane and top-27 |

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

- The top is not signed off (top-27): electrical, 9 slew pins at the slow
  corner (0.871 ns worst) on seven nets. Six are repeater spans of 1,100 to
  1,146 um from one buf_16 each, between repeaters at the west edge and the
  centre channel, along the bands above lane 0 and below lane 2, with
  repeaters only at the two ends (why the repairs put none on the way was
  not read). The others are one
  675 um net routed 1,882 um and the pclk root repeater's 803 um wire routed
  2,256 um. Splitting wires at 700 um in the repairs (top-27) took top-24's
  33 pins to these 9. Doubling the slow corner's wire resistance in the
  repairs instead (top-26) left 13 pins with a worse worst pin and was not
  kept. The lane is signed off.
- The repairs on the global route move each of their repeaters that lands
  over a lane to the nearest free row, up to 1,000 um away, so a net can
  end up longer than the repair judged it.
- ECO rounds on the routed top (top-11, top-12, top-22, top-25) have not
  converged: top-25's 16 changed nets stopped at 3 router violations (a
  met1 short at `u_density3`'s SRAM edge, a met4 spacing marker on an
  H-tree net whose rule the ECO takes off). The lane's ECO on two nets
  (lane-18) routed clean.
- `make signoff` has not been run as one command since the flow changed
  (release-1 ran it at 74f18b9 and failed 4 of 14 steps); top-27's steps
  were run one by one on a build folder that started empty. The flows now
  run at a fixed eight threads whatever NUM_CORES is.
- `make flat-timing` fails on the whole design's hold: -0.006 ns at the
  fast corner on `cluster0_word[52]` to `u_station0/cluster_word[52]`,
  which sign-off passes at 0.006 ns. The input's budget counts from a
  register near the mean clock arrival, and the flat view, which times the
  lanes' registers too, takes a lane register. The boundary paths that the
  check is written for pass.
- `make htree-layers` fails on one drop of 10.1 um on met1 at a buffer pin
  of `htree_centre_east_net` (top-27), against the 10 um that the check
  allows a drop to a buffer pin.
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
