.. ============================================================================
.. ir-01-top-grid.rst
.. Static drop of the top: diagnosis and a denser mesh
.. ============================================================================

=====================================================
ir-01: static drop of the top, denser mesh
=====================================================

1. Miss
=======

Run full-01 read the top's static drop above its 1.4% share on both nets.
The sign-off's own lines (``ir/VSS.log``, ``ir/VDD.log``)::

    Net              : VSS
    Worstcase IR drop: 1.25e-02 V
    Percentage drop  : 1.79 %

    Net              : VDD
    Percentage drop  : 1.59 %

The worst VSS node is the pair of clock buffers ``clkbuf_3_3_0_clk_gates3``
and ``clkbuf_3_2_0_clk_gates3`` at (373.95, 90.45) um in the spine, 31 and
26 uW each, under a VSS M7 strap. The worst VDD node is the row of port
buffers at the east edge (``output5587`` and its neighbours, x = 458.2 um),
whose rail segment reaches the last VDD strap from one side only.

2. Diagnosis
============

The sign-off's cell powers, supply and layer resistances were read from its
``ir`` folder and the top's grid was solved again with OpenROAD's
``analyze_power_grid`` on the final database of run full-01, with the bump
sources placed as ``bumps.py`` places them. The solve on the unchanged grid
gave 1.79% again. Setting the resistance of one group of layers to nearly
zero at a time split the figure as the following table shows.

==============================================  ===========
VSS, solved on the grid of run full-01          worst drop
==============================================  ===========
as built                                        1.79%
M7, M8, M9, V7 and V8 ideal (mesh)              0.86%
V2 to V6 and M7 ideal (strap stacks)            0.97%
==============================================  ===========

The mesh and the stacks from the M2 rails up to M7 take about equal parts,
and the rail itself the rest. Both are set by the 10.8 um pitch: each M2
rail meets a strap of its own net every 10.8 um, and each bump's 16 um
footprint covers one M9 strap of its net.

3. Fix
======

The pitch of the M7 straps and of the M8 and M9 mesh was first halved to
5.4 um (``TOP_M7_PITCH``, ``TOP_MESH_PITCH``), at the same widths. The
following table gives the solves on run full-01's database with the grid
rebuilt.

=========================  ======  ======
grid                       VSS     VDD
=========================  ======  ======
full-01 (10.8 / 10.8 um)   1.79%   1.59%
M7 at 5.4 um               1.13%   0.99%
mesh at 5.4 um             1.23%   1.19%
both at 5.4 um             0.59%   0.61%
=========================  ======  ======

Global routing in run full-01 used 0.8% of M7, and M8 and M9 carry power
only, so neither takes signal tracks itself. The bump map and the sign-off's
sources were written again from the new grid (``make top-bumps``): each
footprint now covers two or three M9 straps of its net.

4. M7 back at 10.8 um
=====================

The denser M7 straps did block the routing, through the stacks that each
strap drops onto every rail of its net, with pads on M3 to M6: at 5.4 um a
stack of each net stood every 5.4 um along every rail of the spine. The
top's detailed route left 16 markers, all between a signal and a supply net
on M3 in the spine (run full-02, against 3 in run full-01), and in run
full-03 87 after 12 passes, whose first stubborn pass then grew past 34 GB. M7
went back to 10.8 um and the mesh stays at 5.4 um, the solve of 1.23% (VSS)
and 1.19% (VDD) above, within the top's 1.4% share. The sign-off's drop of
this grid on the current design is not yet measured.
