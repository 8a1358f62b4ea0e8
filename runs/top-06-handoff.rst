.. ============================================================================
.. top-06-handoff.rst
.. Trial: the hand-off corrections of release 1.2 on the top
.. ============================================================================

=====================================================
top-06: hand-off corrections on the top
=====================================================

1. Purpose and build
====================

Release 1.1 left four hand-off items that change what the flow builds or
checks: the tile's views assumed run full-01's clock edge at the tile pins,
``bank3_data`` reached its pins with 243 ps edges at SS, the top's Liberty
gave no hold data, and ``make signoff`` did not run the stand-alone SDC
check. This trial builds the top with the corrections of commit b1dcfe3
before the release run, which is made from a clean clone.

The build folder started as a copy of run full-07's. The tile's stages are
unchanged and were kept; with the placement scripts of both levels merged,
the tile's ``4_1_gpl``, ``4_2_stitch`` and ``4_3_place`` databases, its
chain file and its placed abstract were rebuilt from run full-07's
``3_scan.odb`` in a scratch folder and came out byte-equal. The tile's
timing views were written again for the new clock edge (43.4, 36.6 and
33.8 ps), and the top was rebuilt from its scan stage (``3_scan``) by
``make -j2 signoff`` in that folder. The new checks of ``make signoff`` were
then run from a checkout of 5f8acb1, whose flow builds the same databases
(its later commits add the output hold check and documents), on the same
folder. Synthesis of that commit's RTL gives both levels' ``1_synth.v``
byte-equal to run full-07's.

2. Results
==========

The figures are given in the following table against run full-07 (ps; SS
for setup and edges, FF for hold).

===================================  ======================  ======================
Figure                               run full-07             run top-06
===================================  ======================  ======================
edge buffers at tile inputs          326                     334
buffers beside output ports          5                       441
worst slack after placement          --                      +46.3
router markers before the ECO        3                       8
ECO: edge buffers, delay cells       35, 110                 27, 155
top sign-off setup / hold            +13.7 / +5.3            +10.0 / +4.6
flat timing setup / hold (func)      +15.0 / +5.3            +9.9 / +3.8
into the tiles setup / hold          +18.6 / +10.8           +30.7 / +3.8
worst output port edge               243 (``bank3_data``)    42.6 (``ahb_hrdata[29]``)
worst bank port edge                 243                     40.7 (``bank1_data[7]``)
tile clk pin edges, SS               37.4 to 49.4            40.1 to 47.0
tile clk pin edges, FF               29.0 to 38.6            30.4 to 37.4
clock insertion / skew, flat, SS     491.8 / 65.2            488.6 / 62.5
port skew of ``clk`` (SS)            31.8                    17.8
clock slew (TT)                      38.55                   34.96
data slew (SS)                       287.1                   282.1
static drop, top, VDD / VSS          0.84% / 0.79%           0.85% / 1.07%
worst tile instance drop             0.524% (``u_tile3``)    0.527% (``u_tile3``)
power, drain burst (TT)              73.81 mW                74.09 mW
cell area of the top                 42,860.7 um2            42,894.2 um2
===================================  ======================  ======================

The top's static drop is the sign-off's ``ir`` figure of each net over the
whole workload run. An earlier version of this table gave 1.14%, which no
result of the run's sign-off folders holds. Every sign-off of this build
(the run's own, the release verdict and the trial's) reads 0.85% on VDD and
1.07% on VSS. Power notes, section 4.2, gives the drop at the drain burst's
power.

The buffers beside the output ports went in at placement, where 441 ports
had their driver more than 20 um away. The wire ahead of each now ends on a
BUFx4f input, which ``repair_design`` buffers. The worst bank port edge fell
from 243 to 40.7 ps and no output port is over 150 ps at either corner or
mode. Setup at the top lost 3.7 ps, and the crossbar's worst path keeps 68.1 ps
at placement.

Flat timing passes both modes at SS and FF. Hold into the tiles reads
+3.8 ps at FF, 7.0 ps less than in run full-07, on the path of design review
item C9 (``unload4_valid`` into ``u_tile4/miss_reg``). The ECO gave 155 tile
inputs a delay cell (110 in run full-07). The margin is thin but the check
passes; it is listed in the README's status.

The tile clock pins spread 6.9 ps at SS, against 12.0 ps in run full-07, and
every pin is within 3.6 ps of the views' figures. The power of 74.09 mW was
measured with the bench of run full-07; the bench of release 1.2, whose
drain burst draws sensor data, gives 73.56 mW on the same build (``signoff
run --only power``).

.. code-block:: text

   PASS tile_clock_edge SS: 47.0 ps at u_tile7/clk against 43.4 ps in the views (+3.6), tolerance 8 ps
   compared 1307 ports at 3 corners with doc/tables/output_hold.csv, within 0.5 ps; shortest 174.3 ps at ahb_hrdata[27] (FF)
   output port edge                 42.6 ps at ahb_hrdata[29], limit 150 ps, 0 over it
   flat_timing func FF: PASS

3. Sign-off and project scripts
===============================

``make -j2 signoff`` in the trial folder ended ``15 passed, 0 failed``: SIGNOFF
PASS at ``cds_tile`` (27 passed, the lock not applicable outside the
project's folder) and at ``galatea_cds`` (29 passed, its record within the
tolerances of run full-07's figures), and every project script, the tile
clock-edge and stand-alone SDC checks included. From the checkout of
5f8acb1, ``make handoff`` compared the table of shortest clock-to-output
times with the build (1,307 ports, within 0.5 ps) and ``make
check-handoff-sdc`` gave the sign-off's slacks within 0.117 ps with the
stand-alone SDCs of run top-06's clock figures.

4. Failing cases
================

Each new check was run once on its broken input on this build, by its
make target's failing case, and each failed as required:
``tests/cases/flat_timing_heavy_port_load.sdc`` (200 fF on the bank data
ports) fails flat timing on port edges (1,152 ports over 150 ps, worst
821.7 ps at ``bank3_data[2]``), views assumed at a 10 ps edge fail ``make
check-tile-clock-edge`` at every corner, and a table with ``bank3_data[94]``
5 ps late at FF fails ``make check-output-hold``. The older cases of
``make flat-timing-bad`` (late unload data, a 20 ps slew limit, a missing
tile SPEF) failed as before.

5. What this run does not show
==============================

It is not the release run: the folder was not empty, the tile was brought
forward from run full-07, and the top's stages ran with commit b1dcfe3's
scripts. The figures of release 1.2 come from its own run.
