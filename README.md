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

The picture shows the routed top that `make signoff` built from a clean
checkout (run release-1): the four lane abstracts in a
2x2 grid, the two SRAM rows in the spine and the top's own routing in the
bands between them. The routed lane (lane-18, which release-1 rebuilt
with the same figures) and release-1's placed top are in `doc/images` beside
it.

## Status

The top is **not signed off**; the lane is. Both levels are synthesized at
full size from the frozen RTL, placed on their designed floorplans with full
scan, given their clock trees (the stock tree inside the lane, the scripted
H-tree with matched subtrees at the top) and routed to a GDS.

- Lane (run lane-18, the ECO round on lane-17): the whole `signoff run
  signoff/lane.toml` ends **SIGNOFF PASS** with 27 checks passing (setup
  0.052 ns, hold 0.040 ns, no slew or capacitance miss, drc, lvs, antenna,
  mutants 30/30 and 20/20). lane-17 was rebuilt from the tree with the
  repair before the global route reading the scan enable free; the ECO round
  resized two cells and routed 18 nets again.
- `make signoff` ran from a clean checkout of 74f18b9 (run release-1, 188
  min at eight cores). It rebuilt the lane with lane-18's figures exactly
  (SIGNOFF PASS, 28 checks, its record check passing) and built the top
  afresh, at four threads from its own tree. The top's whole `signoff run
  --record` on that layout ends SIGNOFF OPEN with 26 checks passing,
  routing, drc, lvs, grid, ir, power, macros, gatesim, mutants and levels
  among them; antenna (2 nets), electrical (736 pins over the
  specification's 0.75 ns slew at the slow corner, 3.761 ns worst at a lane
  input; 19 over capacitance; SRAM read-data pins at typical and fast),
  slack (setup -0.201 ns on 6 endpoints of `u_density0`) and clocks
  (162.7 ps at the typical corner on 5 pins) stand open in
  `signoff/pending`. runs/signoff.csv holds this layout's figures.
- top-21 (from top-19's tree, routed at eight threads) had ended with the
  same four checks open (setup -0.903 ns through a buf_1 repeater chain; 717
  slew pins). An ECO round on it (top-22) took the buf_1 chains out, split
  the pclk root wire and repaired slew and capacitance; its route of the
  234 changed nets among the kept wires stopped at 78 violations at the
  SRAM edges, so it is not a final layout.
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
| Top setup and hold, extracted | not negative | setup -0.201 ns (slow) on 6 endpoints of `u_density0`; output paths pass; hold 0.012 ns worst | release-1 sign-off |
| Top slew and capacitance | 0.75 ns and Liberty's limits | 736 pins over the slew limit at the slow corner (3.761 ns worst), 19 over capacitance; clock pin slew 162.7 ps at the typical corner on 5 pins (limit 150) | release-1 sign-off |
| Top power on the workload | reported | 133.14 mW, each lane at the 12.25 mW of its own run | release-1 sign-off |
| H-tree on met4 and met5 | only, drops to the buffer pins aside | every net on met4 and met5; drops of 13.8 um (`htree_leg_south_west_net`) and 10.1 um (`htree_centre_east_net`) below met4, over the check's 10 um | `make htree-layers`, release-1 |
| Lane starting utilization | 50% | 51.8% with a tie cell for each load | lane-14 placement |
| Top starting utilization, flat measure | 46% | 46.9% (placement of top-14, used by top-19); the check passes on release-1's placement | `make check-floorplan` |
| Channel between west and east lanes | at most 25 um | 24.84 um | `make check-floorplan`, top-14 placement |
| Clock insertion from the pin to any flop | at most 6.0 ns | 4.509 to 5.002 ns at the slow corner (2.501 to 2.779 typical, 1.678 to 1.863 fast), registers and SRAM clock pins of both levels | `make clock-report`, release-1 |
| Skew across both levels | at most 0.7 ns | 0.493 ns slow, 0.278 ns typical, 0.185 ns fast | `make clock-report`, release-1 |
| Spread at the four lane clock pins | at most 0.15 ns | 0.054 ns slow, 0.029 ns typical, 0.021 ns fast (routed); 0.004 / 0.003 / 0.002 ns at placement (`make tap-arrival`, top-8; on the routed top-21 and release-1 it crashed) | `make clock-report`, release-1 |
| Hold on lane-to-spine and spine-to-lane paths, both corners | not negative | lane to spine 0.112 ns, spine to lane 0.124 ns (fast, both modes); setup 8.341 and 4.711 ns (slow). The whole design misses setup by 0.200 ns in `u_density0`, so the check fails | `make flat-timing`, release-1 |
| Hold buffer area | under 8% of cell area | 0.10%, the top's own share 0.47% | `make hold-area`, release-1 |
| Static IR drop | 1% lane, 2% top (3% in all) | lane 0.009% (0.16 mV); top 0.28% (5.1 mV), fed at the 176 met5 strap ends of each net | lane-18 and release-1 sign-off |
| Lane power on the workload | reported | 12.25 mW (6.18 mW of it clock) | lane-18 sign-off |
| Coverage | 90% of lines and branches | 99.7% and 99.3% (the empty default of the APB register decode is missed); the check passes in CI | earlier coverage run on the frozen RTL; `make test` |
| Mutants caught, lane and top | 26 of 30 and 14 of 20 | lane 30/30 and 20/20 with the lane testbench (29/30 and 18/20 without it); top 30/30 and 19/20 or 20/20 | `make test` |
| No control output unknown after reset | four-state RTL simulation | passes | `make four-state` |
| Every scan chain shifts | full scan, 12 chains, none mixing clocks | 12 of 12 flushed | `make scan-shift` on the routed lane and top of release-1 |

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

- The top is not signed off (release-1): antenna (2 nets), electrical (736
  slew pins, 19 capacitance pins), slack (setup -0.201 ns) and clocks (5
  clock pins over 150 ps at typical), as in Status. The lane is (lane-18,
  rebuilt exactly by release-1).
- The top's slew misses sit on long routed nets: 53 nets are still routed
  at more than 2.5 times their half perimeter, 21 of them in the band above
  the north-west SRAM, where lane pins, the SRAM's port 1, the density logic
  and the APB registers meet. Moving the APB block and the stations out of
  it (top-20) overflowed the west margin instead. The top's ECO rounds on
  routed wires (top-11, top-12, top-22) did not converge or made things
  worse; top-22's route of 234 changed nets stopped at 78 violations at the
  SRAM edges. The lane's ECO on two nets (lane-18) routed clean.
- The repair before the global route strings chains of buf_1 repeaters
  side by side on nets with weak drivers (16 chains of three or more, 163
  buffers, in top-21); one of them made top-21's worst setup path. The
  flow's repair does not yet avoid them.
- `make signoff` gives the top half of NUM_CORES, and the detailed router's
  result depends on its thread count, so the top that it builds depends on
  NUM_CORES (release-1 at eight cores built the top at four threads). The
  top's thread count is not pinned.
- `make tap-arrival` crashed (segmentation fault in OpenROAD) on the routed
  top with its extracted parasitics (top-21, release-1); `make clock-report` gives the lane pin
  arrivals at every corner.
- `make signoff` from a clean checkout (release-1) fails 4 of its 14 steps:
  the top's sign-off, flat-timing, tap-arrival and htree-layers
  (`runs/make_signoff.rst`).
- In release-1 the top's clock tree was balanced against the clock
  arrival of the lane built in the same run; the routed pair meets the skew
  and spread targets (table above).
- `make htree-layers` fails on drops of 13.8 and 10.1 um below met4
  (release-1), against the 10 um that the check allows a drop to a buffer
  pin.
- `make flat-timing` fails on the whole design's setup (-0.200 ns in
  `u_density0`, release-1); the boundary paths that it is written for
  pass.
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
