.. ============================================================================
.. ir_drop.rst
.. Static drop by tile instance and net, generated
.. ============================================================================
.. Written by flow/checks/ir_table.py (make ir-table) from the sign-off
.. results of run full-01. Edit the script, not this file.

The drops of run full-01 at the drain-burst power P of the bench's workload
(72.94 mW at the top, of which 6.41 mW in each tile) and a supply of 0.7 V are
given in the following table, against 3% of the supply at 1.25 P.

=========  ===  ======  =======  ======  ======  ===========  =======  ==========================================
Instance   Net  Top mV  Tile mV  Sum mV  At P %  At 1.25 P %  Verdict  Worst point (um)
=========  ===  ======  =======  ======  ======  ===========  =======  ==========================================
u_tile0    VDD  4.78    1.14     5.92    0.85    1.06         met      u_tile0/clkbuf_0_clk_regs (63.56, 31.81)
u_tile0    VSS  4.25    1.25     5.50    0.79    0.98         met      u_tile0/clkbuf_0_clk_regs (63.56, 31.54)
u_tile1    VDD  4.72    1.14     5.86    0.84    1.05         met      u_tile1/clkbuf_0_clk_regs (175.30, 31.81)
u_tile1    VSS  3.47    1.25     4.72    0.67    0.84         met      u_tile1/clkbuf_0_clk_regs (175.30, 31.54)
u_tile2    VDD  4.67    1.14     5.81    0.83    1.04         met      u_tile2/clkbuf_0_clk_regs (287.05, 31.81)
u_tile2    VSS  3.60    1.25     4.86    0.69    0.87         met      u_tile2/clkbuf_0_clk_regs (287.05, 31.54)
u_tile3    VDD  5.44    1.14     6.58    0.94    1.17         met      u_tile3/clkbuf_0_clk_regs (398.79, 31.81)
u_tile3    VSS  4.81    1.25     6.07    0.87    1.08         met      u_tile3/clkbuf_0_clk_regs (398.79, 31.54)
u_tile4    VDD  3.62    1.14     4.76    0.68    0.85         met      u_tile4/clkbuf_0_clk_regs (63.56, 140.45)
u_tile4    VSS  4.76    1.25     6.01    0.86    1.07         met      u_tile4/clkbuf_0_clk_regs (63.56, 140.72)
u_tile5    VDD  3.83    1.14     4.97    0.71    0.89         met      u_tile5/clkbuf_0_clk_regs (175.30, 140.45)
u_tile5    VSS  4.90    1.25     6.15    0.88    1.10         met      u_tile5/clkbuf_0_clk_regs (175.30, 140.72)
u_tile6    VDD  4.14    1.14     5.27    0.75    0.94         met      u_tile6/clkbuf_0_clk_regs (287.05, 140.45)
u_tile6    VSS  5.14    1.25     6.39    0.91    1.14         met      u_tile6/clkbuf_0_clk_regs (287.05, 140.72)
u_tile7    VDD  3.88    1.14     5.02    0.72    0.90         met      u_tile7/clkbuf_0_clk_regs (398.79, 140.45)
u_tile7    VSS  5.93    1.25     7.18    1.03    1.28         met      u_tile7/clkbuf_0_clk_regs (398.79, 140.72)
top cells  VDD  11.10   --       11.10   1.59    1.98         met      output5587 (458.22, 87.48)
top cells  VSS  12.55   --       12.55   1.79    2.24         met      clkbuf_3_3_0_clk_gates3 (373.95, 90.45)
=========  ===  ======  =======  ======  ======  ===========  =======  ==========================================
