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

![Placed top level](doc/images/classifier_placed.png)

The picture shows the top after detailed placement (run top-7): the four
lane abstracts in a 2x2 grid, the two SRAM rows in the spine with soft
blockages in the gaps, and the pins on the west, east, north and south
edges. The routed lane is in `doc/images` beside it.

## Status

The design is **not signed off**. Both levels are synthesized at full size
from the frozen RTL, placed on their designed floorplans with full scan, and
given their clock trees: the stock tree inside the lane and the scripted
H-tree with matched subtrees at the top. The lane is routed to a GDS (run
lane-11), and its whole `signoff run` ends SIGNOFF OPEN: 26 checks pass,
drc and lvs among them, and slack and electrical are open on the items that
stand in `signoff/pending`. The top has its
H-tree and subtrees (run top-8) and a global route with 234 gcells over
capacity (top-10). Its detailed route, its GDS and its whole `signoff run`
were not reached, so no figure across both levels rests on a routed top
yet.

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
| Lane starting utilization | 50% | 50.3% (55.7% routed, sign-off's measure) | lane-11 |
| Top starting utilization, flat measure | 46% | 46.3% (67% when each lane counts at its outline, the flow's figure) | top-7 |
| Channel between west and east lanes | at most 25 um | 24.84 um | top-7 |
| Clock insertion from the pin to any flop | at most 6.0 ns | lane registers 2.30 to 2.79 ns after the lane pin (routed, slow); H-tree to the lane pins 2.26 ns and top registers 4.52 to 4.93 ns (placement estimate, slow), so about 5.05 ns at most | lane-11, top-8 |
| Skew across both levels | at most 0.7 ns | about 0.53 ns at the slow corner by the same estimate (4.52 to 5.05 ns over both levels); not measured on a routed top | lane-11, top-8 |
| Spread at the four lane clock pins | at most 0.15 ns | 0.004 ns slow, 0.003 ns typical, 0.002 ns fast (placement estimate, `make tap-arrival`) | top-8 |
| Hold on lane-to-spine and spine-to-lane paths, both corners | not negative | not measured: `make flat-timing` needs the routed top | |
| Hold buffer area | under 8% of cell area | not measured on final layouts: the top's tree stage put in 93 hold buffers (top-8); `make hold-area` needs the routed top | |
| Static IR drop | 1% lane, 2% top (3% in all) | lane 0.009% (0.17 mV); top not analysed | lane-11 sign-off |
| Lane power on the workload | reported | 12.07 mW (6.15 mW of it clock) | lane-11 sign-off |
| Coverage | 90% of lines and branches | 99.7% and 99.3% (the empty default of the APB register decode is missed); the check passes in CI | earlier coverage run on the frozen RTL; `make test` |
| Mutants caught, lane and top | 26 of 30 and 14 of 20 | lane 29/30 and 18/20; top 30/30 and 19/20 or 20/20 | `make test` |
| No control output unknown after reset | four-state RTL simulation | passes | `make four-state` |
| Every scan chain shifts | full scan, 12 chains, none mixing clocks | 12 of 12 flushed (lane chains 2,363; top 993, 994, 992 on `clk` and 135 on `pclk`) | `make scan-shift` on the routed lane-11 and the placed top-7 |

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
| `make place-lane`, `make cts-lane`, `make route-lane`, `make finish-lane`, `make eco-lane` | the lane by stage: synthesis to placement, clock tree, routing, fill and GDS, and the ECO on the routed lane, which is its final layout |
| `make abstract-lane` | the lane's LEF and one Liberty file per corner, each in a session of its own, from the final lane and that corner's parasitics |
| `make place-classifier`, `make cts-classifier`, `make route-classifier`, `make finish-classifier` | the top by stage; the tree stage builds the H-tree |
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

- The top is not detail-routed, has no GDS and no whole `signoff run`, so
  `make flat-timing`, `make clock-report`, `make hold-area` and `make views`
  have not run on final layouts. They were run on development data (the
  routed lane with an unrouted top), where each negative test failed for its
  reason. `make htree-layers` and its negative test need a routed top and
  have not run at all. `make signoff` has not been run from a clean
  checkout.
- The lane fails sign-off on slack (`scan_in[0]` to its first register,
  -0.293 ns at the slow corner) and electrical (slew on 13 tie-low nets that
  reach every tree, capacitance on 49 pins, two unbuffered `scan_in` ports),
  as listed in `signoff/pending`. The ECO meant to fix them
  (`flow/lib/eco.tcl`, `make eco-lane`) is written, but its detailed route
  did not converge and was stopped, and the cause was not found.
- The lane's layout (lane-11) was placed and routed with an input hold
  budget of 0 ns. Its sign-off and the committed constraints use 0.5 ns, the
  top side's budget in the plan. A rebuild from the committed files will
  therefore differ from lane-11.
- The top's placement (top-7) read the lane abstract of the placed lane. Its
  tree and routing used the routed lane's views, started with `make -o` on
  the placement.
- The top's global route left 234 gcells over capacity, and its antenna
  repair at global routing was dropped after its reroute stopped on
  congestion (run record on the top's clock tree and routing).
- The lane's internal clock window is 0.50 ns at the slow corner, which
  leaves little of the 0.7 ns skew budget across both levels.
- The flow times the free `scan_en` against half a period. Those paths do
  not exist in sign-off's functional mode, but they fill the flow's own slack
  lines (about -1.8 ns at the top, -0.5 ns in the lane).
- Timing-driven global placement of the top stopped in its virtual repair
  once `scan_en` was free, and the top places without it.
- `apb_presetn` enters the `clk` domain through its own synchronizer and is
  bounded by its 16 ns APB budget plus one `clk` period, with no hold check.
- Three mutants of the lane and one of the top survive the sign-off draw. No
  input at the top's ports reaches them, and the specification (section
  Sign-off) says why.
- The hand-off views' Liberty of the top leaves out the SDC's derates, which
  OpenSTA's timing-model writer drops, and rests on the SRAMs' typical view.
