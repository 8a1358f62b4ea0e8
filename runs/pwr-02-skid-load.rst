.. ============================================================================
.. pwr-02-skid-load.rst
.. Trial of gate buffers and the skid entries' load
.. ============================================================================

=================================================
pwr-02: gate buffers with the skid entries' load
=================================================

1. Run
======

A trial build in its own clone and build folder, with both changes of the
power plan (power notes, section 4.5): the buffers behind the clock gates
(commit 9c4c481, the flow of run pwr-01) and the skid entries that load
only a waiting word (commit f37b4e9). The clone's RTL and flow scripts equal
commit f37b4e9's; its settings differ from them in one comment. The tile is run pwr-01's, whose
databases were copied in; the top was built from synthesis to GDS with
``make top-final``. The windowed power of both levels was then measured with
``signoff run --only power,ir`` (the top with the tile at its pwr-01 power,
6.8728 mW, through ``power.macro_mw`` in the trial's configuration), and the
top's timing with ``signoff run --only timing``.

2. Power
========

The burst's power falls to 75.895 mW, 89.7% of run base-13's 84.616 mW and
within the 76.15 mW goal. The top's own cells draw 20.913 mW against 25.675.
Of the 4.76 mW that the top saves, 2.02 mW is the clock tree (1.751 against
3.775 mW, 319 clock cells against 686) and 2.25 mW the skid entries (1.160
against 3.413 mW). The top's drop is 0.85% on VDD and 1.27% on VSS.

=======================  ==========  ==========
Figure (mW, TT, window)  base-13     pwr-02
=======================  ==========  ==========
tile                     7.368       6.873
top's own cells          25.675      20.913
total                    84.616      75.895
pJ per result            0.829       0.744
=======================  ==========  ==========

3. Timing
=========

The top missed setup and hold after its ECO stage, and the sign-off's
timing checks failed on slack, electrical and clocks::

    fail setup/func/SS: -0.021274 ns (at least 0), bank2_ready to
      u_bank2.skid_count[1]_reg/D; 1 of 16047 endpoints miss
    fail hold/func/FF: -0.000904 ns (at least 0),
      u_bank2.g_skid[1].u_entry.g_group[0].bits[49]_reg/QN to
      u_bank2.g_skid[0].u_entry.g_group[0].bits[42]_reg/SI
    fail slew/func/SS: 3 pins over; worst clk_gate_buffer5620919/A
      0.3873 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.078595 ns (at most 0.04705),
      u_bank1.head_word_n[290]_reg/CLK at 0.4007, mean 0.4793; 168 of 1253
      port registers over
    fail slew/func/TT: 91 ps (at most 60),
      u_bank2.g_skid[0].u_entry.g_group[0].bits[12]_reg/CLK; 162 of 5479
      pins over

Before the ECO stage the routed top missed setup by 20.4 ps on crossbar
paths into the heads (``u_tile7/out_valid[1]`` to ``u_bank1.head_word_n``),
which the stage mended. Its hold repair then put a hold cell
(``hold27837``, an HB4xp67 of 89.6 ps at SS) on the output of an OR2 fed by
``bank2_ready``, and the new setup miss runs through it to the skid count,
so a hold fix for one load of that net costs all of them. With the skid entries' enables now on
``bankB_ready``, that net fans out to the skid gates as well as to the
head's gate and the count. The clock misses come from the register groups themselves. The bank
ports' registers behind one gate spread along the bank's part of the spine,
so a group of 48 cut in two by place can still span tens of microns, and
its one BUFx12f gives 91 ps of clock slew at TT where the tile's compact
groups give 52.6 ps. The heads' groups are clocked up to 79 ps before the
mean at SS, against the 47.05 ps port-skew bar. A group must therefore be
bounded by its span as well as its count, which the tile's groups met by
their placement alone.

The 48 skid gates' enables met setup with 0.04 ps to spare at SS and the
16 head gates' with 7.8 ps (the sign-off's parasitics, read in OpenSTA with
its SDC), so the enables themselves leave no margin. The slew misses are the inputs of gate buffers
that lie far from their clock gate: an ICGx1 drives two BUFx12f whose
groups are apart along the bank's registers. The hold miss is a scan
stitch between two skid entries.

The fixes for the next trial are register groups bounded by span as well as
count, a stronger clock gate where a gate drives more than one buffer, and
a hold repair that keeps hold cells off the shared part of the
``bankB_ready`` nets. A trial with the first of them
(ICGx4 for such gates) was started from a working copy and stopped at the
tile's clock tree, to leave the machine to run pwr-01; it gave no figure.

4. Not checked
==============

Flat timing, the clock tree check, DRC, LVS and the rest of the sign-off
were not run on this trial.
