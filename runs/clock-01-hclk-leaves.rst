.. ============================================================================
.. clock-01-hclk-leaves.rst
.. Clock slew of one hclk leaf: cause and bound on leaf span
.. ============================================================================

==========================================
clock-01: hclk leaf span and clock slew
==========================================

1. Miss
=======

The sign-off of run full-01 read one clock pin over the 60 ps slew limit at
TT (``clocks`` check)::

    slew 60.10 ps at TT, u_regs.word_q[9]_reg/CLK

The pin hangs on ``clknet_leaf_22_hclk``, driven by a BUFx8. Read from the
final database, that leaf's nine sinks spanned x 315.9 to 407.6 um, while
every other ``hclk`` leaf spanned at most 26 um. Eight of its sinks lie in the
register block at x 306 to 340 um and one, ``word_q[9]``, at x 407.6 um, beside
the leaf ``clknet_leaf_19_hclk`` (sinks at x 403.2 to 411.0 um).

2. Diagnosis
============

The tree builder clusters sinks by capacity as well as distance, and left
one far register on a leaf that the rest of the block filled. Two changes to
the builder itself were tried on run full-01's placed database. A maximum
cluster diameter of 30 um for the whole call made the ``hclk`` leaves larger
(30 sinks, spans up to 150 um), and a second call of the builder for ``hclk``
alone stopped in its characterization (CTS-0065).

3. Fix
======

After the tree is built, ``flow/scripts/leaf_span.tcl`` cuts any leaf net of
a listed clock whose sinks span more than a set half perimeter
(``LEAF_SPAN_LIMITS``, ``hclk 40`` at the top) at its widest gap, and moves
the group farther from the driver to the leaf of the same clock whose driver
is nearest, if that leaf's span stays within the bound. The tree keeps its
depth. On run full-01's tree it moved ``word_q[9]`` to ``clknet_leaf_19_hclk``,
whose driver is 4.7 um away, where its clock slew was 13.4 ps at FF on
placement parasitics.
