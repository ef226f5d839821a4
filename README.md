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

The picture shows the routed top of release 1.0 (the layout of top-31 after
its ECO round): the four lane abstracts in a 2x2 grid, the two SRAM rows in
the spine, the H-tree's drawn met5 trunk and crossbar along the spine centre
line with its met4 legs to the lane clock pins, and the top's own routing in
the bands between them. The release build drew it again byte for byte. The
routed lane and the top's placement are in `doc/images` beside it, with the
ECO'd top of release 1.1 (`classifier_eco_routed.png`, which differs from
this picture only in the register block, and `classifier_eco_registers.png`,
that block below the north-west SRAM) from run release-1.1b, and the top of
release 1.1.1 (`classifier_eco2_routed.png`, run eco2-3, drawn again byte
for byte in run release-1.1.1).

## Status

**Release 1.1.1** is release 1.1 with two faults mended by a second functional
ECO on release 1.1's routed top (runs/window_read_eco.rst), and it is the
sources of commit 5f2792a; the commits after it add a negative test to
`make signoff` and the release bars to its sign-off runs, and change
records. Run release-1.1.1 built it from a clean checkout of 935c666 with an
empty build folder: `make signoff` rebuilt release 1.0's layouts from the
frozen RTL, built release 1.1's ECO and release 1.1.1's ECO on them, and ran
every sign-off and own check of the three releases, in 3 h 13 min
(runs/make_signoff.rst, section release-1.1.1). 53 of its 55 steps passed;
the two that failed are the clock reports of releases 1.0 and 1.1 with the
SRAM clock pins counted (0.747 and 0.746 ns at the slow corner), the fault
that release 1.1.1 mends. In that run:

- `signoff run signoff/classifier_eco2.toml --release` ends **SIGNOFF
  PASS** with 31 checks and `signoff run signoff/lane.toml --release` with
  28; `lock` is not applicable in the clean clone, which holds the project
  alone, and passes in the working checkout at the same commit;
- every own check of release 1.1.1 passes and each of its negative tests
  fails as it should;
- every figure is that of run eco2-3, and the pictures of the lane, release
  1.0's top and release 1.1.1's top were drawn again byte for byte.

Release 1.1.1's top and the lane are **signed off** as release 1.1.1. What
it changes from release 1.1:

