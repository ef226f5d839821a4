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

The picture shows the routed top (run top-19): the four lane abstracts in a
2x2 grid, the two SRAM rows in the spine and the top's own routing in the
bands between them. The routed lane (lane-16) and the placed top are in
`doc/images` beside it.

## Status

The design is **not signed off**. Both levels are synthesized at full size
from the frozen RTL, placed on their designed floorplans with full scan,
given their clock trees (the stock tree inside the lane, the scripted H-tree
with matched subtrees at the top) and routed to a GDS.

- Lane (run lane-16): the whole `signoff run` ends SIGNOFF OPEN on
  electrical alone, with 26 checks passing, slack, drc, lvs, antenna and
  mutants among them. 55 pins of the scan enable's net are over the 1.5 ns
  slew limit (1.658 ns worst) and one pin over its capacitance limit; both
  stand in `signoff/pending`. The repair before the global route, which took
  the lane's slew, capacitance and `scan_in` setup misses of lane-14, left
  the scan enable's net alone; it now repairs it, but the lane has not been
  routed again with that change.
- Top (run top-19): placed again with the routed lane's abstract, repaired
  before its global route, routed with no router violation and no short. Its
  whole `signoff run` ends SIGNOFF OPEN with 25 checks passing, routing,
  drc, lvs, grid, ir, power, macros, gatesim and mutants among them; antenna (22 nets), electrical (1,464 pins over
  the specification's 0.75 ns slew at the slow corner, most of them diodes on
  long routed nets), slack (setup -0.137 ns on 3 endpoints, and -1.451 ns on
  the `apb_pslverr` output) and clocks (clock pin slew 186.65 ps at the
  typical corner on 15 pins) stand open, and levels reads the lane's OPEN.
  Every one of these stands in `signoff/pending`. The project's own checks ran on
  these final layouts (table below).
