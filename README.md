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

The picture shows the floorplan of the top after detailed placement (run
top-5): the four lane abstracts in a 2x2 grid, the two SRAM rows in the spine
with soft blockages in the gaps, and the pins on the west, east, north and
south edges. The top's own cells are too small to show at this scale.
The placed lane is in `doc/images` beside it.

## Status

The design is **not signed off**. Both levels are synthesized at full size
and placed on their designed floorplans with scan chains stitched. The lane
also has its clock tree and a global route with no overflow (run lane-10).
Neither level is detail-routed and no GDS exists yet, so no whole `signoff
run` has been made and the RTL is not frozen. Open items are listed at the
end of this page and in the run records.

## Targets and measured results

Figures come from the runs named in the table; the records are in `runs/`.
Placement timing uses ideal clocks and placement parasitics, with scan flops,
clock gates, 5% OCV derates and the 0.35 ns setup uncertainty in.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 320 decisions per us | 320.64 | bench `test=workload` |
| West-to-east latency | at most 16 cycles, equal in all lanes | 12, spread 0 | bench `test=workload` |
| Lane size, trees per ensemble 6 to 10 | about 18,000 cells | 21,413 cells (19,222 without buffers and ties) at 6 trees | trial synthesis |
| Top's own size | about 14,000 cells | 11,268 cells (10,406 without buffers and ties) | trial synthesis |
| Lane setup slack, slow corner, placed | no worse than -0.62 ns (5% of 12.475 ns) | -0.111 ns, TNS -0.13 ns | lane-8 |
| Top setup slack, slow corner, placed | no worse than -0.62 ns | +0.632 ns | top-5 |
| Hold at placement, fast corner, ideal clocks | not negative | lane 0.052 ns, top 0.064 ns | lane-8, top-5 |
| Lane starting utilization | 50% | 50.0% | lane-8 |
| Top starting utilization, flat measure | 46% | 46.0% (about 67% when each lane counts at its outline, computed by hand) | top-5 |
| Channel between west and east lanes | at most 25 um | 24.84 um | top-5 |
| Clock insertion, skew, lane pin spread | 6.0 ns, 0.7 ns across both levels, 0.15 ns | lane alone, stock tree from its pin: 2.63 to 3.26 ns and 0.627 ns at the slow corner; no H-tree yet | lane-10 |
| Lane setup and hold after its clock tree and global route | not negative | setup -0.026 ns (slow), hold +0.019 ns (fast), no overflow | lane-10 |
| Hold on boundary paths, hold buffer area | met at both corners, under 8% | no clock tree yet | |
| Static IR drop | 2% top, 1% lane | not analysed yet | |
| Mutants caught, lane and top | 26 of 30 and 14 of 20 | lane 29/30 and 18/20, top 30/30 and 19/20 (20/20 when the command sets its one survivor aside) | `make test` |
| No control output unknown after reset | four-state RTL simulation | passes | `make four-state` |
| Every scan chain shifts | full scan, 12 chains, none mixing clocks | 12 of 12 flushed (lane chains 2,363, top 993 and 135 on pclk) | `make scan-shift` on lane-8 and top-5 |

Bench figures and the placement runs were made on commit 17cf1d9 (RTL as of
890cdaf). The placed top uses an abstract of the lane taken before its clock
tree, so its slack is an estimate. SRAM timing rests on the macros' typical
view with a 10% derate and is an estimate too.

## Using the repository

The project needs these tools, which it finds on the machine and does not
carry: the `signoff` command (the project's sign-off; only its SIGNOFF PASS
signs a level off), OpenROAD and OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys
with `read_slang`, Verilator 5, the sky130A PDK at `$PDK_ROOT` with
sky130_fd_sc_hd and the sky130 SRAM macros, Python 3, and rumur (Debian
package) for `make model`.

| Command | What it does |
|---|---|
| `make test` | the CI test: case regeneration check, `signoff run --only lock,design,bench,mutants` at both levels, the lane through global placement with its checks, `signoff run --early` at both levels, the floorplan check and its negative test |
| `make model` | the Murphi model check of the density pipeline (outside CI) |
| `make trial` | trial synthesis of the lane at 6 to 10 trees and of the top |
| `make place-lane`, `make abstract-lane`, `make place-classifier` | synthesis, floorplan, scan and placement of each level |
| `make cts-lane`, `make route-lane` | the lane's clock tree with repair, and its routing (the route does not complete yet) |
| `make check-floorplan` | floorplan and scan targets on the placed databases |
| `make four-state`, `make four-state-negative` | the four-state reset simulation in Icarus, and its failure without `rst_n` |
| `make scan-shift`, `make scan-shift-negative` | a pattern flushed through every chain of the placed netlists of both levels, and its failure on a broken chain |

CI runs `.ci/run`, which installs what the tests use and calls `make test`.
`build/` holds every result and is not committed.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | the self-checking testbench and the cases that `model/make_cases.py` generates |
| `model/` | the bit-exact reference model, the case generator and the Murphi model |
| `constraints/` | SDC per level and mode |
| `flow/` | the Tcl flow on OpenROAD-flow-scripts: shared scripts in `flow/lib`, settings, pins, macros and grid per level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | the specification, the interface note, the design review, the model check note and the layout pictures |
| `runs/` | the run table and a record of every run that decided something |

## Open items

- No detailed route, GDS or whole `signoff run` at either level yet, so
  nothing is signed off and no row of `signoff/pending` exists. The RTL is not
  frozen and the top's outline is not fixed.
- The lane's antenna repair after global routing stalled on the unbuffered
  `scan_en` net (4,922 terminals) and was stopped. The net needs a buffer
  tree before the lane can be routed.
- The lane's own clock skew (0.627 ns at the slow corner) leaves little of the
  0.7 ns budget across both levels, and its insertion is about 1 ns over the
  plan's 2 ns inside a lane. Neither has been traced yet.
- Not yet written: flat timing across both levels and the clock, hold buffer
  and IR scripts. The four-state reset simulation runs on the RTL only, where
  the decision valids cannot go unknown by construction, so it gains its full
  value on a netlist.
- After the lane's clock tree and repair, one path still misses setup, into
  `u_lane_input/input_valid` (-0.026 ns at the slow corner after global
  route), where hold buffers on the input port use its margin.
- The top's grid does not yet keep the H-tree's met5 trunk and met4 leg
  tracks free, and the SRAM LEFs carry no antenna figures.
- `apb_presetn` enters the `clk` domain through its own synchronizer and is
  bounded by its 16 ns APB budget plus one `clk` period, with no hold check.
- Three mutants of the lane and one of the top survive the sign-off draw. No
  input at the top's ports reaches them, and the specification (section
  Sign-off) says why.
- Coverage joins CI at RTL freeze. On the current RTL it is 99.7% of lines
  and 99.3% of branches, and the one point missed is the empty default of
  the APB register decode.
- Gate-level simulation passed on the lane's synthesized and placed netlists
  (16 of 16, run record on the logic checks). It has not run at the top.
