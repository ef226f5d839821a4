# Hold repair takes the delay cell with the best delay for its area, which was
# dlygate4sd3_1 (1.17 ns at the slow corner). On the input ports that broke
# setup, so repair_timing gave up on them. The long delay cells are kept out,
# so that the repair chooses clkdlybuf4s25 or smaller.
set_dont_use {sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlymetal6s4s_1
              sky130_fd_sc_hd__dlymetal6s6s_1 sky130_fd_sc_hd__clkdlybuf4s50_*}
