.. ============================================================================
.. full-09-main.rst
.. Both levels of main's design rebuilt from a clean clone, with the mended
.. shift-mode checks and item-keyed pending rows
.. ============================================================================

=====================================================================
full-09: main's design, mended shift-mode checks, item-keyed pending
=====================================================================

1. Run
======

``make -j2 signoff`` from a clean clone of commit 45618b4 (the design of
``main``: the gate buffers of run pwr-01 and the skid entries' load of run
pwr-02) in an empty build folder, started at 13:00 on 2026-12-27 beside run
flat-02. What ran, in order:

- The tile, synthesis to GDS and views. Its sign-off inside ``make signoff``
  gave ``SIGNOFF FAIL cds_tile (not signed off): 26 passed; failed:
  record``: power 6.8728 mW in the burst window against the 6.2752 mW that
  the record held (release 1.2's whole-run figure).
- ``signoff run signoff/cds_tile.toml --record`` on the same build and
  checkout: ``SIGNOFF PASS cds_tile: 26 passed``. Its figures are the
  tile's rows of ``runs/signoff.csv`` (commit 08a82b2).
- The top's detailed routing was ended by the kernel's out-of-memory killer
  at 15:38 (26 GB, beside run flat-02's ECO stage at 19 GB), which stopped
  ``make``. ``make -j2 top-final top-views tile-views`` in the same clone
  resumed it from the routing stage (15:41); the top's GDS was written at
  17:02. The later steps of ``make signoff`` were run one by one, as below.
- The clone was brought forward to commit 5a2eef8, whose changes since
  45618b4 are documents, run records, the project's check scripts and their
  make rules, ``signoff/pending`` and ``runs/signoff.csv``. No flow stage
  script or setting changed. ``flow/galatea_cds/top.mk``, a prerequisite of
  every top stage, gained only the clock tree check's variables, so the
  steps below were run with ``make -o`` on the final netlists (``make -n``
  would rebuild the top by date alone).
- The top's sign-off, three times with ``--record``, each from the commit
  of its pending rows (section 2).

2. Sign-off of the top
======================

The first run, from 08a82b2, was stopped after ten minutes, once its slack
and electrical checks printed ``hold/shift/FF`` and ``slew/shift/SS`` beside
their func items (the same scan stitch and the same gate-buffer inputs),
which no row of that commit named. The second, from 5a2eef8 (1,429 s), gave::

    FAIL  clocks       12 of 16 items passed
        fail port_skew/func/TT/clk: 0.054466 ns (at most 0.04705),
          u_bank1.head_word_n[290]_reg/CLK at 0.3113, mean 0.3658;
          36 of 1253 port registers over
    SIGNOFF FAIL galatea_cds (not signed off): 25 passed; failed: clocks;
      open: slack, electrical

since that item had no row: the keyed rows fail the verdict on an item that
they do not name, where the old row ``galatea_cds:clocks`` would have let it
pass as OPEN. Commit a1064f0 names it, and the third run, from that commit,
gave:

::

    OPEN  electrical   11 of 13 items passed, 105 s
    OPEN  slack        27 of 30 items passed, 105 s
    OPEN  clocks       12 of 16 items passed, 1325 s
    SIGNOFF OPEN galatea_cds (not signed off): 25 passed; open: slack,
      clocks, electrical; not applicable: lock, frozen, antenna, rebuilt,
      faults, record

with each of its nine failing items printed under the row of its own name. ``lock`` reads N/A
because the clone has no lock beside it.

Every other check passed in the second and third runs: the power goal among
them, with the drain burst at 75.895 mW (the tile counted at its own run's
6.873 mW), 89.7% of run base-13's 84.616 mW. The items under the rows, as
the sign-off prints them::

    fail slew/func/SS, slew/shift/SS: 3 pins over; worst
      clk_gate_buffer5620919/A 0.3873 ns (at most 0.32)
    fail setup/func/SS: -0.021274 ns, bank2_ready to
      u_bank2.skid_count[1]_reg/D; 1 of 16047 endpoints miss
    fail hold/func/FF, hold/shift/FF: -0.000904 ns,
      u_bank2.g_skid[1].u_entry.g_group[0].bits[49]_reg/QN to
      u_bank2.g_skid[0].u_entry.g_group[0].bits[42]_reg/SI
    fail port_skew/func/SS/clk: 0.078595 ns (at most 0.04705), 168 of 1253
      port registers over
    fail port_skew/func/TT/clk: 0.054466 ns, 36 of 1253 port registers over
    fail slew/func/TT, slew/shift/TT: 91 ps (at most 60),
      u_bank2.g_skid[0].u_entry.g_group[0].bits[12]_reg/CLK; 162 of 5479
      pins over

These are trial pwr-02's misses (design review, P7 and P9), with the shift
twins and the port skew at TT that its record did not list. The top's
figures written to ``runs/signoff.csv``: power 75.8952 mW, setup -0.021274
ns, hold -0.000904 ns, cell area 5,203.57 um2, wire 822,607 um, 18,432
synthesized cells.

3. Flat timing and the clock tree check
=======================================

Both scripts of commit 6c62877 (unchanged in 5a2eef8), on the final
netlists and SPEFs. Every session reads 0 of 27,671 registers without a
clock edge. Flat timing (``make flat-timing``) fails all four sessions::

    mode   corner  setup worst  hold worst  hold into tiles  hold out of tiles
    func   SS      -9.1         -16.3       +37.5            -16.3
    func   FF      +174.1       -5.5        +1.2             -5.5
    shift  SS      +674.2       -16.3       +37.5            -16.3
    shift  FF      +798.2       -5.5        +1.2             -5.5

The setup miss is the sign-off's ``bank2_ready`` to ``u_bank2.skid_count[1]``
(-21.3 ps there). The hold misses run from the tiles' ``out_data`` registers
into ``u_bank2.g_skid[0].u_entry.g_group[0]``, the group behind the ICGx1
whose two gate buffers lie apart (design review, P9): its clock comes late
through 387 ps edges, and the four pins over their slew limit at SS are that
gate's output, its two buffers' inputs and one placement buffer
(``place17226/A``, 323.3 ps).

The clock tree check (``make check-clock-tree``) fails in both modes:
insertion 619.1 ps at SS (limit 600), at
``u_bank2.g_skid[0].u_entry.g_group[0].bits[30]_reg``, and skew 218.4 /
153.0 / 120.1 ps at SS / TT / FF (limit 100), from ``u_bank1.head_word_n``
clocked at 400.7 ps at SS. Release 1.2 read 488.6 ps and 62.5 ps (run
flat-02).

4. Failing cases
================

``make flat-timing-bad`` saw all five of its cases fail (the SEQ files as
shipped: ``FAIL clocks: 25776 of 27671 registers without a clock edge``), and
``make check-clock-tree-bad`` both of its cases (``FAIL clock_tree shift SS
clocks: 25776 registers without a clock edge``). On this build the check
itself already fails, so these cases show their own failure lines, not a
change of verdict; run flat-02 shows the same cases against passing checks.

5. Not run
==========

The other steps of ``make signoff``, run one by one in the clone from
a1064f0 after the sign-off: both floorplan checks, scan shift through the
tile's 4 and the top's 37 chains, the four-state reset run, the tile clock
edge (within 6.8 ps of the views at SS, tolerance 8 ps), the drop of each
tile instance, the power window, the Vt mix (SLVT 1.2% of 185,728 cells)
and utilization pass. The stand-alone SDC check fails, as design review P8
foresaw: the SDCs hold release 1.2's clock figures, and its slacks differ
from the sign-off's by up to 13.2 ps (setup/func/SS -8.1 ps against
-21.3 ps), against 0.5 ps; every one of its 12 sessions read 0 registers
without a clock edge. ``make check-handoff-sdc-bad`` saw both of its cases
fail, the new one with the SEQ files as shipped in shift mode at SS
(``FAIL shift SS: 4896 registers without a clock edge``, the top's gated
registers; the tiles are their views there).

Not run on this build: ``make handoff`` (the hand-off folder and its table
of shortest clock-to-output times; the views themselves were written by
``make top-views tile-views``), and the release verdicts with ``--release``,
since ``main`` is not a release candidate.
