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

The picture shows the routed top (run top-10): the four lane abstracts in a
2x2 grid, the two SRAM rows in the spine and the top's own routing in the
bands between them. The routed lane and the placed top are in `doc/images`
beside it.

## Status

The design is **not signed off**. Both levels are synthesized at full size
from the frozen RTL, placed on their designed floorplans with full scan,
given their clock trees (the stock tree inside the lane, the scripted H-tree
with matched subtrees at the top) and routed to a GDS.

- Lane (run lane-11): the whole `signoff run` ends SIGNOFF OPEN. 26 checks
  pass, drc and lvs among them; slack and electrical stand open on the items
  of `signoff/pending`.
- Top (run top-10, its final report and GDS made again with the hooks that
  connect the held clock cells' supplies and give the database the routed
  lane's abstract, top-13): detailed route with one met5 short left, fill
  and GDS. Its whole `signoff run` ends SIGNOFF FAIL, recorded in `runs/`
  and `runs/signoff.csv`: 23 checks pass, grid, ir (0.28% with the supply
  fed at the met5 strap ends), macros and drc among them; routing fails on
  the short and on three spacing markers against the lane's wider abstract
  (now pending); lvs is open on the same short; slack (hold, -0.011 ns on
  one input path), clocks (clock pin slew at the typical corner),
  electrical (slew over the specification's 0.75 ns after the diodes of the
  antenna repairs) and antenna (213 nets, most of their pins at lane inputs that no repair
  of the top saw) stand open on `signoff/pending`, and levels is open on the
  lane. The project's own checks ran on these final layouts: flat timing,
  the clock report, the H-tree layers, hold buffer area, scan shift and the
  views (table below).
- The ECO rounds on the routed databases (`flow/lib/eco.tcl`) are recorded
  in `runs/`: the lane's (lane-12) stopped at 216 router violations, and the
  top's with a full route (top-12) came out worse than top-10 on slew, setup
  and antennas, so neither is a final layout.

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
| Lane size at 6 trees per ensemble | about 18,000 cells (36,000 in the locked limits) | 21,413 cells synthesized, 19,222 without buffers and ties | trial synthesis, lane-11 sign-off |
| Top's own size | about 14,000 cells | 11,268 cells (10,406 without buffers and ties) | trial synthesis |
| Lane setup, slow corner, extracted | not negative | -0.293 ns (2 endpoints, `scan_in[0]` to its first register); 0.610 ns typical, 0.801 ns fast | lane-11 sign-off |
| Lane hold, extracted | not negative | 0.041 ns fast, 0.104 ns typical, 0.315 ns slow | lane-11 sign-off |
| Lane slew, capacitance, port buffers | Liberty's limits | 2,309 pins over the slew limit (4.51 ns worst, tie nets), 49 over capacitance, 2 scan ports unbuffered | lane-11 sign-off |
| Top setup and hold, extracted | not negative | setup 0.092 ns (slow); hold -0.011 ns at the fast corner on 2 endpoints (input `cluster0_word[53]`) | top-10 sign-off |
| Top slew and capacitance | 0.75 ns and Liberty's limits | 1,585 pins over the slew limit at the slow corner (2.10 ns worst, `decision0_record[26]`), 28 over capacitance; clock pin slew 161 ps at the typical corner on 15 pins (limit 150) | top-10 sign-off |
| Top power on the workload | reported | 131.49 mW, each lane at the 12.07 mW of its own run | top-10 sign-off |
| H-tree on met4 and met5 | only, drops to the buffer pins aside | every net on met4 and met5; one drop of 11.5 um below met4 on `htree_centre_east_net`, over the check's 10 um | `make htree-layers`, top-10 |
| Lane starting utilization | 50% | 50.3% (55.7% routed, sign-off's measure) | lane-11 |
| Top starting utilization, flat measure | 46% | 46.3% (67% when each lane counts at its outline, the flow's figure) | top-7 |
| Channel between west and east lanes | at most 25 um | 24.84 um | top-7 |
| Clock insertion from the pin to any flop | at most 6.0 ns | 4.468 to 5.051 ns at the slow corner (2.478 to 2.804 typical, 1.663 to 1.876 fast), registers and SRAM clock pins of both levels | `make clock-report`, top-10 with lane-11 |
| Skew across both levels | at most 0.7 ns | 0.575 ns slow, 0.326 ns typical, 0.214 ns fast | `make clock-report`, top-10 with lane-11 |
| Spread at the four lane clock pins | at most 0.15 ns | 0.073 ns slow, 0.042 ns typical, 0.031 ns fast (routed); 0.004 / 0.003 / 0.002 ns at placement (`make tap-arrival`, top-8) | `make clock-report`, top-10 with lane-11 |
| Hold on lane-to-spine and spine-to-lane paths, both corners | not negative | lane to spine 0.128 ns, spine to lane 0.106 ns (fast, both modes); setup 8.349 and 6.093 ns (slow). The whole design misses hold by 0.004 ns at one top input (`cluster0_word[53]`), so the check fails | `make flat-timing`, top-10 with lane-11 |
| Hold buffer area | under 8% of cell area | 0.17% (2,452 of 1,431,927 um2), the top's own share 0.44% | `make hold-area`, top-10 with lane-11 |
| Static IR drop | 1% lane, 2% top (3% in all) | lane 0.009% (0.17 mV); top 0.28% on VDD (5.06 mV) and 0.26% on VSS (4.76 mV), fed at the 176 met5 strap ends of each net | lane-11 and top-13 sign-off |
| Lane power on the workload | reported | 12.07 mW (6.15 mW of it clock) | lane-11 sign-off |
| Coverage | 90% of lines and branches | 99.7% and 99.3% (the empty default of the APB register decode is missed); the check passes in CI | earlier coverage run on the frozen RTL; `make test` |
| Mutants caught, lane and top | 26 of 30 and 14 of 20 | lane 30/30 and 20/20 with the lane testbench (29/30 and 18/20 without it); top 30/30 and 19/20 or 20/20 | `make test` |
| No control output unknown after reset | four-state RTL simulation | passes | `make four-state` |
| Every scan chain shifts | full scan, 12 chains, none mixing clocks | 12 of 12 flushed (lane chains 2,363; top 993, 994, 992 on `clk` and 135 on `pclk`) | `make scan-shift` on the routed lane-11 and the routed top-10 |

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

- Neither level is signed off. The lane (lane-11) misses slack and
  electrical: `scan_in[0]` to its first register (-0.293 ns, slow), slew on 13
  tie nets of 180 pins each, capacitance on 49 pins, two unbuffered `scan_in`
  ports. The top (top-13) misses routing and lvs on one met5 short of
  `net78` to `VSS` that the router left, routing also on three spacing
  markers where `station_word[54]` runs along the wider obstruction of the
  routed lane's abstract, and slack, clocks, electrical and antenna as in
  Status.
- The lane ECO (lane-12) converged to 216 router violations, most between a
  new tie net and the net on a neighbouring pin of the same cell, and was
  stopped. The cause of that floor was not found. The lane's flow now splits
  the tie nets and buffers the `scan_in` ports itself (lane-13, placed only),
  which mends the lane's misses at their source once the lane is rebuilt.
- `make signoff` has not been run from a clean checkout. Its stages took
  about 8 hours in all across sessions (lane about 2.5 h, top about 4.5 h,
  sign-off about 1 h), more than one session holds.
- The lane's layout (lane-11) was placed and routed with an input hold
  budget of 0 ns and without the tie and `scan_in` changes; its sign-off and
  the committed constraints use 0.5 ns, the top side's budget in the plan. A
  rebuild from the committed files will therefore differ from lane-11.
- The top's placement (top-7) read the lane abstract of the placed lane. Its
  tree and routing used the routed lane's views, started with `make -o` on
  the placement, and its final database took the routed lane's abstract in
  the final report's hook.
- The top's global route left 234 gcells over capacity, and its antenna
  repair at global routing was dropped after its reroute stopped on
  congestion. The two antenna repairs after detailed routing put in 2,777
  diodes, whose load broke the 0.75 ns slew limit on 1,585 pins.
- `make htree-layers` fails on one 11.5 um drop below met4, against the 10 um
  that the check allows a drop to a buffer pin.
- `make flat-timing` fails on the whole design's hold (-0.004 ns at one top
  input); the boundary paths that it is written for pass.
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
