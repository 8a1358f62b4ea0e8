.. ============================================================================
.. ir_drop.rst
.. Static drop by tile instance and net, generated
.. ============================================================================
.. Written by flow/checks/ir_table.py (make ir-table) from the sign-off
.. results of run full-08. Edit the script, not this file.

The drops of run full-08 at the drain-burst power P of the bench's workload
(71.77 mW at the top, of which 6.28 mW in each tile) and a supply of 0.7 V are
given in the following table, against 3% of the supply at 1.25 P.

=========  ===  ======  =======  ======  ======  ===========  =======  ==================================================
Instance   Net  Top mV  Tile mV  Sum mV  At P %  At 1.25 P %  Verdict  Worst point (um)
=========  ===  ======  =======  ======  ======  ===========  =======  ==================================================
u_tile0    VDD  1.39    0.97     2.36    0.34    0.42         met      u_tile0/clkbuf_4_0_0_clk_regs (64.31, 37.21)
u_tile0    VSS  2.04    1.14     3.18    0.45    0.57         met      u_tile0/u_control.pipe_phase_reg (64.18, 37.48)
u_tile1    VDD  1.57    0.97     2.55    0.36    0.45         met      u_tile1/clkbuf_4_0_0_clk_regs (179.51, 37.21)
u_tile1    VSS  2.04    1.14     3.18    0.45    0.57         met      u_tile1/u_control.pipe_phase_reg (179.38, 37.48)
u_tile2    VDD  1.81    0.97     2.79    0.40    0.50         met      u_tile2/clkbuf_4_0_0_clk_regs (294.71, 37.21)
u_tile2    VSS  2.18    1.14     3.31    0.47    0.59         met      u_tile2/u_control.pipe_phase_reg (294.58, 37.48)
u_tile3    VDD  1.88    0.97     2.86    0.41    0.51         met      u_tile3/clkbuf_4_0_0_clk_regs (409.91, 37.21)
u_tile3    VSS  2.43    1.14     3.56    0.51    0.64         met      u_tile3/u_control.pipe_phase_reg (409.78, 37.48)
u_tile4    VDD  1.40    0.97     2.38    0.34    0.42         met      u_tile4/clkbuf_4_0_0_clk_regs (64.31, 138.29)
u_tile4    VSS  1.69    1.14     2.82    0.40    0.50         met      u_tile4/u_control.pipe_phase_reg (64.18, 138.02)
u_tile5    VDD  1.60    0.97     2.57    0.37    0.46         met      u_tile5/clkbuf_4_0_0_clk_regs (179.51, 138.29)
u_tile5    VSS  1.80    1.14     2.93    0.42    0.52         met      u_tile5/u_control.pipe_phase_reg (179.38, 138.02)
u_tile6    VDD  1.56    0.97     2.53    0.36    0.45         met      u_tile6/clkbuf_4_0_0_clk_regs (294.71, 138.29)
u_tile6    VSS  1.98    1.14     3.12    0.45    0.56         met      u_tile6/u_control.pipe_phase_reg (294.58, 138.02)
u_tile7    VDD  1.62    0.97     2.60    0.37    0.46         met      u_tile7/clkbuf_4_0_0_clk_regs (409.91, 138.29)
u_tile7    VSS  2.27    1.14     3.41    0.49    0.61         met      u_tile7/u_control.pipe_phase_reg (409.78, 138.02)
top cells  VDD  5.96    --       5.96    0.85    1.06         met      clkbuf_3_1__f_clk_gates3 (388.75, 69.12)
top cells  VSS  7.47    --       7.47    1.07    1.33         met      delay_u_tile2_unload_data_378_29086 (310.69, 2.97)
=========  ===  ======  =======  ======  ======  ===========  =======  ==================================================