- A density window read that `rst_n` met could return an earlier read's word
  with no error. The patch `eco/window_read.patch`, applied after release
  1.1's, takes `window_read_taken` out of the `rst_n` reset, and the bench
  gains `test=reset_window_read`. `make eco2-failing-case` shows release
  1.1's RTL failing that run alone (five wrong answers); the patched RTL and
  the ECO netlist (sign-off's gatesim) pass it.
- The clock report now takes the skew across both levels over every `clk`
  sink, the SRAM clock pins included. Release 1.1's top reads 0.746 ns at the
  slow corner that way, over the 0.7 ns limit. The ECO takes out the delay
  stage in front of the two SRAM clock pins that came later than every
  register, which brings the skew to 0.623 ns.
- The layout edit adds no cell: four gates have one input moved
  (`flow/classifier_eco2/edits.tcl`), two clock stages are removed, and 12
  nets are routed again (`make eco2-layout`).
- Its top's sign-off reads setup 0.071 ns, hold 0.036 ns and 134.01 mW
  (runs eco2-3 and release-1.1.1), the lane being release 1.0's.

**Release 1.2** is unfinished and set aside. It is to take back timing margin at both levels by physical work
alone, on release 1.1's function, and it is not signed off. Its first step is
the diagnosis of release-1.1b's layouts (runs/release_1_2_diagnosis.rst, `make
diagnosis` and `make diagnosis-repeaters`).

The lane of release 1.2 is built in `build/lane_r12` from `flow/lane_r12`
(runs/release_1_2_lane.rst): scan chains that start and end beside their
pins, a clock balance after the tree, and repairs that keep 0.35 ns of
setup. `make r12-abstract-lane` takes it through routing, its ECO round,
extraction, views and register arrival, and `signoff/lane_r12.toml` judges
it against the lane's locked limits, release 1.2's goals and release 1.1's
boundary. Its run lane-r12-12 passes every locked check of the lane, with
setup at 0.170 ns (release-1.1b 0.052), hold at 0.070 ns, 12.19 mW and its
registers within 0.426 ns at the slow corner. It misses the 0.25 ns setup
goal on one path (`rst_n` into `u_lane_input/input_valid`), which three
different clock balances have missed, so that goal stands on the pending
list and the run ends SIGNOFF OPEN. The picture is
`doc/images/lane_r12_routed.png`.

The top of release 1.2 (`flow/classifier_r12`, `make r12-eco-classifier`)
takes release 1.1's patched design, hangs each unit from one H-tree tap
(runs/release_1_2_top_clock.rst), places its own repeaters beside the SRAMs
and lanes on every net that crosses them (runs/release_1_2_repeaters.rst,
judged alone with `make r12-repeaters`, `make r12-repeaters-negative` and
`make r12-repeaters-global-route` on a copy of release-1.1b's tree
database), routes clock nets on met3 to met5, and mends slow clock pins
after the global route with twins on rows. Every legalization prints its
largest move and stops on one over 50 um. Its run top-r12-8 (on
lane-r12-11's views) kept every move under 50 um (largest 48.1 um) and was
routed, but its extraction reads -1.33 ns of setup on `u_density0`'s loop at
the slow corner, and its ECO round stopped on a diode site. The top of
release 1.2 has no signed-off layout, and `signoff/classifier_r12.toml` has
not run. Releases 1.0 and 1.1 build as before.

**Release 1.1** is release 1.0 with the `BLEND_SHIFT` and `EDGE0` to
`EDGE2` settings held still against `apb_presetn` until the `clk` side has
copied them (design review, row E1), made as a functional ECO on release
1.0's routed top. The released RTL, bench and flow stay as they are, and
`make` still rebuilds release 1.0 from them, up to and including its
sign-off; release 1.1 is built on top of that. The change is the patch in
`eco/`, which `make eco-source` applies to a copy under `build/eco`. Its
sign-off configuration is `signoff/classifier_eco.toml` (the locked top
limits, the patched copy as the design, a [frozen] table that starts at
release 1.0's final top, and size goals), and its record is
runs/settings_eco.rst.

The ECO keeps every released cell of the top in its place. `flow/classifier_eco/rectify.py` proves on the two synthesized netlists
that each of the 40 settings registers' new data input is its released one
behind a hold mux and a clear gate (`settings_reset ? R : (apb_presetn ? D :
Q)`), and the layout edit adds those 82 cells and the new scan register
`settings_reset` beside their registers, removes none, and routes again only
the changed nets and the kept nets round the new cells; a last stage mends
the round's remaining router markers and the patch's detoured nets
(`flow/classifier_eco/patch_fix.tcl`). The lane is not changed.

Release 1.1 is the sources of commit 9f5f940; the commits after it mend
the floorplan check's negative test (ea3d754) and change records. Run
release-1.1b built it from a clean checkout of 9f5f940 with an empty build
folder: `make signoff` rebuilt release 1.0's layouts from the frozen RTL with
release 1.0's figures, built the ECO on them and ran every sign-off and own
check, in 2 h 53 min (runs/make_signoff.rst, section release-1.1b). 30 of
its 31 steps passed; the one that failed is the floorplan check's new
negative test, which stopped before the check and, mended in ea3d754, failed
the check as it should on the same build. On that build:

- the ECO'd top's whole `signoff run signoff/classifier_eco.toml` ends
  **SIGNOFF PASS** with 32 checks passing: lock, equivalence with the
  patched synthesis, frozen (no start cell moved or removed; ports, pins,
  outline kept), drc, lvs, antenna, electrical, gatesim on the ECO netlist
  (the new case among its runs), and the size goals (89 cells added, none
  removed or resized, 697 nets routed again). Setup is 0.071 ns (release
  1.0: 0.082), hold 0.036 ns (0.036), power 134.01 mW (134.00) and IR drop
  0.285% (0.285%);
- every own check passes on the ECO'd top, the floorplan check included;
- `signoff run signoff/classifier_eco.toml --release` ends **SIGNOFF
  PASS** (32 checks) and `signoff run signoff/lane.toml --release` ends
  **SIGNOFF PASS** (29 checks). The ECO'd top and the lane are **signed
  off** as release 1.1.

**Release 1.0** is commit 0939db2. `make signoff` on a clean checkout of it
with an empty build folder (run release-1.0, 3 h 24 min) rebuilt both levels
from the frozen RTL to GDS, ran the whole `signoff run` of each level and
every own check, and wrote the views: 15 of 15 steps passed. With the pending
list empty, `signoff run signoff/lane.toml --release` and `signoff run
signoff/classifier.toml --release` on that build both end **SIGNOFF PASS**.
Both levels are **signed off**. The run record is runs/make_signoff.rst,
section release-1.0.

Both levels are synthesized at full size, placed on their designed
floorplans with full scan, given their clock trees (the stock tree inside the
lane, the scripted H-tree with matched subtrees at the top) and routed to a
GDS. The release rebuilt the layouts signed off before it, lane-18 and
top-31, with the same figures: setup and hold equal to the last printed
digit, and every recorded figure within the record check's tolerance.

- Lane (lane-18's layout): its whole `signoff run signoff/lane.toml` ends
  **SIGNOFF PASS** with 28 checks passing (setup 0.052 ns, hold 0.040 ns, no slew or capacitance
  miss, drc, lvs, antenna, mutants 30/30 and 20/20, and the die area goal
  at the frozen outline).
- Top (top-31's layout with its ECO round): its whole `signoff run
  signoff/classifier.toml` ends **SIGNOFF PASS** with 30 checks
  passing: setup 0.082 ns, hold 0.036 ns, no slew, capacitance or fanout
  miss at any corner, clock pin slew 125.4 ps (limit 150), no antenna net,
  routing, drc, lvs, ir (0.285%), power (134 mW), mutants, levels, and all
  four goals judged (throughput, latency, latency spread, die area).
  runs/signoff.csv holds this layout's figures.
- The H-tree's wires are drawn by `flow/classifier/htree_wires.tcl`: each
  arm on one met5 or met4 track chosen against the straps, the SRAMs and the
  lanes, each buffer pin reached by its own via stack, held as special
  wiring through both routes and the ECO round. `make htree-layers` passes
  with no wire piece below met4 (top-29's trunk had left met5 for 82.8 um).
- The ECO round now keeps to the flow's list of cells not to use (its first
  try on top-31 used a probe cell, whose met3 shorted the wires above it),
  puts a diode beside each pin that the routed layout still fails for
  antennas, splits a buf_16 net over the slew limit, and repairs setup with
  a 0.15 ns margin.
- The flow reports its functional figures with `scan_en` held low and the
  enable's paths in a group of their own (`flow/lib/functional_summary.tcl`).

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
| Lane size at 6 trees per ensemble | about 18,000 cells (36,000 in the locked limits) | 21,413 cells synthesized, 19,222 without buffers and ties | trial synthesis, release-1.0 lane sign-off |
| Top's own size | about 14,000 cells | 11,268 cells (10,406 without buffers and ties) | trial synthesis |
| Lane setup, slow corner, extracted | not negative | 0.052 ns | release-1.0 lane sign-off |
| Lane hold, extracted | not negative | 0.040 ns fast | release-1.0 lane sign-off |
| Lane slew, capacitance, port buffers | Liberty's limits | none over; both `scan_in` ports buffered (buf_16) | release-1.0 lane sign-off |
| Top setup and hold, extracted | not negative | setup 0.071 ns (slow), hold 0.036 ns (fast), both modes (release 1.1 the same; release 1.0: 0.082 and 0.036) | eco2-3 sign-off of release 1.1.1 |
| Top slew and capacitance | 0.75 ns and Liberty's limits | none over at any corner (electrical 19 of 19) | eco2-3 sign-off of release 1.1.1 |
| Top power on the workload | reported | 134.01 mW, each lane at the 12.25 mW of its own run (release 1.1 the same) | eco2-3 sign-off of release 1.1.1 |
| H-tree on met4 and met5 | only, drops to the buffer pins aside | met4 and met5 only: no wire piece of the eight H-tree nets below met4 (the check allows 1 um) | `make eco2-check-htree-layers`, eco2-3 |
| Lane starting utilization | 50% | 51.8% with a tie cell for each load | lane-14 placement |
| Top starting utilization, flat measure | 46% | 46.9%, and 46.9% for the top of release 1.1.1 (release 1.0's placed top and the cells that both ECOs added) | `make check-floorplan`, the placement of top-27, top-29, top-31, release-1.0, release-1.1 and release-1.1b; `make eco2-check-floorplan`, eco2-3 |
| Channel between west and east lanes | at most 25 um | 24.84 um | `make check-floorplan`, the placement of top-27, top-29, top-31, release-1.0, release-1.1 and release-1.1b; `make eco2-check-floorplan`, eco2-3 |
| Clock insertion from the pin to any flop | at most 6.0 ns | 4.561 to 5.184 ns at the slow corner (2.529 to 2.855 typical, 1.695 to 1.893 fast), registers of both levels | `make eco2-check-clock-report`, eco2-3 |
| Skew across both levels | at most 0.7 ns | over every `clk` sink, the SRAM clock pins included: 0.623 ns slow, 0.326 ns typical, 0.198 ns fast (release 1.1: 0.746 ns slow, 0.378 ns typical, 0.230 ns fast, over the limit at slow; 0.623 ns slow without the SRAM pins) | `make eco2-check-clock-report`, eco2-3; `make eco-check-clock-report` on release 1.1's top of the same build |
| Spread at the four lane clock pins | at most 0.15 ns | 0.076 ns slow, 0.041 ns typical, 0.028 ns fast, routed | `make eco2-check-clock-report` and `make eco2-check-tap-arrival`, eco2-3 |
| Hold on lane-to-spine and spine-to-lane paths, both corners | not negative | lane to spine 0.121 ns, spine to lane 0.127 ns (fast, both modes); setup 8.095 and 6.003 ns (slow); whole design: hold 0.025 ns fast, setup 0.073 ns slow | `make eco2-check-flat-timing`, eco2-3 |
| Hold buffer area | under 8% of cell area | 0.16%, the top's own share 0.78% | `make eco2-check-hold-area`, eco2-3 |
| Static IR drop | 1% lane, 2% top (3% in all) | lane 0.009% (0.16 mV); top 0.285% (5.13 mV), fed at the 176 met5 strap ends of each net | release-1.0 lane sign-off, eco2-3 sign-off of release 1.1.1 (release 1.1 the same) |
| Lane power on the workload | reported | 12.25 mW (6.18 mW of it clock) | release-1.0 lane sign-off |
| Coverage | 90% of lines and branches | 99.7% and 99.3% (the empty default of the APB register decode is missed); the check passes in CI | earlier coverage run on the frozen RTL; `make test` |
| Mutants caught, lane and top | 26 of 30 and 14 of 20 | lane 30/30 and 20/20 with the lane testbench (29/30 and 18/20 without it); top 30/30 and 19/20 or 20/20 | `make test` |
| No control output unknown after reset | four-state RTL simulation | passes on the released RTL and on release 1.1.1's | `make four-state`, `make eco2-four-state` (eco2-3) |
| Every scan chain shifts | full scan, 12 chains, none mixing clocks | 12 of 12 flushed; the `pclk` chain 136 registers with `settings_reset` | `make eco2-scan-shift` on the routed lane and the top of release 1.1.1, eco2-3 |
| View SDCs read without the `signoff` command | worst slack of each mode as sign-off's, at every corner | 24 of 24 within 5 ps at the slow, typical and fast corners, largest difference 2.1 ps (top, func setup at slow) | `make eco2-check-views-sdc-check`, eco2-3 (release-1.1b the same) |
| ECO size | at most 130 cells added, none removed, at most 1,000 nets routed again (set from the patch before its route) | 89 added, none removed or resized, 697 nets | release-1.1b sign-off of the ECO'd top |
| The new case against the hazard of design review row E1 | fails on release 1.0's RTL, passes on the patched RTL and on the ECO netlist | released RTL fails `test=presetn_start` at a 20.9 ns `clk` period only; the patched RTL and the ECO netlist (gatesim, four start states) pass both runs | `make eco-failing-case` and the ECO's sign-off, release-1.1b |
| ECO size, release 1.1.1 | at most 20 cells added, 2 removed, at most 200 nets routed again (set from the patch before its route) | none added, 2 removed (the SRAM clock stages), 12 nets | eco2-3 sign-off of release 1.1.1 |
| A density window read that `rst_n` meets | PSLVERR, the bin's word or zero, never another word | release 1.1's RTL fails `test=reset_window_read` alone (5 of 155 reads return the earlier read's word); the patched RTL and the ECO netlist (gatesim) pass it | `make eco2-failing-case` and the sign-off of release 1.1.1, eco2-3 |

## Using the repository

The project needs these tools, which it finds on the machine and does not
carry: the `signoff` command (the project's sign-off; only its SIGNOFF PASS
signs a level off), OpenROAD and OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, KLayout, the sky130A PDK at
`$PDK_ROOT` with sky130_fd_sc_hd, its OpenRCX rules and the sky130 SRAM
macros, Python 3, and rumur (Debian package) for `make model`.

| Command | What it does |
|---|---|
| `make test` | the CI test: case regeneration check, `signoff run --only lock,design,bench,coverage,mutants` at both levels and for the patched tops of releases 1.1 and 1.1.1, `make eco-failing-case`, `make eco-assertion-negative`, `make eco2-failing-case`, the lane through global placement with its checks, `signoff run --early` at both levels, the floorplan check and its negative test |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` at each level (the lane's with `--release`) and every check below on the final layouts, then builds release 1.1's ECO on the released top and release 1.1.1's on that, and runs the sign-off of each (release 1.1.1's with `--release`) and the same checks with their negative tests on release 1.1.1 (`scripts/signoff_all.sh`) |
| `make views` | the hand-off views of both levels in `build/views`: GDS, LEF, Liberty per corner, netlist, SPEF per corner, and an SDC for each mode and corner with every port delay fixed (see doc/integration.rst) |
| `make views-sdc-check`, `make views-sdc-check-negative` | the view SDCs read in a plain `sta` on the views' netlist and SPEF, worst slack of each mode at the slow, typical and fast corners against sign-off's within 5 ps, and the check's failure on a changed port delay |
| `make model` | the Murphi model check of the density pipeline (outside CI) |
| `make trial` | trial synthesis of the lane at 6 to 10 trees and of the top |
| `make place-lane`, `make cts-lane`, `make route-lane`, `make finish-lane`, `make eco-lane` | the lane by stage: synthesis to placement, clock tree, routing, fill and GDS, and the ECO on the routed lane (variant `eco`) |
| `make abstract-lane` | the lane's LEF and one Liberty file per corner, each in a session of its own, from the final lane and that corner's parasitics |
| `make place-classifier`, `make cts-classifier`, `make route-classifier`, `make finish-classifier`, `make eco-classifier` | the top by stage; the tree stage builds the H-tree; the ECO on the routed top (variant `eco`) |
| `make power-sources` | writes the top's supply feed points, the met5 strap ends at the west and east edges, into `signoff/classifier.toml` |
| `make pictures` | the layout pictures in `doc/images` |
| `make spef` | OpenRCX parasitics of both final layouts, one file per corner |
| `make check-floorplan`, `make check-floorplan-negative` | floorplan and scan targets on the placed databases (`scripts/check_floorplan.tcl`, which also reads a final layout against the placed database that it starts from), and the check's failure on a wrong routing layer |
| `make flat-timing`, `make flat-timing-negative` | flat timing of both levels with each lane's parasitics on its instance, worst setup and hold on lane-to-spine and spine-to-lane paths, and the check's failure on a delayed lane clock |
| `make clock-report`, `make clock-report-negative` | clock insertion of the registers of both levels, skew across both levels over every `clk` sink (the SRAM clock pins included) and the spread at the lane clock pins, at every corner, and the check's failure on a delayed lane clock and on a delayed SRAM clock pin |
| `make tap-arrival`, `make tap-arrival-negative` | the H-tree's arrival at each lane clock pin, one corner per session, and the report's failure on a lengthened leg |
| `make htree-layers`, `make htree-layers-negative` | the H-tree's trunk, crossbar and legs on met4 and met5 only (no piece below met4 over 1 um), and the check's failure on a leg moved to met2 |
| `make hold-area`, `make hold-area-negative` | hold cell area of the whole design against the 8% limit, with the top's own share, and the check's failure on a lane with 15% hold cells |
| `make four-state`, `make four-state-negative` | the four-state reset simulation in Icarus, and its failure without `rst_n` |
| `make scan-shift`, `make scan-shift-negative` | a pattern flushed through every chain of both levels, and its failure on a broken chain |
| `make eco-source`, `make eco-synth` | release 1.1: the patch of `eco/` applied to a copy of the sources in `build/eco/src`, with its cases and design file, and the top's synthesis on it |
| `make eco-failing-case` | the patched bench on the released RTL, which must fail `test=presetn_start` at a 20.9 ns `clk` period and pass every other run |
| `make eco-assertion-negative` | the bench on a copy of the patched RTL that clears the settings early, which the assertion `settings_held` must fail |
| `make eco-rectify`, `make eco-rectify-negative` | release 1.1's rectification: the proof, on the patched and the released synthesis, that each settings register's new data input is `settings_reset ? R : (apb_presetn ? D : Q)` over its released one (`flow/classifier_eco/rectify.py`), and its negative test on a netlist with two data inputs swapped |
| `make eco-layout` | the functional ECO on release 1.0's final top: the rectification's 82 cells added beside their registers, every released cell kept, the changed nets and the kept nets round the legalized new cells routed again (variant `patch`) |
| `make eco-check-NAME`, `make eco-scan-shift`, `make eco-four-state` | the project's checks (flat-timing, clock-report, tap-arrival, htree-layers, hold-area, views, views-sdc-check) on the ECO'd top, with outputs under `build/eco`, and the four-state check on the patched RTL |
| `make eco-check-NAME-negative`, `make eco-four-state-negative` | the same checks' negative tests on the ECO'd top, and the four-state check's on the patched RTL |
| `make eco-check-floorplan`, `make eco-check-floorplan-negative` | the floorplan check on the ECO'd top's final layout (the starting utilization from release 1.0's placed top and the cells that the ECO added; pins, layers, macros and chains on the ECO'd layout, the chain trace through hold repair's delay cells), and its failure on a copy with one scan path cut after a delay cell |
| `make diagnosis` | the 20 worst setup paths of the lane, the top and the flat design at the slow corner, split into clock arrival, cell and wire delay, with clock arrival by register group and the clock branches of the worst path (`build/diagnosis`) |
| `make diagnosis-repeaters` | the top's pre-route repair again on a copy of its tree database, with every legalization's moves over 50 um printed (`flow/lib/repeater_moves.tcl`), and a check that the result is the flow's own |
| `make r12-global-route-lane` | release 1.2's lane in `build/lane_r12` (`flow/lane_r12`), from synthesis to the global route |
| `make r12-abstract-lane` | release 1.2's lane routed, its ECO round, slow, typical and fast parasitics, views and register arrival |
| `signoff run signoff/lane_r12.toml` | sign-off of release 1.2's lane, needs release 1.1's lane layout for its [frozen] table |
| `make r12-global-route-classifier` | release 1.2's top in `build/classifier_r12` to the global route, from release 1.1's patched synthesis (`make eco-synth` first) and release 1.2's lane views |
| `make r12-clock-groups-classifier` | arrival by register group of that top, skew across both levels and its worst setup paths |
| `make r12-route-classifier`, `make r12-finish-classifier`, `make r12-eco-classifier` | release 1.2's top by stage after the global route: detailed route, fill and GDS, and its ECO round on its own extraction with release 1.2's lane views (variant `eco`) |
| `signoff run signoff/classifier_r12.toml` | sign-off of release 1.2's top against the top's locked limits, release 1.2's goals and release 1.1's boundary (needs release 1.1's patched top for its [frozen] table and the lane_r12 run) |
| `make r12-check-NAME`, `make r12-check-NAME-negative` | the project's checks and their negative tests on the release 1.2 layouts, outputs under `build/release_1_2`, the clock report at 0.45 ns (`flow/classifier_r12/checks.mk`); `make r12-check-floorplan` reads both levels' final layouts |
| `make r12-settings-crossing`, `make r12-settings-crossing-negative` | when the `clk` side copies the settings after the edge that sets the run bit, against when they can first change (`scripts/settings_crossing.tcl`), on a routed top at the slow corner, and the measure's failure with a 20 ns `pclk`; `CROSSING_TOP_DB`, `CROSSING_TOP_SPEF` and `CROSSING_LANE_LIB` name another layout |
| `make eco-pictures` | the pictures of the ECO'd top in `doc/images`: the whole top and the register block where the patch lies |
| `make eco2-source`, `make eco2-synth` | release 1.1.1: `eco/window_read.patch` applied after release 1.1's patch to a copy in `build/eco2/src`, with its design file, and the top's synthesis on it |
| `make eco2-failing-case` | the new bench on release 1.1's RTL, which must fail `test=reset_window_read` and pass every other run |
| `make eco2-layout` | release 1.1.1's ECO on release 1.1's final top (`flow/classifier_eco2`): four gates reconnected, two SRAM clock stages removed, the changed nets routed again (variant `patch2`) |
| `signoff run signoff/classifier_eco2.toml` | sign-off of release 1.1.1's top: the locked top limits, the patched copy as the design, a [frozen] table that starts at release 1.1's final top, and size goals |
| `make eco2-check-NAME`, `make eco2-check-NAME-negative`, `make eco2-scan-shift`, `make eco2-scan-shift-negative`, `make eco2-four-state`, `make eco2-four-state-negative`, `make eco2-check-floorplan`, `make eco2-check-floorplan-negative` | the project's checks and their negative tests on release 1.1.1's top, outputs under `build/eco2` |
| `make eco2-pictures` | the picture of release 1.1.1's top in `doc/images` |

CI runs `.ci/run`, which installs what the tests use and calls `make test`.
`build/` holds every result and is not committed.

The committed SDCs source `sdc.tcl` of the `signoff` command, which sets the
port budgets against the mean clock arrival. The view SDCs that `make views`
writes carry those delays as fixed figures and read without the command.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | the self-checking testbench, the cases that `model/make_cases.py` generates, and the benches of the scan and four-state checks |
| `model/` | the bit-exact reference model, the case generator and the Murphi model |
| `constraints/` | SDC per level and mode |
| `flow/` | the Tcl flow on OpenROAD-flow-scripts: shared scripts in `flow/lib`, settings, pins, macros, grid, H-tree and routing hooks per level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations (release 1.1's top in `classifier_eco.toml`, release 1.1.1's in `classifier_eco2.toml`, release 1.2's in the `_r12` files), the locked limits and the pending list |
| `eco/` | the RTL and bench changes of release 1.1 and of release 1.1.1, one patch each, applied in that order |
| `doc/` | the specification, the interface note, the integration notes, the design review, the model check note and the layout pictures |
| `runs/` | the run table and a record of every run that decided something |

## Open items

Release 1.2 meets none of its targets on a signed-off layout yet. Its best
figures and what limits them:

- Lane setup: 0.170 ns at sign-off (lane-r12-12; release-1.1b 0.052, goal
  0.25), on `rst_n` through `input146` into `u_lane_input/input_valid`,
  which the ECO round cannot buffer (RSZ-0075); every other functional
  endpoint has 0.25 ns or more. lane-r12-10 reached 0.237 ns with clock pin
  slew over the limit, and lane-r12-11 0.119 ns with port skew over it. This
  goal is on the pending list (`signoff/pending`).
- Lane register spread: 0.426 ns at the slow corner after routing
  (lane-r12-12; release-1.1b 0.439), which leaves the top 0.024 ns of the
  0.45 ns of skew across both levels.
- Top setup: top-r12-8 (on lane-r12-11's views) is routed, and its
  extraction reads -1.33 ns at the slow corner before any ECO
  (`u_density0/select_memory` to `stage7_half`: launch 5.533 ns, capture
  5.008 ns, and a data path of 12.86 ns, round the north-west SRAM through
  six planned repeaters and then seven `buf_2` wire repeaters), and -0.46 ns
  on `apb_prdata[12]`. Release-1.1b's top read 0.071 ns.
- Top clock: the subtrees are balanced on the placement estimate (every
  unit within 4.705 to 5.098 ns at the tree of top-r12-8), but 40 clock nets
  below the unit roots span 750 to 2,056 um, and on the global route the top
  registers spread over 3.90 to 5.55 ns.
- Top ECO round: it stopped in top-r12-8 with no free site for a diode near
  `u_lane3/density_cut[1]`, after the flow's antenna repair after the
  detailed route had crashed (signal 11), which is now left out.
- Repeater moves: every legalization of top-r12-8 stayed under 50 um
  (largest 48.1 um, hold repair), against 189.3 um released.
- Not run on release 1.2: `signoff/classifier_r12.toml`, top and flat
  setup on a final layout, skew across both levels, the own checks
  (`make r12-check-NAME`) and their negative tests, the settings crossing on
  the new top, and the release build. `make r12-settings-crossing` measured
  release-1.1b's patched top (copy bound 54.4 ns, first change 82.5 ns,
  margin 28.1 ns, against the conservative 62.7 ns of the released
  crossing's reason) and its negative test failed with a 20 ns `pclk`, as it
  should; the new top has not been measured. Release-1.1b's figures still
  stand: 0.071 ns, 0.073 ns, 0.623 ns and the 62.7 ns bound.

Release 1.1.1 leaves these items open:

- `test=reset_window_read` covers density window reads alone. In a
  simulation without delays each synchronizer takes exactly two edges, so
  the `pclk` phase does not move the offset at which release 1.1 fails.
- The scan shift check's negative test breaks two chains of the lane model
  (`make eco2-scan-shift-negative` failed on both, as it should, in run
  release-1.1.1); it breaks no chain of the top.

The pending list (`signoff/pending`) holds one row, release 1.2's lane setup
goal above. With the SRAM clock pins counted, the clock report fails on the
tops of releases 1.0 and 1.1 (0.747 and 0.746 ns of skew at the slow corner,
`make clock-report` and `make eco-check-clock-report` in runs eco2-3b and
release-1.1.1); release 1.1.1 mends it. No other check of release 1.0, 1.1
or 1.1.1 fails.

Release 1.1 leaves these items open:

- The ECO is a rectification, not a copy of the patched netlist's cones:
  the copied cones (runs eco-1 to eco-5) changed 23 nets of over 500 um
  that cross the north-west SRAM and never routed clean. The rectification
  is proven register by register with exhaustive simulation over each
  cone's support, and sign-off's equivalence check proves the whole layout
  against the patched synthesis; the patched netlist's own gates are not in
  the layout.
- The ECO round's route depends on its thread count (eco-4 at eight threads
  did not follow eco-3 at six); `make eco-layout` pins four, and eco-9,
  eco-10 and both release builds gave the same markers at every iteration.
- The round's own passes and its route of every net do not mend its last
  short (eco-9, eco-10, release-1.1, release-1.1b); the fix stage does, on the filled
  layout. The round's incremental global route still sends some short nets
  round the register block; the fix stage reroutes the patch's detours
  (three register outputs over the slew and capacitance limits in eco-10).
- The failing case shows the hazard at a 20.9 ns `clk` period, which places
  the copy where the slow corner's delays can; at 12.475 ns a simulation
  without delays copies the settings before release 1.0 clears them, and only
  the assertion `settings_held` shows it there.
- Design review rows E2 (late resolution of the run synchronizer) and E7 (a
  settings write after the copy, then `apb_presetn`) have no bench case.
- The `pclk` crossing bound of 62.7 ns and its 17.2 ns margin are release
  1.0's figures; they were not measured again on the ECO'd top, whose
  `crossings` check passes with the rewritten reason.
- In release-1.1b, `make eco-check-floorplan-negative` stopped before the
  check: its first version looked for a delay cell that feeds a scan input
  directly, and the ECO'd top has none. The version of ea3d754 cuts the scan
  path at a delay cell further back, and on the same build the check then
  failed as it should, and it failed the check as it should inside the
  whole `make signoff` of run release-1.1.1.
- The scan shift check's negative test breaks a lane chain and has run on
  release 1.0's layouts only; the other own checks' negative tests ran on
  the ECO'd top after release-1.1b's `make signoff`, on its build, and
  failed as they should (runs/make_signoff.rst, section release-1.1b).

The items below are known weaknesses of release 1.0.

- At the release commit, `make flat-timing-negative` and `make
  clock-report-negative` stop before their check: the SPEF editor that
  delays a lane clock pin did not accept the trailing space that OpenRCX
  writes after the drawn H-tree's lane pin resistor. The editor is fixed
  after the release (ebf59b5), and both tests then failed as they should on
  the release build. `make signoff` runs none of release 1.0's negative tests.

- The top's setup margin is 0.082 ns (top-29: 0.234 ns). The worst path lies
  between two `u_density0` registers whose clocks drew 0.55 ns apart at the
  slow corner with the new tree, and the ECO round mends it by resizing; the
  subtree matching at the taps was not changed.
- The repairs on the global route move each of their repeaters that lands
  over a lane to the nearest free row, up to 1,000 um away, so a net can
  end up longer than the repair judged it.
- The global route still sends some nets round the crowded band above the
  north-west SRAM and the mouth of the channel beside it. In top-31 a buf_16
  drove 410 um into that mouth (1.66 ns of slew); the ECO round splits such
  nets with a buffer.
- The ECO round's last route of every net, which runs only when the passes
  leave router markers, has not yet been seen to mend one.
- Timing-driven global placement runs again (the error came from a free
  `scan_en` load that the lane views no longer present), but in top-32 it
  left setup at -0.020 ns, so the top places without it.
- `apb_presetn` enters the `clk` domain through its own synchronizer and is
  bounded by its 16 ns APB budget plus one `clk` period, with no hold check.
- In release 1.0, an `apb_presetn` assertion in the cycle right after the
  write that sets the run bit clears the settings inside the window in which
  the `clk` domain loads its shadow copies, so the clusters of that short run
  can see a mix of old and reset settings, and their densities keep the
  error. Release 1.1 mends it; `make eco-failing-case` shows the released RTL
  failing `test=presetn_start` at a 20.9 ns `clk` period.
- One mutant of the top survives the sign-off draw (or is set aside, from run
  to run): it changes the broadcast bus address only while its valid is low,
  which the specification leaves undefined (section Sign-off). The lane's
  three survivors of the top's testbench are caught by the lane testbench
  (`tb/lane_tb.sv`).
- The hand-off views' Liberty of both levels leaves out the SDC's derates,
  which OpenSTA's timing-model writer drops, and the top's rests on the
  SRAMs' typical view.