- Both final layouts were built with the flow as of commit 58a79a2. The
  repair before the global route was changed after them to repair the scan
  enable's net as well (commit 1621495), so `make` now builds the lane and
  the top again from their trees with that change.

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
| Lane size at 6 trees per ensemble | about 18,000 cells (36,000 in the locked limits) | 21,413 cells synthesized, 19,222 without buffers and ties | trial synthesis, lane-16 sign-off |
| Top's own size | about 14,000 cells | 11,268 cells (10,406 without buffers and ties) | trial synthesis |
| Lane setup, slow corner, extracted | not negative | 0.055 ns (`rst_n` to `u_lane_input/input_valid`); `scan_in[0]` now passes | lane-16 sign-off |
| Lane hold, extracted | not negative | 0.055 ns fast, 0.136 ns typical, 0.341 ns slow | lane-16 sign-off |
| Lane slew, capacitance, port buffers | Liberty's limits | 55 pins over the slew limit at the slow corner (1.658 ns worst, all on the scan enable's net), 1 over capacitance; both `scan_in` ports buffered (buf_16) | lane-16 sign-off |
| Top setup and hold, extracted | not negative | setup -0.137 ns (slow) on 3 endpoints of `u_density1`, and -1.451 ns on the `apb_pslverr` output; hold 0.041 ns worst | top-19 sign-off |
| Top slew and capacitance | 0.75 ns and Liberty's limits | 1,464 pins over the slew limit at the slow corner (5.06 ns worst, `wire912/A`; 1,205 of them diode pins), 31 over capacitance; clock pin slew 186.65 ps at the typical corner on 15 pins (limit 150) | top-19 sign-off |
| Top power on the workload | reported | 133.04 mW, each lane at the 12.26 mW of its own run | top-19 sign-off |
| H-tree on met4 and met5 | only, drops to the buffer pins aside | every net on met4 and met5; one drop of 10.8 um below met4 on `htree_centre_east_net`, over the check's 10 um | `make htree-layers`, top-19 |
| Lane starting utilization | 50% | 51.8% with a tie cell for each load (58.2% routed, sign-off's measure) | lane-14 placement, lane-16 |
| Top starting utilization, flat measure | 46% | 46.9% (placement of top-14, used by top-19) | `make check-floorplan` |
| Channel between west and east lanes | at most 25 um | 24.84 um | `make check-floorplan`, top-14 placement |
| Clock insertion from the pin to any flop | at most 6.0 ns | 4.500 to 5.107 ns at the slow corner (2.497 to 2.820 typical, 1.674 to 1.875 fast), registers and SRAM clock pins of both levels | `make clock-report`, top-19 with lane-16 |
| Skew across both levels | at most 0.7 ns | 0.607 ns slow, 0.323 ns typical, 0.201 ns fast | `make clock-report`, top-19 with lane-16 |
| Spread at the four lane clock pins | at most 0.15 ns | 0.064 ns slow, 0.035 ns typical, 0.023 ns fast (routed); 0.004 / 0.003 / 0.002 ns at placement (`make tap-arrival`, top-8) | `make clock-report`, top-19 with lane-16 |
| Hold on lane-to-spine and spine-to-lane paths, both corners | not negative | lane to spine 0.126 ns, spine to lane 0.122 ns (fast, both modes); setup 8.467 and 5.289 ns (slow). The whole design misses setup by 1.442 ns on the `apb_pslverr` output path, so the check fails | `make flat-timing`, top-19 with lane-16 |
| Hold buffer area | under 8% of cell area | 0.11%, the top's own share 0.57% | `make hold-area`, top-19 with lane-16 |
| Static IR drop | 1% lane, 2% top (3% in all) | lane 0.009% (0.16 mV); top 0.28% on VDD (5.09 mV) and 0.27% on VSS (4.79 mV), fed at the 176 met5 strap ends of each net | lane-16 and top-19 sign-off |
| Lane power on the workload | reported | 12.26 mW (6.19 mW of it clock) | lane-16 sign-off |
| Coverage | 90% of lines and branches | 99.7% and 99.3% (the empty default of the APB register decode is missed); the check passes in CI | earlier coverage run on the frozen RTL; `make test` |
| Mutants caught, lane and top | 26 of 30 and 14 of 20 | lane 30/30 and 20/20 with the lane testbench (29/30 and 18/20 without it); top 30/30 and 19/20 or 20/20 | `make test` |
| No control output unknown after reset | four-state RTL simulation | passes | `make four-state` |
| Every scan chain shifts | full scan, 12 chains, none mixing clocks | 12 of 12 flushed | `make scan-shift` on the routed lane-16 and the routed top-19 |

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

- Neither level is signed off. The lane (lane-16) misses electrical only: 55
  pins of the scan enable's net over the slew limit and one pin over
  capacitance. The top (top-19) misses antenna, electrical, slack and clocks
  as in Status, and its levels check reads the lane's result.
- The top's slew and output-path misses come from routed nets several times
  longer than placement estimated (885 fF on `u_registers/_406_`), in the
  bands between the SRAM rows and the lanes, and from the diodes on nets to
  lane inputs, whose gate area of 0.06 um2 makes their antenna ratios large:
  the antenna repairs put in about 9,700 diodes, up to 24 on one net. A repair
  on the routed wires would mend them where they are; the top's ECO on
  routed wires (top-11, top-12) did not converge or made slew and setup
  worse, and the lane's ECO (lane-12, lane-15) stopped at a floor of router
  violations whose cause was not found.
- The repair before the global route now repairs the scan enable's net too,
  which the lane's remaining slew misses need; neither level has been routed
  with that change.
- `make signoff` has not been run from a clean checkout. Its stages take
  about 4.5 hours in sequence, which this session spent on the runs recorded
  in `runs/`.
- The top's clock tree was balanced against the lane-11 clock arrival
  (`build/lane/clock_arrival.txt` of lane-11); the lane was rebuilt after it,
  and the routed pair still meets the skew and spread targets (table above).
- `make htree-layers` fails on one 10.8 um drop below met4, against the 10 um
  that the check allows a drop to a buffer pin.
- `make flat-timing` fails on the whole design's setup (-1.442 ns on the
  `apb_pslverr` output path); the boundary paths that it is written for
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
