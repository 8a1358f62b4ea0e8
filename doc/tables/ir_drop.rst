.. ============================================================================
.. ir_drop.rst
.. Static drop by tile instance and net, generated
.. ============================================================================
.. Written by flow/checks/ir_table.py (make ir-table) from the sign-off
.. results of run base-13. Edit the script, not this file.

The drops of run base-13 at the drain-burst power P, averaged over the
1084.032 ns of the workload run in which all four bank ports transfer (84.62
mW at the top, of which 7.37 mW in each tile) and a supply of 0.7 V are given
in the following table, against 3% of the supply at 1.25 P.

=========  ===  ======  =======  ======  ======  ===========  =======  ==================================================
Instance   Net  Top mV  Tile mV  Sum mV  At P %  At 1.25 P %  Verdict  Worst point (um)
=========  ===  ======  =======  ======  ======  ===========  =======  ==================================================
u_tile0    VDD  1.63    1.04     2.67    0.38    0.48         met      u_tile0/clkbuf_4_0_0_clk_regs (64.31, 37.21)
u_tile0    VSS  2.40    1.19     3.59    0.51    0.64         met      u_tile0/u_control.pipe_phase_reg (64.18, 37.48)
u_tile1    VDD  1.85    1.04     2.88    0.41    0.51         met      u_tile1/clkbuf_4_0_0_clk_regs (179.51, 37.21)
u_tile1    VSS  2.40    1.19     3.59    0.51    0.64         met      u_tile1/u_control.pipe_phase_reg (179.38, 37.48)
u_tile2    VDD  2.13    1.04     3.17    0.45    0.57         met      u_tile2/clkbuf_4_0_0_clk_regs (294.71, 37.21)
u_tile2    VSS  2.56    1.19     3.75    0.54    0.67         met      u_tile2/u_control.pipe_phase_reg (294.58, 37.48)
u_tile3    VDD  2.22    1.04     3.25    0.46    0.58         met      u_tile3/clkbuf_4_0_0_clk_regs (409.91, 37.21)
u_tile3    VSS  2.86    1.19     4.05    0.58    0.72         met      u_tile3/u_control.pipe_phase_reg (409.78, 37.48)
u_tile4    VDD  1.65    1.04     2.68    0.38    0.48         met      u_tile4/clkbuf_4_0_0_clk_regs (64.31, 138.29)
u_tile4    VSS  1.98    1.19     3.17    0.45    0.57         met      u_tile4/u_control.pipe_phase_reg (64.18, 138.02)
u_tile5    VDD  1.88    1.04     2.91    0.42    0.52         met      u_tile5/clkbuf_4_0_0_clk_regs (179.51, 138.29)
u_tile5    VSS  2.11    1.19     3.30    0.47    0.59         met      u_tile5/u_control.pipe_phase_reg (179.38, 138.02)
u_tile6    VDD  1.83    1.04     2.86    0.41    0.51         met      u_tile6/clkbuf_4_0_0_clk_regs (294.71, 138.29)
u_tile6    VSS  2.33    1.19     3.52    0.50    0.63         met      u_tile6/u_control.pipe_phase_reg (294.58, 138.02)
u_tile7    VDD  1.91    1.04     2.95    0.42    0.53         met      u_tile7/clkbuf_4_0_0_clk_regs (409.91, 138.29)
u_tile7    VSS  2.67    1.19     3.86    0.55    0.69         met      u_tile7/u_control.pipe_phase_reg (409.78, 138.02)
top cells  VDD  6.65    --       6.65    0.95    1.19         met      clkbuf_3_1__f_clk_gates3 (388.75, 69.12)
top cells  VSS  9.06    --       9.06    1.29    1.62         met      delay_u_tile2_unload_data_378_29086 (310.69, 2.97)
=========  ===  ======  =======  ======  ======  ===========  =======  ==================================================
