.. ============================================================================
.. flat-02-shift-clocks.rst
.. Flat timing and the clock tree check in shift mode with the gated registers
.. clocked, on release 1.2 rebuilt
.. ============================================================================

=====================================================================
flat-02: shift mode with every register clocked, on release 1.2
=====================================================================

1. Run
======

Release 1.2 (commit 2f32726) rebuilt from a clean clone in an empty build
folder with ``make -j2 tile-final top-final`` (13:00 to 15:56 on
2026-12-27, beside run full-09). The project's cross-level timing scripts
then ran on its final netlists and SPEFs twice: once from the release's own
commit, and once from commit 6c62877, whose ``flow/checks/liberty.tcl`` reads
the kit's SEQ Liberty without the clock gates' condition and fails on any
register without a clock edge.

The old scripts gave the figures of run full-08 to the tenth of a ps in all
four flat sessions (func: setup +9.9 ps at SS, hold +3.8 ps at FF; shift:
setup +614.9 ps at SS, hold +8.0 ps at FF), so the rebuild stands for run
full-08's netlists. Its databases were not compared byte by byte.

2. Registers without a clock edge
=================================

The kit's clock gate carries ``when : "(ENA) + (!ENA * SE)"`` on its CLK to
GCLK arc, and the shift SDC holds ``scan_en``, the gates' SE, at 1. OpenSTA
then passes no rising edge through any gate. With the SEQ files as shipped,
the shift session at SS finds::

    registers           27671, 25776 without a clock edge
    FAIL clocks: 25776 of 27671 registers without a clock edge

so the old flat shift sessions clocked 1,895 of the 27,671 registers: those
on a branch without a gate (``u_tile0/offset[11]_reg`` among them) and the
294 ``hclk`` registers. The old clock tree check in shift
mode likewise measured 1,601 ``clk`` registers (insertion 470.3 ps, skew
27.3 ps at SS). With the condition removed, every session of both scripts
reads 0 of 27,671 registers without a clock edge.

3. Figures with every register clocked
======================================

Flat timing, commit 6c62877 (``make flat-timing``)::

    mode   corner  setup worst  hold worst  hold into tiles  hold out of tiles
    func   SS      +9.9         +20.5       +39.3            +89.0
    func   FF      +193.8       +3.8        +3.8             +52.3
    shift  SS      +614.9       +20.5       +39.3            +89.0
    shift  FF      +766.7       +3.8        +3.8             +52.3

No pin is over its slew limit and every output port edge is within 150 ps;
all four sessions pass. Shift hold at FF falls from +8.0 to +3.8 ps. Its
worst path is the functional one (``unload4_valid`` into
``u_tile4/miss_reg``), and the first path that the old sessions did not time
follows at +4.6 ps: the scan stitch from ``u_bank0.head_word_n[63]_reg`` to
``u_bank0.g_skid[1].u_entry.g_group[1].bits[187]_reg``, two registers
behind clock gates.

Clock tree check (``make check-clock-tree``): in both modes 27,377 ``clk``
registers (22,192 in the tiles, 5,185 in the top), insertion 488.6 / 378.8 /
316.1 ps and skew 62.5 / 47.0 / 38.5 ps at SS / TT / FF, the same in shift
mode as in functional mode; all twelve verdicts pass.

4. Failing cases
================

``make flat-timing-bad`` saw all five of its cases fail, the new one with::

    FAIL clocks: 25776 of 27671 registers without a clock edge

and ``make check-clock-tree-bad`` both of its cases, the new one with
``FAIL clock_tree shift SS clocks: 25776 registers without a clock edge``.
The hand-off SDC check's new case needs a top sign-off report, which this
rebuild has not; it ran on run full-09.
