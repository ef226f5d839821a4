Release 1.2 diagnosis
=====================

Release 1.1 signs off with 0.052 ns of setup on the lane, 0.071 ns on the
ECO'd top and 0.073 ns on the flat design at the slow corner, and 0.623 ns
of skew across both levels against the 0.7 ns limit. Before changing the
flow for release 1.2 we read the layouts of run release-1.1b as they stand:
the lane's final layout (its ECO round) and the ECO'd top, with their
OpenRCX extractions at maximum RC. Nothing in the flow was changed for these
reports.

How the figures were made
-------------------------

``make diagnosis`` (``scripts/timing_diagnosis.tcl``) times three views at
the slow corner in functional mode: the lane alone with its own SDC, the top
with the lane's slow Liberty abstract, and the flat design with each lane's
parasitics on its instance (the flat timing check's loader). For each view
it prints the 20 worst setup paths, the clock arrival of every register
group, and the two clock branches of the worst register-to-register path.
A path is split as follows:

* ``launch`` is the late clock arrival at the launching register's clock pin
  (for an input port, the time at the port with its budget).
* ``capture`` is the early clock arrival at the capturing register, less the
  period. The check uses it with the 5% early derate, so ``capture - launch``
  is the clock's share of the path including the derate on both branches.
  The reconvergence credit is not in it.
* ``cell`` sums the delays to output pins, ``wire`` the delays to input pins
  and output ports, and ``setup`` is the library setup time plus the 0.35 ns
  uncertainty.

``make diagnosis-repeaters`` runs the top's pre-route repair again on a copy
of its tree database with ``flow/lib/repeater_moves.tcl`` round every
``detailed_placement``. The monitor prints each cell that a legalization
moved more than 50 um, with the net that it drives, that net's
half-perimeter after the move and the macro under its start, and the
largest move of each call. The rerun's ``4_cts.odb`` is byte for byte the
flow's. The global route stage, whose hook legalizes three more times, was
run again once in the same way in a scratch copy of the build (at eight
threads; 50,297 instances, none at another place, the same DEF and guides
as the flow's ``5_1_grt.odb``). Its three calls moved no cell further than
20 um (largest 10.1, 18.2 and 19.7 um), so ``make diagnosis-repeaters``
covers the pre-route repair only.

Worst setup paths
-----------------

Lane (slack 0.053 ns, as sign-off's 0.052)::

   PATHS 20 worst setup paths, view lane
   rank   slack  launch capture   skew    cell    wire stages   setup  start -> end
     1   0.053  13.610   2.689 -10.921   0.673   0.039      2   0.789  rst_n -> u_lane_input/input_valid$_DFF_P_/D
       groups: port -> input port
     2   0.056   3.107   3.088 -0.018   1.074   0.001      2   0.350  u_node_registers/g_tree[8].g_word[0].g_entry[0].g_node.node[1]$_DFF_P_/Q -> scan_out[1]
       groups: node registers -> port, port budget -10.975 ns
     3   0.118   2.972   3.088  0.116   1.106   0.042      2   0.350  u_lane_input/input_valid$_DFF_P_/Q -> scan_out[0]
       groups: input port -> port, port budget -10.975 ns
     4   0.197  13.645   2.684 -10.962   0.291   0.082      1   0.943  scan_in[0] -> u_pileup_correction/rho[5]$_DFF_P_/SCD
       groups: port -> pileup correction
     5   0.205  13.590   2.643 -10.947   0.533   0.000      2   0.790  config_valid -> broadcast_valid$_SDFF_PN0_/D
       groups: port -> broadcast
     6   0.212   2.962   3.088  0.127   1.064   0.001      2   0.350  u_lane_input/request_energy[5]$_DFF_P_/Q -> density_request_energy[5]
       groups: input port -> port, port budget -10.975 ns
     7   0.231   2.963   3.088  0.125   1.043   0.001      2   0.350  u_decision/decision_record[28]$_SDFF_PN0_/Q -> decision_record[28]
       groups: decision port -> port, port budget -10.975 ns
     8   0.235   2.960   3.088  0.128   1.042   0.001      2   0.350  u_lane_input/request_energy[4]$_DFF_P_/Q -> density_request_energy[4]
       groups: input port -> port, port budget -10.975 ns
     9   0.235   2.965   3.088  0.123   1.037   0.001      2   0.350  u_lane_input/request_em_like$_DFF_P_/Q -> density_request_class
       groups: input port -> port, port budget -10.975 ns
    10   0.236   2.963   3.088  0.125   1.039   0.001      2   0.350  u_decision/decision_record[31]$_SDFF_PN0_/Q -> decision_record[31]
       groups: decision port -> port, port budget -10.975 ns
    11   0.237   2.966   3.088  0.123   1.034   0.002      2   0.350  u_lane_input/request_energy[7]$_DFF_P_/Q -> density_request_energy[7]
       groups: input port -> port, port budget -10.975 ns
    12   0.238   2.973   3.088  0.115   1.027   0.001      2   0.350  u_lane_input/request_valid$_SDFF_PN0_/Q -> density_request_valid
       groups: input port -> port, port budget -10.975 ns
    13   0.240   2.964   3.088  0.124   1.034   0.001      2   0.350  u_lane_input/request_energy[1]$_DFF_P_/Q -> density_request_energy[1]
       groups: input port -> port, port budget -10.975 ns
    14   0.240   2.969   3.088  0.119   1.028   0.001      2   0.350  u_lane_input/request_energy[11]$_DFF_P_/Q -> density_request_energy[11]
       groups: input port -> port, port budget -10.975 ns
    15   0.241   2.968   3.088  0.120   1.028   0.001      2   0.350  u_lane_input/request_bin[5]$_DFF_P_/Q -> density_request_bin[5]
       groups: input port -> port, port budget -10.975 ns
    16   0.242   2.963   3.088  0.125   1.032   0.001      2   0.350  u_decision/decision_record[19]$_SDFF_PN0_/Q -> decision_record[19]
       groups: decision port -> port, port budget -10.975 ns
    17   0.245   2.965   3.088  0.123   1.027   0.002      2   0.350  u_lane_input/request_energy[9]$_DFF_P_/Q -> density_request_energy[9]
       groups: input port -> port, port budget -10.975 ns
    18   0.245   2.973   3.088  0.115   1.019   0.001      2   0.350  u_decision/decision_record[17]$_SDFF_PN0_/Q -> decision_record[17]
       groups: decision port -> port, port budget -10.975 ns
    19   0.246   2.968   3.088  0.120   1.024   0.001      2   0.350  u_lane_input/request_energy[3]$_DFF_P_/Q -> density_request_energy[3]
       groups: input port -> port, port budget -10.975 ns
    20   0.246   2.964   3.088  0.125   1.027   0.001      2   0.350  u_lane_input/request_energy[6]$_DFF_P_/Q -> density_request_energy[6]
       groups: input port -> port, port budget -10.975 ns

Every one of the lane's 20 worst paths crosses a port: its setup margin is
spent on the port budgets (2.0 ns in, 1.5 ns out, against the mean register
arrival), not inside the lane. The worst path of each pair of groups shows
the gap to the internal paths::

   GROUPS worst path of each group pair among the 5000 worst endpoints
     port -> input port                                   0.053     66 endpoints  rst_n -> u_lane_input/input_valid$_DFF_P_/D
     node registers -> port                               0.056      1 endpoints  u_node_registers/g_tree[8].g_word[0].g_entry[0].g_node.node[1]$_DFF_P_/Q -> scan_out[1]
     input port -> port                                   0.118     23 endpoints  u_lane_input/input_valid$_DFF_P_/Q -> scan_out[0]
     port -> pileup correction                            0.197     21 endpoints  scan_in[0] -> u_pileup_correction/rho[5]$_DFF_P_/SCD
     port -> broadcast                                    0.205     33 endpoints  config_valid -> broadcast_valid$_SDFF_PN0_/D
     decision port -> port                                0.231     33 endpoints  u_decision/decision_record[28]$_SDFF_PN0_/Q -> decision_record[28]
     port -> other lane                                   0.387      1 endpoints  rst_n -> reset_n$_DFF_P_/D
     port -> decision port                                0.535     12 endpoints  density_cut[10] -> u_decision/cut[10]$_DFF_P_/D
     pileup correction -> decision port                   1.760     13 endpoints  u_pileup_correction/pileup_energy[3]$_DFF_P_/Q -> u_decision/decision_record[0]$_SDFF_PN0_/D
     parameters -> pileup correction                      1.766     45 endpoints  u_lane_parameters/area_factor[6]$_DFF_P_/Q -> u_pileup_correction/high_product[22]$_DFF_P_/D
     input port -> trees                                  2.403    180 endpoints  u_lane_input/input_word[24]$_DFF_P_/Q -> g_tree[9].u_tree/goes_right[4]$_DFF_P_/D
     pileup correction -> pileup correction               3.040     17 endpoints  u_pileup_correction/low_product[14]$_DFF_P_/Q -> u_pileup_correction/pileup_energy[13]$_DFF_P_/D
     trees -> score adder                                 3.147     48 endpoints  g_tree[10].u_tree/leaf_value[0]$_DFF_P_/Q -> u_score_adder/hadronic_second[7]$_DFF_P_/D
     trees -> trees                                       3.481    126 endpoints  g_tree[9].u_tree/goes_right[0]$_DFF_P_/Q -> g_tree[9].u_tree/leaf_value[1]$_DFF_P_/D
     pipeline stages -> score adder                       3.593     12 endpoints  em_like_stage[5]$_DFF_P_/Q -> u_score_adder/score[7]$_SDFF_PN1_/D

* Inputs. ``rst_n`` reaches ``input_valid`` through the input buffer and one
  ``and2_1`` (0.67 ns of cells). The capturing register's clock arrives
  2.97 ns late and 2.69 ns early, against the 3.09 ns mean that the budget is
  measured from: the free registers of the input port sit 0.12 ns ahead of
  the mean, and the 5% derate on a 2.8 ns tree takes 0.28 ns more.
* Outputs. Each ``decision_record``, ``density_request`` and ``scan_out``
  port is an ``sdfxtp_1`` and a ``buf_4`` (1.03 to 1.07 ns), launched 0.12 ns
  ahead of the mean. ``scan_out[1]`` ends chain 1 on a node register behind a
  clock gate (3.107 ns launch), which leaves it 0.056 ns.
* The flow's repairs stop at 0.1 ns of setup margin and the lane's ECO round
  at none, so nothing sized these cells further.
* Inside the lane the worst path has 1.76 ns (pileup correction to the
  decision port); trees to the score adder have 3.15 ns.

Top with the lane abstract (slack 0.073 ns). The flat design's 20 worst
paths are these 20 paths with the same figures, so they are listed once::

   PATHS 20 worst setup paths, view top
   rank   slack  launch capture   skew    cell    wire stages   setup  start -> end
     1   0.073   4.950   4.396 -0.555  10.955   0.420     28   0.611  u_density0/select_result2$_DFF_P_/Q -> u_density0/cut_word[0]$_DFF_P_/D
       groups: u_density0 -> u_density0
     2   0.131   4.950   4.554 -0.396  10.850   0.417     28   0.820  u_density0/select_result2$_DFF_P_/Q -> u_density0/stage7_half$_DFF_P_/D
       groups: u_density0 -> u_density0
     3   0.267   4.782   4.502 -0.279  11.087   0.153     32   0.781  u_density1/select_result1$_DFF_P_/Q -> u_density1/stage7_half$_DFF_P_/D
       groups: u_density1 -> u_density1
     4   0.282   4.782   4.336 -0.445  11.218   0.247     31   0.626  u_density1/select_result1$_DFF_P_/Q -> u_density1/cut_word[0]$_DFF_P_/D
       groups: u_density1 -> u_density1
     5   0.286   5.043   4.415 -0.628  10.778   0.108     25   0.815  u_density0/select_memory$_DFF_P_/Q -> u_density0/result1_rho[18]$_DFF_P_/D
       groups: u_density0 -> u_density0
     6   0.324   4.890   4.504 -0.386  11.287   0.023     28   0.817  u_density2/select_memory$_DFF_P_/Q -> u_density2/result1_rho[18]$_DFF_P_/D
       groups: u_density2 -> u_density2
     7   0.348   5.043   4.500 -0.543  10.797   0.129     26   0.797  u_density0/select_memory$_DFF_P_/Q -> u_density0/result1_rho[16]$_DFF_P_/D
       groups: u_density0 -> u_density0
     8   0.364   4.782   4.305 -0.477  11.159   0.028     28   0.838  u_density1/select_result1$_DFF_P_/Q -> u_density1/result1_rho[17]$_DFF_P_/D
       groups: u_density1 -> u_density1
     9   0.366   5.043   4.478 -0.565  10.768   0.107     25   0.808  u_density0/select_memory$_DFF_P_/Q -> u_density0/result1_rho[19]$_DFF_P_/D
       groups: u_density0 -> u_density0
    10   0.425   4.890   4.504 -0.386  11.197   0.023     28   0.805  u_density2/select_memory$_DFF_P_/Q -> u_density2/result1_rho[17]$_DFF_P_/D
       groups: u_density2 -> u_density2
    11   0.444   4.663   4.262 -0.401  11.014   0.302     25   0.649  u_density3/select_result1$_DFF_P_/Q -> u_density3/cut_word[0]$_DFF_P_/D
       groups: u_density3 -> u_density3
    12   0.510   5.043   4.500 -0.543  10.626   0.128     26   0.807  u_density0/select_memory$_DFF_P_/Q -> u_density0/result1_rho[15]$_DFF_P_/D
       groups: u_density0 -> u_density0
    13   0.518   4.782   4.327 -0.455  11.037   0.025     36   0.831  u_density1/select_result1$_DFF_P_/Q -> u_density1/result1_rho[15]$_DFF_P_/D
       groups: u_density1 -> u_density1
    14   0.587   4.782   4.327 -0.455  10.964   0.030     28   0.829  u_density1/select_result1$_DFF_P_/Q -> u_density1/result1_rho[18]$_DFF_P_/D
       groups: u_density1 -> u_density1
    15   0.635   4.890   4.504 -0.386  10.980   0.023     28   0.812  u_density2/select_memory$_DFF_P_/Q -> u_density2/result1_rho[19]$_DFF_P_/D
       groups: u_density2 -> u_density2
    16   0.640   5.043   4.478 -0.565  10.494   0.107     24   0.809  u_density0/select_memory$_DFF_P_/Q -> u_density0/result1_rho[17]$_DFF_P_/D
       groups: u_density0 -> u_density0
    17   0.885   4.782   4.326 -0.455  10.696   0.027     28   0.802  u_density1/select_result1$_DFF_P_/Q -> u_density1/result1_rho[19]$_DFF_P_/D
       groups: u_density1 -> u_density1
    18   0.947   4.890   4.504 -0.386  10.667   0.022     28   0.814  u_density2/select_memory$_DFF_P_/Q -> u_density2/result1_rho[15]$_DFF_P_/D
       groups: u_density2 -> u_density2
    19   1.158   4.890   4.504 -0.386  10.461   0.023     26   0.808  u_density2/select_memory$_DFF_P_/Q -> u_density2/result1_rho[16]$_DFF_P_/D
       groups: u_density2 -> u_density2
    20   1.218   4.663   4.531 -0.131  10.317   0.109     22   0.793  u_density3/select_result1$_DFF_P_/Q -> u_density3/stage7_half$_DFF_P_/D
       groups: u_density3 -> u_density3

All 20 are read-modify-write paths inside one density unit, from the
unit's select registers through the blend to ``cut_word``, ``stage7_half``
and ``result1_rho``. Their data paths hold 10.3 to 11.3 ns of cells in 22 to
36 stages, and 0.02 to 0.42 ns of wire; the clock takes 0.13 to 0.63 ns of
each path. The flat view adds no path of its own to the list: its worst
path across a lane boundary has 1.568 ns (``scan_in[2]`` into lane 1's
pileup correction), and release-1.1b's flat timing check read 8.095 ns on
lane-to-spine and 6.003 ns on spine-to-lane paths.

The top's clock below the taps
------------------------------

Clock arrival at the slow corner by register group of the top (late
arrival; ``levels`` counts the cells from the ``clk`` pin, the H-tree and
the delay chains included)::

   CLOCK all 2995 clock pins, mean 4.901, 2.209 to 5.307 ns
   group                          pins      min     mean      max   spread  levels  gated taps
   SRAM model store                  4    4.812    4.979    5.104    0.292   18-19      0 north_east,south_east,west
   SRAM u_density0                   2    4.946    5.127    5.307    0.360      19      0 north_west,west
   SRAM u_density1                   2    4.883    4.987    5.091    0.208   18-21      0 east,north_east
   SRAM u_density2                   2    4.794    4.872    4.951    0.157      19      0 south_west,west
   SRAM u_density3                   2    4.837    5.027    5.217    0.380   18-21      0 east,south_east
   bridge                          146    4.866    5.014    5.108    0.242   15-16      0 east,north_west,west
   counters                        128    4.857    4.966    5.048    0.191      16      0 west
   model store                     143    4.704    4.947    5.184    0.480   14-16      0 east,north_east,south_east,west
   other top                         6    2.209    3.168    5.023    2.814    5-16      0 -,north_west,west
   stations                        392    4.629    4.820    5.088    0.459   14-16      0 east,north_east,north_west,south_east,south_west,west
   u_density0                      542    4.858    4.983    5.110    0.252   14-16      0 north_west,west
   u_density1                      542    4.695    4.871    5.050    0.355   14-16      0 east,north_east,north_west,west
   u_density2                      542    4.727    4.966    5.049    0.321   14-16      0 south_west,west
   u_density3                      542    4.630    4.802    5.047    0.417   14-16      0 east,south_east,south_west,west

``other top`` holds the four lane clock pins (2.21 to 2.29 ns) and the two
reset registers. Each tap buffer sits behind a chain of five to seven
``clkbuf_2`` stages that brings its subtree to the lanes' mean register
arrival. Below the tap come two or three levels that the tree builder made
and a leaf stage, some of them behind a ``clkbuf_2`` of the subtree
balance.

No unit hangs from one tap. Every clock pin goes to the nearest tap
(``flow/classifier/htree.tcl``), so ``u_density0`` and ``u_density2`` are
split over two taps, ``u_density1`` and ``u_density3`` over four, the model
store over four and the stations over six.

Why ``u_density0`` launches and captures 0.55 ns apart
------------------------------------------------------

The worst path runs from ``u_density0/select_result2`` on the north-west tap
to ``u_density0/cut_word[0]`` on the west tap. Their clock paths part at the
output of the H-tree's west centre buffer, 1.461 ns from the pin::

   BRANCHES of u_density0/select_result2$_DFF_P_/Q -> u_density0/cut_word[0]$_DFF_P_/D, parting after htree_centre_west/X
     launch     1.461 htree_centre_west/X                                          sky130_fd_sc_hd__clkbuf_16
     launch     1.465 htree_leg_north_west/A                                       sky130_fd_sc_hd__clkbuf_16
     launch     1.903 htree_leg_north_west/X                                       sky130_fd_sc_hd__clkbuf_16
     launch     1.919 htree_delay_north_west_5/A                                   sky130_fd_sc_hd__clkbuf_2
     launch     2.162 htree_delay_north_west_5/X                                   sky130_fd_sc_hd__clkbuf_2
     launch     2.162 htree_delay_north_west_4/A                                   sky130_fd_sc_hd__clkbuf_2
     launch     2.327 htree_delay_north_west_4/X                                   sky130_fd_sc_hd__clkbuf_2
     launch     2.327 htree_delay_north_west_3/A                                   sky130_fd_sc_hd__clkbuf_2
     launch     2.496 htree_delay_north_west_3/X                                   sky130_fd_sc_hd__clkbuf_2
     launch     2.496 htree_delay_north_west_2/A                                   sky130_fd_sc_hd__clkbuf_2
     launch     2.663 htree_delay_north_west_2/X                                   sky130_fd_sc_hd__clkbuf_2
     launch     2.663 htree_delay_north_west_1/A                                   sky130_fd_sc_hd__clkbuf_2
     launch     2.867 htree_delay_north_west_1/X                                   sky130_fd_sc_hd__clkbuf_2
     launch     2.867 htree_tap_north_west/A                                       sky130_fd_sc_hd__clkbuf_16
     launch     3.200 htree_tap_north_west/X                                       sky130_fd_sc_hd__clkbuf_16
     launch     3.218 clkbuf_regs_0_/A                                             sky130_fd_sc_hd__clkbuf_16
     launch     3.502 clkbuf_regs_0_/X                                             sky130_fd_sc_hd__clkbuf_16
     launch     3.504 clkbuf_0_htree_tap_north_west_regs/A                         sky130_fd_sc_hd__clkbuf_16
     launch     3.849 clkbuf_0_htree_tap_north_west_regs/X                         sky130_fd_sc_hd__clkbuf_16
     launch     3.859 clkbuf_1_1__f_htree_tap_north_west_regs/A                    sky130_fd_sc_hd__clkbuf_16
     launch     4.317 clkbuf_1_1__f_htree_tap_north_west_regs/X                    sky130_fd_sc_hd__clkbuf_16
     launch     4.333 htree_delay_clkbuf_leaf_19_htree_tap_north_west_regs_1/A     sky130_fd_sc_hd__clkbuf_2
     launch     4.640 htree_delay_clkbuf_leaf_19_htree_tap_north_west_regs_1/X     sky130_fd_sc_hd__clkbuf_2
     launch     4.640 clkbuf_leaf_19_htree_tap_north_west_regs/A                   sky130_fd_sc_hd__clkbuf_16
     launch     4.948 clkbuf_leaf_19_htree_tap_north_west_regs/X                   sky130_fd_sc_hd__clkbuf_16
     launch     4.950 u_density0/select_result2$_DFF_P_/CLK                        sky130_fd_sc_hd__sdfxtp_4
     launch     5.831 u_density0/select_result2$_DFF_P_/Q                          sky130_fd_sc_hd__sdfxtp_4
     capture    1.461 htree_centre_west/X                                          sky130_fd_sc_hd__clkbuf_16
     capture    1.465 htree_delay_west_7/A                                         sky130_fd_sc_hd__clkbuf_2
     capture    1.750 htree_delay_west_7/X                                         sky130_fd_sc_hd__clkbuf_2
     capture    1.751 htree_delay_west_6/A                                         sky130_fd_sc_hd__clkbuf_2
     capture    1.929 htree_delay_west_6/X                                         sky130_fd_sc_hd__clkbuf_2
     capture    1.929 htree_delay_west_5/A                                         sky130_fd_sc_hd__clkbuf_2
     capture    2.102 htree_delay_west_5/X                                         sky130_fd_sc_hd__clkbuf_2
     capture    2.102 htree_delay_west_4/A                                         sky130_fd_sc_hd__clkbuf_2
     capture    2.272 htree_delay_west_4/X                                         sky130_fd_sc_hd__clkbuf_2
     capture    2.272 htree_delay_west_3/A                                         sky130_fd_sc_hd__clkbuf_2
     capture    2.441 htree_delay_west_3/X                                         sky130_fd_sc_hd__clkbuf_2
     capture    2.441 htree_delay_west_2/A                                         sky130_fd_sc_hd__clkbuf_2
     capture    2.604 htree_delay_west_2/X                                         sky130_fd_sc_hd__clkbuf_2
     capture    2.604 htree_delay_west_1/A                                         sky130_fd_sc_hd__clkbuf_2
     capture    2.803 htree_delay_west_1/X                                         sky130_fd_sc_hd__clkbuf_2
     capture    2.803 htree_tap_west/A                                             sky130_fd_sc_hd__clkbuf_16
     capture    3.113 htree_tap_west/X                                             sky130_fd_sc_hd__clkbuf_16
     capture    3.119 clkbuf_regs_2_/A                                             sky130_fd_sc_hd__clkbuf_16
     capture    3.371 clkbuf_regs_2_/X                                             sky130_fd_sc_hd__clkbuf_16
     capture    3.371 clkbuf_0_htree_tap_west_regs/A                               sky130_fd_sc_hd__clkbuf_16
     capture    3.822 clkbuf_0_htree_tap_west_regs/X                               sky130_fd_sc_hd__clkbuf_16
     capture    3.834 clkbuf_3_4_0_htree_tap_west_regs/A                           sky130_fd_sc_hd__clkbuf_16
     capture    4.301 clkbuf_3_4_0_htree_tap_west_regs/X                           sky130_fd_sc_hd__clkbuf_16
     capture    4.313 htree_delay_clkbuf_leaf_65_htree_tap_west_regs_1/A           sky130_fd_sc_hd__clkbuf_2
     capture    4.581 htree_delay_clkbuf_leaf_65_htree_tap_west_regs_1/X           sky130_fd_sc_hd__clkbuf_2
     capture    4.582 clkbuf_leaf_65_htree_tap_west_regs/A                         sky130_fd_sc_hd__clkbuf_16
     capture    4.856 clkbuf_leaf_65_htree_tap_west_regs/X                         sky130_fd_sc_hd__clkbuf_16
     capture    4.858 u_density0/cut_word[0]$_DFF_P_/CLK                           sky130_fd_sc_hd__sdfxtp_1

The late arrivals at the two registers differ by 0.092 ns only (4.950 and
4.858 ns). The rest of the 0.555 ns is the 5% derate on the 3.4 to 3.5 ns of
clock path that each side has after the parting point: a delay chain of
five or seven stages, the tap buffer, three tree levels and a leaf delay
stage. The subtrees are matched in late arrival, as the flow built them to
be; the launch and capture registers of the unit's loop are on different
taps, so almost the whole tree is uncommon to them.

Lane arrivals by group
----------------------

Late arrival at the slow corner, lane alone (all groups but the node
registers and parameters are on free clocks)::

   CLOCK all 4726 clock pins, mean 3.088, 2.884 to 3.322 ns
   group                          pins      min     mean      max   spread  levels  gated taps
   broadcast                        33    2.920    2.939    2.978    0.058       7      0 -
   decision port                    45    2.921    2.953    2.974    0.054       7      0 -
   input port                       93    2.923    2.969    2.976    0.053       7      0 -
   node registers                 3900    2.884    3.112    3.322    0.439       7   3900 -
   other lane                        1    2.970    2.970    2.970    0.000       7      0 -
   parameters                       28    3.065    3.197    3.294    0.229     7-8     28 -
   pileup correction                78    2.962    2.974    3.017    0.056       7      0 -
   pipeline stages                 188    2.912    2.961    3.007    0.095       7      0 -
   score adder                      60    2.943    2.957    3.011    0.069       7      0 -
   trees                           300    2.913    2.976    3.055    0.141       7      0 -

The 195 clock gates (``sdlclkp_1``) each drive a two-level tree of their
own, ``clkbuf_16`` cells that the tree builder put below every gated word
clock of 20 to 22 registers. The free registers hang from a separate tree
that the builder delayed by three ``clkbuf_16`` stages to meet the gated
ones. The node registers spread over 0.44 ns (2.88 to 3.32 ns), 128 of them
more than 0.15 ns after the mean of all and 110 more than 0.15 ns before it.
The parameters' gated registers are the latest group (mean 3.20 ns).

The free registers, the port registers among them, are not late: they sit
at 2.95 to 2.98 ns on average, 0.12 to 0.14 ns ahead of the mean (3.09 ns),
which the 3,900 gated node registers set. For the input ports that early
capture costs setup; for the output ports the early launch is what leaves
them the 0.23 ns they have.

Repair repeaters moved more than 50 um
--------------------------------------

137 cells were moved more than 50 um, every one by the legalization after
``repair_design`` in the pre-route repair, at the legalizer's default reach
(500 sites and 100 rows). All are the repair's long-wire buffers (86
``buf_16``, 50 ``buf_8`` and one ``buf_6``). 88 moved 100 to 500 um, 49 moved
50 to 100 um, and the largest move is 189.3 um (``wire4850``). 131 of them
started over an SRAM of the spine and 6 over a lane:

.. list-table::
   :header-rows: 1

   * - Macro under the start
     - Repeaters
   * - ``u_model/u_model_a``
     - 56
   * - ``u_model/u_model_b``
     - 18
   * - ``u_density0`` SRAM
     - 21
   * - ``u_density1`` SRAM
     - 15
   * - ``u_density2`` SRAM
     - 9
   * - ``u_density3`` SRAM
     - 12
   * - ``u_lane2``
     - 4
   * - ``u_lane0``, ``u_lane3``
     - 1 each

``runs/release_1_2_repeater_moves.txt`` lists all 137 with their nets and
lengths. The longest nets at the move are the port and scan nets that cross
a lane: ``scan_out[10]`` (1,455 um half-perimeter, started over ``u_lane2``)
and ``decision0_record[2]`` (1,246 um, over ``u_model_a``). The global route
stage's own repair splits some of these nets again at 700 um. The
``-max_displacement {1000 1000}`` of the global route stage, which the
release notes name, is not where the repeaters moved in this build.

Fixes and what each should move
-------------------------------

.. list-table::
   :header-rows: 1

   * - Fix
     - Figure expected to move
   * - Lane: repair setup to 0.35 ns of margin in every stage and the ECO round, so that the port cells (``and2_1``, ``sdfxtp_1``, ``buf_4``) are sized
     - lane setup from 0.05 to over 0.25 ns
   * - Lane: end each scan chain on a free register next to its ``scan_out`` pin
     - ``scan_out[1]`` from 0.056 ns to the other output ports' figure
   * - Lane: bring the gated word clocks and the free tree to one arrival, with the strongest gate on late words
     - lane spread from 0.44 ns to about 0.2 ns at slow
   * - Top: each density unit, with its SRAM, on one tap, and its loop registers on branches that part late
     - the 0.555 ns of the worst path's clock to under 0.2 ns; top setup over 0.25 ns
   * - Top: shorter delay chains at the taps, following a shorter lane tree
     - skew across both levels from 0.623 ns towards 0.45 ns, less derate on every uncommon branch
   * - Top: sites kept free for repeaters in the channels and beside the SRAM rows, and a repair that places onto them, with ``REPEATER_MOVE_LIMIT_UM=50`` on every legalization
     - largest repeater move from 189.3 um to under 50 um

First trials on the lane's tree
-------------------------------

Before writing the lane's new tree stage we tried the tree builder on the
placed lane of release-1.1b, in scratch sessions at the slow corner with
placement parasitics (late arrival of all 4,726 register clock pins):

.. list-table::
   :header-rows: 1

   * - Tree
     - Arrival (ns)
     - Clock buffers
     - Result
   * - As released (``-sink_clustering_enable``)
     - 2.871 to 3.358, mean 3.103
     - 792
     - the released spread
   * - Released settings, gates ``sdlclkp_4``
     - 2.808 to 3.214
     - 803
     - late gated words 0.14 ns earlier
   * - Sink clusters of 25 within 400 um, gates ``sdlclkp_2``
     - 2.838 to 3.248, mean 3.085
     - 723
     - the same with ``-balance_levels``
   * - Tree on ``clk`` only (``-clk_nets clk``), gates ``sdlclkp_4`` driving their registers
     - 2.274 to 2.810, mean 2.634
     - 197
     - 0.5 ns less insertion, but the word clocks reach 0.35 to 0.57 ns of slew at slow
   * - Sink clusters of 40 within 600 um, buffers 150 um apart
     - 2.936 to 3.329
     - 711
     - slower, 0.45 ns of slew

A scratch balance step after the tree, which delayed each early leaf group
with one or more clock buffers towards a target, widened the spread instead
of narrowing it (3.03 to 3.29 ns towards the mean, 3.08 to 3.37 ns towards
the 80% point): the smallest stage adds 0.15 ns or more, so every group
that needed less overshot. It is not in the flow. The lane's tree for
release 1.2 has still to be written.

What was not done
-----------------

* The reports cover the slow corner in functional mode. Shift mode has over
  4 ns of setup at both levels (release-1.1b sign-off) and was not split.
* The global route stage's rerun with the monitor is not a make target; its
  driver was a scratch file.
* The moves of the antenna repair's diodes are not seen by the monitor,
  which ``repair_antennas`` does not call.
* The monitor's limit (``REPEATER_MOVE_LIMIT_UM``), which stops a session
  on a larger move, is used by no flow yet and has no negative test target.
  In a scratch session it stopped on a forced 267 um move, as it should.
