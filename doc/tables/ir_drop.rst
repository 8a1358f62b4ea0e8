.. ============================================================================
.. ir_drop.rst
.. Static drop by tile instance and net, generated
.. ============================================================================
.. Written by flow/checks/ir_table.py (make ir-table) from the sign-off
.. results of run full-07. Edit the script, not this file.

The drops of run full-07 at the drain-burst power P of the bench's workload
(73.81 mW at the top, of which 6.50 mW in each tile) and a supply of 0.7 V are
given in the following table, against 3% of the supply at 1.25 P.

=========  ===  ======  =======  ======  ======  ===========  =======  =================================================
Instance   Net  Top mV  Tile mV  Sum mV  At P %  At 1.25 P %  Verdict  Worst point (um)
=========  ===  ======  =======  ======  ======  ===========  =======  =================================================
u_tile0    VDD  1.44    0.98     2.42    0.35    0.43         met      u_tile0/clkbuf_4_0_0_clk_regs (64.31, 37.21)
u_tile0    VSS  2.12    1.14     3.26    0.47    0.58         met      u_tile0/u_control.pipe_phase_reg (64.18, 37.48)
u_tile1    VDD  1.61    0.98     2.60    0.37    0.46         met      u_tile1/clkbuf_4_0_0_clk_regs (179.51, 37.21)
u_tile1    VSS  2.10    1.14     3.24    0.46    0.58         met      u_tile1/u_control.pipe_phase_reg (179.38, 37.48)
u_tile2    VDD  1.87    0.98     2.85    0.41    0.51         met      u_tile2/clkbuf_4_0_0_clk_regs (294.71, 37.21)
u_tile2    VSS  2.24    1.14     3.38    0.48    0.60         met      u_tile2/u_control.pipe_phase_reg (294.58, 37.48)
u_tile3    VDD  1.97    0.98     2.95    0.42    0.53         met      u_tile3/clkbuf_4_0_0_clk_regs (409.91, 37.21)
u_tile3    VSS  2.53    1.14     3.67    0.52    0.66         met      u_tile3/u_control.pipe_phase_reg (409.78, 37.48)
u_tile4    VDD  1.45    0.98     2.43    0.35    0.43         met      u_tile4/clkbuf_4_0_0_clk_regs (64.31, 138.29)
u_tile4    VSS  1.74    1.14     2.88    0.41    0.51         met      u_tile4/u_control.pipe_phase_reg (64.18, 138.02)
u_tile5    VDD  1.63    0.98     2.61    0.37    0.47         met      u_tile5/clkbuf_4_0_0_clk_regs (179.51, 138.29)
u_tile5    VSS  1.83    1.14     2.97    0.42    0.53         met      u_tile5/u_control.pipe_phase_reg (179.38, 138.02)
u_tile6    VDD  1.59    0.98     2.57    0.37    0.46         met      u_tile6/clkbuf_4_0_0_clk_regs (294.71, 138.29)
u_tile6    VSS  2.03    1.14     3.18    0.45    0.57         met      u_tile6/u_control.pipe_phase_reg (294.58, 138.02)
u_tile7    VDD  1.70    0.98     2.68    0.38    0.48         met      u_tile7/clkbuf_4_0_0_clk_regs (409.91, 138.29)
u_tile7    VSS  2.36    1.14     3.51    0.50    0.63         met      u_tile7/u_control.pipe_phase_reg (409.78, 138.02)
top cells  VDD  5.86    --       5.86    0.84    1.05         met      output5916 (358.43, 106.92)
top cells  VSS  5.54    --       5.54    0.79    0.99         met      clkbuf_0_clk_leaf3 (385.13, 92.61)
=========  ===  ======  =======  ======  ======  ===========  =======  =================================================
