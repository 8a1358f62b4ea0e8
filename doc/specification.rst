..
   ============================================================================
   specification.rst
   Design, floorplan and clocking of Galatea-CDS
   ============================================================================

==========================
Galatea-CDS specification
==========================

1 Design
========

Galatea-CDS is the pixel-cluster ADC back-end of a stacked global-shutter
sensor. It drains the double Gray-code latches of the ADC array, forms the
correlated double sample of every cluster and writes the results into four
frame-buffer banks. Eight identical hardened tiles (``cds_tile``) each drain
one region of the latch array. The top level (``galatea_cds``) steers the eight
tile streams to the four bank write ports and holds the bank arbiter, the frame
sequencer, the AHB-Lite register block and the reset tree. The design is built
in the ASAP7 PDK with no macros.

The main figures are given in the following table. The cell counts are those
of the tile's trial synthesis and first placement (runs tile-01 and tile-02)
and of the top's synthesis at commit c26b79a (``make top-synth``).

=============================  ==================================================
Figure                         Value
=============================  ==================================================
Main clock ``clk``             941 ps (1.0625 GHz) at SS, 0.63 V, 100 C, 5% OCV
Fabric clock ``hclk``          4 ns (250 MHz), asynchronous to ``clk``
Scan shift                     10 ns on both clocks
Unload word                    24 clusters of two 12-bit codes, 576 bits
Result word                    24 results of 12 bits, 288 bits
Throughput                     96 results per cycle (4 bank words)
Frame at reset geometry        875,000 words, 218,750 cycles (206 us)
Tile latency                   5 active cycles (``LANES`` = 24), 6 (``LANES`` = 12)
Cells of a tile                15,224 synthesized, 14,452 placed and 612 taps
Cells of the top logic         18,440 synthesized
Placed cells in all            about 134,000 before clock trees and hold buffers
=============================  ==================================================

In functional mode either clock may run slower than this, as long as the
``hclk`` period is at least three ``clk`` periods.

The first estimate was 22,000 cells a tile, 15,000 at the top and 191,000 in
all. The outline of section 7 follows from the synthesized area, so it shrank
with the count.

The ports, registers and handshakes are specified in the interface
specification.

2 Function
==========

2.1 Words
---------

Cluster ``c`` (0 to 23) of an unload word occupies bits ``[24c+23:24c]``. Its
reset code is in bits ``[24c+11:24c]`` and its signal code in bits
``[24c+23:24c+12]``. Both codes are 12-bit reflected Gray codes. Result ``c``
of a result word occupies bits ``[12c+11:12c]``.

2.2 Window rotation and mirror
------------------------------

Stage R rotates the 24 cluster slots and then optionally mirrors them. The
rotation is ``rot = cfg_rotate mod 24``, so the 5-bit values 24 to 31 wrap to
0 to 7. For slot ``i``::

    rotated[i] = in[(i + rot) mod 24]
    out[i]     = mirror ? rotated[23 - i] : rotated[i]

2.3 Decode and correlated double sample
---------------------------------------

Each code is converted to binary by ``b[11] = g[11]`` and
``b[i] = b[i+1] ^ g[i]`` for ``i`` from 10 down to 0. The result of a cluster
is::

    result = clamp(sig_bin - rst_bin + offset, 0, 4095)

The black-level offset is a signed 13-bit value (-4096 to 4095), set for each
tile. The sum needs 14 bits before the clamp.

2.4 Frame geometry
------------------

A frame is ``H`` rows (``cfg_rows``, 1 to 16383) of ``W`` words per row and
tile (``cfg_words``, 1 to 1023). A value of 0 in either gives a frame of no
words, which ends at once. Tile ``t`` covers the pixel columns
``[24tW, 24(t+1)W)`` of every row. It receives exactly ``W x H`` unload words
per frame, row by row, with word ``w`` from 0 to ``W-1`` in normal pixel
order. The latch array keeps this order in every frame (interface
specification, section 3.2), and a mirrored frame is mirrored by this block
alone (section 4.3). The word index of a tile's word is ``k = rW + w``.

The reset geometry is ``W`` = 25 and ``H`` = 4375, so a frame holds 109,375
words a tile and 875,000 in all (21 million clusters). Rotation, mirror and the
offsets reset to 0.

3 Tile
======

3.1 Pipeline
------------

The tile is a pipeline of four register stages, one a unit, followed by an
output stage of two entries. A word moves one stage in every active cycle of
the pipeline (section 3.2) and never waits in stages U to S. Only a hold makes
it wait in stage O. The following table gives the stages with ``LANES`` = 24.

=====  ===========================================================  =========
Stage  Unit                                                         Flops
=====  ===========================================================  =========
U      unload register and its valid flag                           577
R      rotation network (log-depth barrel of 24 slots) and mirror   576
D      prefix-XOR Gray decoder, 48 codes                            576
S      subtractor array with offset and clamp                       288
O      head register (drives ``out_data``) and second entry         576
=====  ===========================================================  =========

Stage O holds at most two words, in order. The head is sent at the tile's
send slot. The second entry takes the word that stage S delivers while the
head still holds a word whose send slot a hold has taken, and passes it to the
head at the edge that ends the head's send cycle. It is written only under
holds, in every hold of two or more cycles that begins at the tile's send slot
(section 3.3). Bank stalls and catch-up steps therefore write it, while a
frame drained without either leaves its flops idle.

The unload register loads on the registered ``unload_ready`` alone, and
``unload_valid`` is captured as a flag beside it. The late input therefore
drives no enable.

With ``LANES`` = 12 the tile keeps the same ports and schedule. Stage R still
rotates and mirrors all 24 slots, and holds the word for two active cycles. A
beat select then passes slots 0 to 11 in the first cycle (beat 0) and slots 12
to 23 in the second (beat 1). Stages D and S handle one beat a cycle. The output
stage keeps beat 0 in an assembly register and loads the head with both halves
when beat 1 arrives. Where a 24-lane word would go to the second entry, beat 1
is loaded into a 144-bit upper register instead, and the upper and assembly
registers form the second entry until the word moves into the head. The next
beat 0 never finds the assembly register in use, because the pipeline does
not deliver again until two cycles after that move. The following table gives
the stages with ``LANES`` = 12.

=====  ===========================================================  =========
Stage  Unit                                                         Flops
=====  ===========================================================  =========
U      unload register and its valid flag                           577
R      rotation network and mirror, word held for two cycles        576
D      Gray decoder, 24 codes a beat                                288
S      subtractor array, 12 results a beat                          144
O      assembly (beat 0), upper (beat 1) and head registers         576
=====  ===========================================================  =========

``LANES`` is a parameter of ``cds_tile`` with the default 24. It is set from
the macro ``CDS_TILE_LANES`` at compile time, and the top never overrides it.
The trial synthesis (run tile-01) mapped the tile to 15,224 cells with
``LANES`` = 24 and to 13,880 with ``LANES`` = 12. The 24-lane tile fits well
within the 22,000-cell estimate, so it is kept, and the 12-lane build stays
selectable for its own test (section 11.3).

3.2 Active cycles and phase
---------------------------

The tile samples its ``hold`` pin at every rising edge. The output stage and
the pipeline (the acceptance and stages U to S) have their own active cycles,
which the following table defines for cycle ``n``, the cycle that starts at
edge ``n``.

=============================  ====================================================
Part                           Active in cycle ``n`` when
=============================  ====================================================
output stage (stage O, send)   the ``hold`` sampled at edge ``n`` was 0
pipeline (acceptance, U to S)  the ``hold`` sampled at edge ``n-2`` was 0, or ``n``
                               is one of the first two cycles of a frame
=============================  ====================================================

A hold therefore stops the output stage in the next cycle and the pipeline two
cycles later, and releases them in the same order. The edge that samples
``frame_start`` marks the two earlier samples as 0 for the pipeline, so that
the pipeline starts every frame in step with the output stage. In its held
cycles the pipeline keeps its registers and its phase, and ``unload_ready`` is
0. In its held cycles the output stage keeps its phase and sends nothing, so
``out_valid`` is 0, but stage O can still take a word from stage S
(section 3.3).

Each part has a phase that toggles in its active cycles, and the edge that
samples ``frame_start`` sets both to 0 for the first cycle of the frame. Phase
0 is a south cycle and phase 1 a north cycle. South tiles (``tile_index[2]`` =
0) send in the output stage's south cycles and north tiles in its north cycles.
In cycle ``n`` the pipeline is ahead of the output stage by as many active
cycles as the output stage was held in cycles ``n-1`` and ``n-2`` (0, 1 or 2),
and the two phases differ when that number is 1.

A tile accepts a word only in the pipeline's active cycles whose parity brings
the word to stage O exactly at a send slot when no hold acts, so at most one
word every two active cycles. The following table gives the stage that holds a
word accepted in cycle ``A`` when no hold acts (the handshake completes at the
edge that ends ``A``).

=================  =====  =====  ===========  ===========  ===========  ===========
``LANES``          U      R      D            S            Sent         Accepting
=================  =====  =====  ===========  ===========  ===========  ===========
24                 A+1    A+2    A+3          A+4          A+5          other row's cycles
12                 A+1    A+2    A+3, A+4     A+4, A+5     A+6          own row's cycles
=================  =====  =====  ===========  ===========  ===========  ===========

No hold acts on a word accepted in cycle ``A`` when the tile's ``hold``
samples at edges ``A-1`` to ``A+5`` (``A+6`` with ``LANES`` = 12) are all 0.
Such a word is always sent in the cycle that the table gives, which is the
tile's fixed latency.

With ``LANES`` = 24 a south tile therefore accepts in north cycles, and a north
tile in south cycles. With ``LANES`` = 12 each tile accepts in its own row's
cycles. Under holds a word passes stages U to S in the pipeline's active cycles,
enters stage O behind any word already there and leaves at the send slot that
section 3.3 gives.

``unload_ready`` is 1 in an acceptance cycle (an active pipeline cycle of the
acceptance phase) while the frame is running, ``cfg_valid`` is 1 and the frame
still has words to accept, and 0 otherwise. Its flop is loaded at edge ``n``
from the hold sample of edge ``n-2``, the pipeline's phase and the frame state,
so the ``hold`` pin does not reach it. The first cycle of a frame has phase 0,
so it is an acceptance cycle of the north tiles with ``LANES`` = 24 and of the
south tiles with ``LANES`` = 12, and their ready is 1 in it. For that cycle the
flop takes the ``frame_start`` pin and the ``cfg_words`` and ``cfg_rows``
inputs in place of the frame state.

``miss`` reports an acceptance cycle ``A`` in which ready was 1 and valid was 0.
It is raised on the output stage's time, so that the arbiter can follow the
empty slot as if the whole tile stopped with its output stage (section 4.5).
With ``r`` the number of held output-stage cycles among ``A-1`` and ``A``,
``miss`` is 1 in ``A+1`` when ``r`` is 0, and otherwise in the cycle after the
``r``-th active output-stage cycle after ``A``. It is 1 for one cycle. A miss is
always flagged no later than the edge at which the next one is found, so one
count of 2 bits holds the pending flag.

3.3 Send, bank and address
--------------------------

Stage O keeps the tile's slots in order. At the end of every active pipeline
cycle whose pipeline phase is opposite to the tile's send phase, stage S
delivers a slot, which carries a word or, after a missed acceptance, no word. In every
send slot (an active output-stage cycle of the tile's phase) the output stage
takes the slot in its head. If the slot carries a word, ``out_valid[b]`` is 1
for the word's bank ``b``, and ``out_data`` and ``out_addr`` carry the word and
its address. In every other cycle ``out_valid`` is 0. An empty slot therefore
keeps its own send slot, and a later word never moves into it. Each
``out_valid`` bit is a flop. The decision for cycle ``n`` is taken at edge
``n`` from the ``hold`` pin sampled at that edge, the contents of stage O and
the slot.

The moves of stage O at the edge that ends cycle ``n`` are given in the
following table. ``H(m)`` is 1 when the output stage is held in cycle ``m``,
and the samples that ``frame_start`` marks count as 0. A slot without a word
moves in the same way but loads no register.

=========================  =========================================================
Move                       Condition
=========================  =========================================================
stage S to the head        stage S delivers in ``n``, and ``H(n)`` = 0 or ``H(n-1)`` = 0
stage S to second entry    stage S delivers in ``n``, ``H(n)`` = 1 and ``H(n-1)`` = 1
second entry to the head   ``n`` is a send slot, ``H(n-1)`` = 1 and ``H(n-2)`` = 1
=========================  =========================================================

Two entries are always enough. In cycle ``n`` stage O holds the slots that the
pipeline has delivered and the output stage has not yet taken. With the
pipeline ahead by ``H(n-1) + H(n-2)`` active cycles, these are the slots of at
most three consecutive active pipeline cycles, and only every second one
delivers. Both entries are in use only when ``H(n-1)`` = ``H(n-2)`` = 1 and
``n`` has the send phase. The second entry is written only from stage S and
only while it is empty, the head is loaded only when it is empty or sends in
the same cycle, and no slot passes another, so words leave in order and none
is lost or overwritten for any pattern of holds.

Every hold of two or more cycles that begins at a send slot passes a slot
through the second entry. The head keeps its own slot, and the slot that
stage S delivers in the hold's second cycle goes into the second entry. The
second entry's register is loaded only if that slot carries a word, whether or
not the head's slot does. The slot moves into the head at the end of the first
send slot after the hold and is sent in the next. The rows send in alternate
cycles, so every hold of two or more cycles meets the send slot of one row
first. A bank stall holds every tile (section 4.4) and writes the second
entries of that row. A catch-up step (section 4.5) holds the ahead tiles'
output stages from cycle ``A+6``, which is a send cycle of the row other than
the lagging tile's with ``LANES`` = 24 and of the lagging tile's own row with
``LANES`` = 12. It writes the second entries of the ahead tiles in that row.

The tile computes the bank and the address of each word from its own send
counters (``k mod 4``, the row base and ``w'``, section 4.3) when the word
enters the head, from stage S or from the second entry. Words enter the head in
order, so the second entry keeps no address, and the top keeps no copy of the
schedule. ``idle`` is 0 from the edge that samples ``frame_start`` until the
frame's last word has been sent, also while that word waits in the second
entry, and 1 otherwise.

A word that waits in either entry meets the events of the following table.

==================  =============================================================
Event               Word in the head or the second entry
==================  =============================================================
frame end           sent in order at the tile's next send slots. ``idle`` stays 0
                    until the last word has been sent, so the sequencer does not
                    end the frame before it.
``frame_start``     cannot occur, because the sequencer starts a frame only when
                    every tile is idle and every bank port is empty
                    (section 4.7). The tile asserts that both entries are empty.
tile ``rst_n``      never sent. The first edge that samples ``rst_n`` low clears
                    ``out_valid``, and the reset from the registered copy one edge
                    later clears the entries' valid flags, so the word is
                    discarded with the frame (section 5.1).
top ``rst_n``       as for the tile's ``rst_n``, which it reaches through the reset
                    tree. A word sent in the cycle before the tile samples the
                    reset is dropped by the bank ports (section 5.3).
``hresetn``         no effect. The word is sent as usual.
==================  =============================================================

3.4 Frame start and configuration
---------------------------------

The edge that samples ``frame_start`` commits ``cfg_*`` into the tile's own
registers, clears the row, word and bank counters, sets both phases to 0 and
marks the pipeline's two earlier hold samples as 0 (section 3.2). The
committed values stay fixed for the frame. ``cfg_*`` may change at any other
time without effect.

3.5 Clock gating
----------------

Every data register is clocked through ``cds_clock_gate``, one gate for each
group of at most 96 flops. The data registers have no reset of their own. The
gate enable is the stage enable OR the synchronous reset, so every flop behind
a gate is clocked while the tile is in reset. The gate's test input is
``scan_en``. The valid flags and the control flops run on the ungated clock.
The tile holds 25 gates (run tile-01).

In the layout the flops behind each gate are split by place into groups of
at most 48, and each group has one BUFx12f beside it, placed before the
clock tree is built (power notes, section 4.5). The tree builder then
builds the tree to the gates and the ungated flops alone.

4 Top
=====

4.1 Units
---------

The units of the top are listed in the following table.

=======================  =========================================================
Unit                     Function
=======================  =========================================================
``cds_xbar``             for each bank, OR over the tiles of their word when their
                         ``out_valid`` bit for that bank is set, one slice a tile
                         column (tiles ``c`` and ``c+4``) and an OR chain east
``cds_bank_port`` (4)    output-registered FIFO of 4 entries, head on ``bankB_*``
``cds_bank_arbiter``     global hold, catch-up hold for each tile, miss registers
``cds_frame_sequencer``  frame start and end, ``frame_active``, idle collection
``cds_ahb_regs``         AHB-Lite slave and registers, on ``hclk``
``cds_cfg_cdc``          four-phase transfer from ``hclk`` to ``clk`` with held
                         data, status back through ``cds_sync``
``cds_reset_tree``       ``rst_n`` synchronizer and the pipelined reset to each tile
                         and to the top logic
=======================  =========================================================

The crossbar is combinational. Its path runs in one cycle from a tile's output
flops through the column slice and the OR chain to the bank port FIFO.

4.2 Output schedule and bank map
--------------------------------

In each active cycle the tiles of one row send, the south row (tiles 0 to 3) in
phase 0 and the north row (tiles 4 to 7) in phase 1. Word ``k`` of tile ``t``
goes to bank ``(k + t) mod 4``. While the tiles keep step, the four tiles of a
row send the same ``k``, so they use four different banks and every bank port
takes one word in every cycle. The following table gives the tile that feeds
each bank in a south cycle. In a north cycle tile ``t + 4`` takes the place of
tile ``t``.

===========  ======  ======  ======  ======
``k mod 4``  Bank 0  Bank 1  Bank 2  Bank 3
===========  ======  ======  ======  ======
0            0       1       2       3
1            3       0       1       2
2            2       3       0       1
3            1       2       3       0
===========  ======  ======  ======  ======

Eight tiles that each send one word every two cycles give four words, or 96
results, a cycle. A frame at reset geometry drains in 875,000 / 4 = 218,750
cycles.

4.3 Bank addresses
------------------

The address is 18 bits wide and taken modulo 2\ :sup:`18`. With
``Q = ceil(W/4)`` and ``W4 = 4Q``::

    t'   = mirror ? 7 - t     : t
    w'   = mirror ? W - 1 - w : w
    addr = (8r + t') * Q + (w' >> 2)

The supported geometry is ``2 * H * W4 <= 262144``. Beyond it the addresses
wrap and words overwrite each other. The reset geometry uses
2 x 4375 x 28 = 245,000.

No two words of a frame share a bank and an address, for any ``W``, mirrored
or not. The proof runs as follows.

* For a fixed frame, ``t -> t'`` is a permutation of the tiles and
  ``w -> w'`` a permutation of the words of a row.
* The pair ``(r, t')`` selects a block of ``Q`` addresses starting at
  ``(8r + t')Q``, and ``w' >> 2`` lies in 0 to ``Q - 1``. Blocks of
  different rows or tiles are therefore disjoint (up to the wrap that the
  geometry limit excludes).
* Inside one block, words share an address only if their ``w'`` lie in the
  same group ``4j`` to ``4j + 3``. Such words have consecutive ``w``, because
  ``w'`` is ``w`` or ``W - 1 - w``, and so they have consecutive ``k`` of one
  tile. At most four consecutive ``k`` give four different values of
  ``(k + t) mod 4``, so no two of them share a bank.

In a mirrored frame the word at row position ``p = t'W + w'`` comes from tile
``7 - t'``, word ``W - 1 - w'``, and stage R has reversed its clusters. The
stored mirrored row is therefore the stored normal row reversed, cluster by
cluster. A reader finds the word of position ``p`` at address
``(8r + t')Q + (w' >> 2)`` in bank ``(k + t) mod 4``, where ``t`` and ``k`` are
the tile and word index that sent it.

4.4 Backpressure and skid depth
-------------------------------

Each bank port computes ``count_next``, its occupancy after the coming edge,
from its count, the arriving word and the pop. The pop is ``bankB_valid`` AND
``bankB_ready``, with ``bankB_ready`` fed directly into it. The arbiter
registers::

    global_hold = OR over b of (count_next_b >= 2)

``global_hold`` then passes the column register to every tile's ``hold`` pin.
If the occupancy reaches 2 at edge ``n``, ``global_hold`` is high after edge
``n``, the pins are high after edge ``n+1`` and the tiles are held from the
cycle that starts at edge ``n+2``. The words already sent in the two cycles
after edge ``n`` still arrive, at edges ``n+1`` and ``n+2``. The skid depth
follows::

    entries = hold threshold + words in flight = 2 + 2 = 4

The threshold cannot be lower, because a bank port with its ready high holds
one word in steady state and must not stop the tiles. The FIFO is therefore
4 entries deep (the head, which drives ``bankB_*``, and 3 skid entries) and
never overflows. All tiles are held alike, so their phases stay aligned. The
hold stops each tile's output stage at once, and the words that its pipeline
delivers in the next two cycles wait in stage O (section 3.3). The tiles
still stop sending from the cycle that starts at edge ``n+2``, so the skid
depth is unchanged.

A skid entry loads only a word that must wait: its clock-gate enable is
the skid write (the arriving word meets a full head that is not popped, or
words already waiting) for the entry that the write pointer names. In the
drain burst every word goes straight to the head, so no entry is clocked.
The enables therefore follow ``bankB_ready``, as the head's does. Up to
release 1.2 an entry loaded every arriving word while the pointer named it,
which kept ``bankB_ready`` off the enables but clocked one entry of every
bank in every cycle of the burst (section 12).

The head's input selects come from registered state alone, so the crossbar word
passes one AND-OR level on its way into the head. The head stores the word
inverted, because the PDK flop (``DFFHQNx1``) has only a QN output and the
ports then need no inverter. Reset loads it with ones, so ``bankB_data`` and
``bankB_addr`` read 0 in reset and until the first word arrives.

4.5 Catch-up and the miss-to-hold bound
---------------------------------------

A tile whose word is missing in an acceptance cycle falls two active cycles
behind the others. The empty slot left by the missing word moves down the
tile's pipeline in the pipeline's active cycles, keeps its place in stage O
(section 3.3) and reaches the send slot five output-stage active cycles after
the miss. The tile raises ``miss`` on its output stage's time (section 3.2), so
the arbiter sees every tile as if the whole tile stopped with its output
stage. It registers each tile's ``miss`` flag in the spine and follows the
empty slot through the first three stages, using its own record of the tile's
holds (a tile's output stage is active two cycles after its hold request was
low). When the slot reaches stage 3 the arbiter adds 1 to the
tile's deficit ``d[t]`` (3 bits). Tiles with ``d[t] < max(d)`` are ahead.
Each catch-up step holds them for two cycles in which ``global_hold`` is 0 and
then adds 1 to their deficit. When all deficits are equal they are all
cleared. While every deficit is nonzero all of them are lowered by one, so a
long gap cannot wrap the 3-bit counters.

The set of ahead tiles is taken at the edge that starts a step and kept for
the step's two cycles, so a count that arrives during a step acts from the
next step. At every edge the arbiter first adds the stage-3 counts and the
increment of a step that ends at that edge, then clears or lowers the
deficits, and takes the next step's set from the sums when no step runs or
the running one ends. Each slot tracker advances in the active output-stage
cycles of its tile as its record of the holds shows them. The slot is counted
at the end of the tile's third active output-stage cycle, counting from the
cycle in which its miss flag is 1. If the set were
taken again in the second cycle of a step, a tile whose count arrived in the
first cycle would be held for one cycle only and would lose its phase. The deficits and the slot trackers
are cleared when the sequencer launches a frame. A step of two cycles keeps
every tile's phase parity, so the rows stay on their slots. The hold pin of
tile ``t`` is ``global_hold | catchup_hold[t]``, registered at the column.

The miss is counted at stage 3 and not when the spine register takes it,
because a step for another tile can hold the lagging tile while its empty slot
is on the way. A count at a fixed delay after the miss then runs ahead of the
slot, and when misses overlap the step lands before a send slot common to the
ahead tiles and the lagging tile, so two tiles send to one bank (design review,
finding I1). A hold of the lagging tile itself delays its slot and the
count alike.

The cycles below are those of a lone miss, with no hold near it, so the
pipeline and the output stage are in step. For a miss in acceptance cycle
``A`` (``LANES`` = 24) the lagging tile sends its delayed word ``k`` in
``A+7``, when the tiles ahead would send word
``k+1`` to the same bank. Their send in ``A+7`` is decided at edge ``A+7`` from
the ``hold`` pin in cycle ``A+6``. The bound is therefore that the ahead tiles'
pins are high in two consecutive cycles, the first no later than ``A+6``. The
following table counts the register stages on the path of a lone miss.

=======================================================  ======================
Register                                                 Output high in cycle
=======================================================  ======================
tile ``miss`` flop                                       A+1
spine miss register                                      A+2
stage tracker, empty slot in stage 3                     A+3
catch-up register (``catchup_hold``)                     A+4
column register (tile ``hold``)                          A+5
=======================================================  ======================

The ahead tiles' pins are high in ``A+5`` and ``A+6``, so the first of them is
within the bound. The output stages of those tiles are held in ``A+6`` and
``A+7`` and their pipelines, with ``unload_ready`` at 0, in ``A+8`` and
``A+9``. Their word ``k+1`` leaves in ``A+9`` together with the lagging
tile's. A tile that misses in every acceptance cycle still meets the bound,
because each step starts at the edge that completes the one before. With
``LANES`` = 12 the delayed word is sent in ``A+8`` and the bound moves to
``A+7``, which the same pins meet.

4.6 Fixed latency
-----------------

A bank port adds exactly one cycle when its ready is high. An arriving word
enters the head register at the edge that ends its send cycle whenever no older
word waits. A word whose unload handshake completes in cycle ``A`` is
presented on its bank port first in cycle ``A+6`` (``LANES`` = 24) or ``A+7``
(``LANES`` = 12) and is written at the end of that cycle when no hold acts on
it in its tile (section 3.2) and its bank's ready is high in cycles ``A`` to
``A+6`` (``A+7``). Both are within the 8 cycles that the frame sequencer allows.

4.7 Frame sequencer
-------------------

The ``hold`` and ``frame_start`` trees each pass a register in the arbiter or
sequencer and a column register before the tile pins, so every tile sees them
at the same edge. After a start, the sequencer waits until every tile is idle
and every bank port is empty, and then pulses ``frame_start``. It clears
``frame_active`` when, at least 4 cycles after that pulse, every tile is idle
and every bank port is empty. The 4 cycles cover the two registers of the
``frame_start`` tree, the tile's ``idle`` flop and the spine register that
collects it, so the sequencer never reads the ``idle`` of the previous frame.

4.8 Configuration crossing and busy
-----------------------------------

The configuration crosses from ``hclk`` to ``clk`` by a four-phase request and
acknowledge with held data. The ``hclk`` side follows these rules.

* A START write is accepted when ``STATUS.BUSY`` is 0 in the write's data
  phase. Otherwise ``START_IGNORED`` is set, and it stays set until cleared.
* An accepted START sets ``busy_flag`` and ``start_pending``.
* A transfer begins from idle (synchronized ``ack`` = 0) when ``start_pending``
  is set or the synchronized ``cfg_valid`` is 0. It snapshots the register set
  and a start bit equal to ``start_pending``, clears ``start_pending``, raises
  ``req``, waits for ``ack`` = 1, drops ``req`` and waits for ``ack`` = 0.
* The start bit is held data like the rest of the snapshot, and ``hresetn``
  does not clear it. The ``clk`` side may still capture the held word in the
  cycles after ``hresetn`` has dropped ``req``. If ``hresetn`` cleared the
  bit, that capture could see it change while it loads.
* The completion of a transfer with the start bit sets ``start_done``.
* ``busy_flag`` clears when ``start_done`` is set and either the synchronized
  ``frame_active`` or the synchronized ``cfg_valid`` is 0.
* ``STATUS.BUSY`` is ``busy_flag | frame_active_s``.
* The ``hclk``-side synchronizers of ``ack``, ``cfg_valid`` and
  ``frame_active`` are not reset.

The ``clk`` side receives ``req`` through ``cds_sync``, which is not reset.
When ``req_s`` is 1 and ``ack`` is 0 it captures the held data into the
``clk``-side configuration, sets ``cfg_valid`` and ``ack``, and if the start
bit is set pulses start to the sequencer, which sets ``frame_active`` at the
same edge. When ``req_s`` is 0 and ``ack`` is 1 it clears ``ack``. ``rst_n``
clears ``ack``, ``cfg_valid``, ``frame_active``, the ``clk``-side
configuration and any pending start.

``frame_active`` rises at the edge that sets ``ack``. ``start_done`` needs that
``ack`` to pass back, ``req`` to fall and ``ack`` to fall again, so
``frame_active_s`` reads 1 before ``start_done`` is set unless the frame has
already ended. When ``rst_n`` aborts a started frame, the synchronized
``frame_active`` and ``cfg_valid`` read 0 once the start transfer has
completed, which clears ``busy_flag``. BUSY therefore never stays set without
a frame. ``busy_flag`` is cleared at the ``hclk`` edge after the condition
holds, so at the end of a started frame BUSY falls at least one ``hclk``
cycle after FRAME_ACTIVE, unless ``hresetn`` acted during the frame, when BUSY
falls with FRAME_ACTIVE.

5 Resets
========

5.1 Reset paths
---------------

``rst_n`` is asserted asynchronously at the pin. ``cds_reset_sync`` samples
both its edges with two flops, because the ASAP7 scan flops have no
asynchronous reset. The synchronized reset then passes a spine register and a
column register to each tile's ``rst_n`` pin. The top logic takes its reset
from the spine register. Inside the tile, the first edge that samples ``rst_n`` low
clears ``unload_ready``. The pipeline and the control are reset one edge later
from a registered copy, so a word accepted at the edge where ready falls is
held for one cycle and then discarded with the frame. While ``rst_n`` is low a
tile keeps ready, ``out_valid`` and ``miss`` at 0 and ``idle`` at 1. In
``test_mode`` the synchronizer is bypassed and the pin drives the tree.

The following table counts the rising edges after the pin falls until
``unloadT_ready`` is low.

=====  ================================================================
Edge   Event
=====  ================================================================
1      synchronizer stage 1 samples the pin low (a late resolution
       moves this and every later event one edge on)
2      synchronizer stage 2, ``rst_n_sync`` low
3      spine register low
4      column register low at the tile pins, top logic reset
5      tile clears ``unload_ready``, ``out_valid`` and ``miss`` and sets
       ``idle``
6      tile resets its pipeline and control from the registered copy
=====  ================================================================

``unloadT_ready`` thus falls from the tile's register at the 5th rising edge,
or the 6th when the first synchronizer sample resolves late, and stays 0 until
the next frame. No handshake completes after the edge at which it falls. In
simulation the first sample never resolves late, so no handshake completes at
the 6th or any later edge.

``hresetn`` is a synchronous reset on ``hclk``, used directly. The fabric
releases it on an ``hclk`` edge, so the first AHB transfer after it is
accepted.

5.2 Each reset alone and both together
--------------------------------------

The effect of each reset is given in the following table.

==================  ===============================================================
Reset               Effect
==================  ===============================================================
``rst_n`` alone     The frame is aborted and the ``clk``-side configuration
                    cleared. The ``hclk`` side sees ``cfg_valid`` = 0 and sends
                    the register set again, without start, and busy clears. The
                    registers keep their values. A transfer in progress ends as
                    the interface specification (section 6.2) gives.
``hresetn`` alone   The registers return to their reset values. The running frame
                    and the ``clk``-side configuration continue, and BUSY reads 1
                    until that frame ends (``frame_active_s``).
both                Every register of both domains returns to reset, except the
                    held word and the unreset synchronizers. If ``rst_n`` ends
                    while the ``clk`` side still sees the ``req`` of a start
                    transfer, it captures the held word and starts that frame,
                    and BUSY reads 1 from the first AHB transfer after
                    ``hresetn`` until the frame ends. Otherwise the register set
                    at its reset values is sent without start once both have
                    ended, and no frame runs.
==================  ===============================================================

5.3 Minimum lengths
-------------------

``rst_n`` must be low for at least 3 ``clk`` periods. The top logic takes its
reset from the spine register, one edge before the tile pins. A tile still
sends in the cycle before it samples the reset, and that word reaches its bank
port one edge later, so the bank ports must be in reset at two consecutive
edges to drop it. The registers of the tree pass the sampled pulse on
unchanged, so the synchronizer must sample the pin low at two edges. A pin
pulse of 3 periods contains at least three rising edges, and at most one of
them can fall in the setup and hold window of the first stage, which leaves two
clean samples. Inside the tile one sample is enough, because both the pin and
the registered copy hold ``unload_ready`` low.

At power-up ``hresetn`` must be asserted no later than ``rst_n``, and
``rst_n`` must stay low until ``hresetn`` has been low for 3 ``hclk`` periods.
Until ``hresetn`` acts, ``req`` and the held word, start bit included, are in
their power-up state, and the ``clk`` side takes a ``req`` that it sees when
its reset ends (section 4.8), so a frame could start that no START asked for.
After power-up the two resets may be asserted and released in any order.

``hresetn`` must be low for at least 3 ``hclk`` periods. The ``hclk`` registers
need one clean edge. The synchronizers of ``ack``, ``cfg_valid`` and
``frame_active`` are not reset, so that ``hresetn`` alone leaves their true
values in place. After power-up they must still settle inside the reset, since
the slave acts on them from its first cycle and a STATUS read in that cycle must
show the true BUSY. Two clean edges move a sample of the ``clk`` side through
both stages. The fabric aligns only the release, so the first edge after the
assertion may fall in the setup and hold window and is not counted. One edge
that may be lost and two that must sample the reset give 3 periods.

6 Clocking
==========

6.1 Main clock
--------------

The sensor's clock generator sits at the die corner, so ``clk`` enters at the
southwest corner. A trunk with a non-default rule (double width and double
spacing) runs north in the west channel to the spine and then east along the
spine. It has one tap for each tile column (tiles ``c`` and ``c + 4``) and one
for the spine logic. Each column tap is delay-balanced against the tile's own
insertion, which is read from the routed tile, so that the registers of every
tile and of the top are clocked at the same time. On the built die the pin
sits 5 um above the south edge, and the trunk is about 540 um long (81 um
north to the spine's centre line and about 460 um east). The west taps take
extra delay to match the east ones. The targets are given in the following
table.

=======================================  ========  ==========
Figure                                   Target    Limit
=======================================  ========  ==========
insertion at every register, from root   450 ps    600 ps
skew over all tiles and the top          60 ps     100 ps
port registers from their mean arrival             30 ps
clock pin slew at the typical corner               60 ps
=======================================  ========  ==========

The tile's own tree (``make tile-cts`` on the RTL of commit c26b79a) gives
the insertion and skew in the following table, from the tile's ``clk`` pin
with the driving cell and the derates of the sign-off SDC. The column taps of
the top's trunk are balanced against these values once the top's tree is
built.

======  ==========  ==========  ==========  ==========
Corner  Mean        Earliest    Latest      Skew
======  ==========  ==========  ==========  ==========
SS      207.5 ps    180.2 ps    231.2 ps    51.0 ps
FF      119.3 ps    103.1 ps    136.2 ps    33.1 ps
======  ==========  ==========  ==========  ==========

Port budgets count from the mean clock arrival at the port registers (the
SDC's ``at_mean_arrival``). The latch array and the frame-buffer banks must
clock their port registers at that arrival, as the interface specification
states.

6.2 Fabric clock and crossings
------------------------------

``hclk`` enters at the east edge and is local to the spine's east end, where
the AHB block and the ``hclk`` side of ``cds_cfg_cdc`` sit. It is asynchronous
to ``clk``. Every crossing uses one of the schemes in the following table.

==========================  ===============  ==================================
Signal                      Direction        Scheme
==========================  ===============  ==================================
``rst_n`` pin               pin to ``clk``   ``cds_reset_sync``, two flops
``req``                     hclk to clk      ``cds_sync``, two flops, not reset
``ack``                     clk to hclk      ``cds_sync``, two flops, not reset
``cfg_valid``               clk to hclk      ``cds_sync``, two flops, not reset
``frame_active``            clk to hclk      ``cds_sync``, two flops, not reset
configuration and start     hclk to clk      held data, captured on ``req_s``
==========================  ===============  ==================================

The held data changes only at the snapshot, which raises ``req`` at the same
edge, and stays fixed until the next transfer. The ``clk`` side captures it at
the edge after ``req_s`` rises, so ``req`` passes three ``clk`` edges first.
The SDC bounds every crossing in each direction, and the ``rst_n`` pin, to one
``clk`` period (941 ps) with ``set_max_delay -ignore_clock_latency`` and
removes their hold checks, each with its reason. The held data therefore
settles at the capture registers well before they load it.

6.3 Shift mode
--------------

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
10 ns. Every clock gate passes the clock on its test input (``scan_en``).

7 Floorplan
===========

The sizes of this section are derived from the built tile and follow its cell
area. Each figure names the run or the make target and commit that gave it.

7.1 Tile outline
----------------

The tile is landscape, with the 578 unload pins on one long edge and the
spine-side pins on the other, so the data flows across the short side toward
the spine and the rotation network spreads along the long side. The floorplan
step (``make tile-floorplan``) computes the outline from the synthesized cell
area with every flop counted as its scan twin (SDFHx1), the starting
utilization ``u0`` = 52% and the aspect ratio ``a`` = 2.5. Around core margins
of 0.432 um and 0.54 um, the die height goes to the nearest step of 0.54 um and
the width, from the area target at that height, to the nearest step of
0.432 um. The figures of run full-03 (the two-entry output stage, commit
a4ae9d4 and later) are::

    A_cells = 16,236 cells, 2,774 flops as SDFHx1         = 2,359.7 um2
    A_core  = A_cells / u0       = 2,359.7 / 0.52          = 4,537.9 um2
    h_core  = sqrt(A_core / a)   = sqrt(4,537.9 / 2.5)     = 42.60 um
    h_die   = h_core + 2 * 0.54  = 43.68 um   -> 43.740 um  (81 steps)
    w_core  = A_core / 42.66                               = 106.37 um
    w_die   = w_core + 2 * 0.432 = 107.24 um  -> 107.136 um (248 steps)
    core    = 106.272 x 42.660 um = 4,533.6 um2  (158 rows of 0.27 um)
    u       = 2,359.7 / 4,533.6  = 52.0%, aspect 2.491

The placed tile of run tile-02 holds 14,452 cells and 612 taps. At commit
c26b79a it holds 14,663 cells and 612 taps at 51.1%
(``make check-floorplan``). The check allows 48% to 60% after placement,
because repair removes synthesis buffers and adds its own.

The pin pitch is checked on both long edges, with the steps that the pin
placement reports::

    unload edge   578 pins at a step of 0.176 um, M3 and M5 alternating
                  (0.352 um on each layer, about 9 M3 or 7 M5 tracks)
    spine edge    373 pins at a step of 0.273 um, on M3 and M5

7.2 Die
-------

The die holds two rows of four tiles on either side of an east-west spine. The
north row is the south tile mirrored about the x axis, so one abstract serves
all eight. Every tile edge keeps a halo of 1 um in which the top places no
cell. The following table gives the least size of each region and the size
built at commit c26b79a, which the top floorplan check reads from the
database. Every channel stays within the 10 um limit.

=====================  ================================================  =======  ========
Region                 Least size                                        Least    Built
=====================  ================================================  =======  ========
unload strip           halo and two rows of port buffers, because the    1.6 um   4.0 um
                       578 buffers of 0.27 um (156 um) overfill one
                       103.7 um row
channel between tiles  two halos, because every tile pin faces the       2 um     8.064 um
                       spine or the die edge and no signal passes
                       between tiles
spine                  east-edge pins and two halos (below)              74.4 um  80.02 um
west channel           halo, one column of trunk buffers (BUFx16f,       2.5 um   9.936 um
                       1.2 um) and the trunk with its double spacing
east channel           halo and the buffers of the 1,320 east-edge pins  3.4 um   9.882 um
                       at half density (1,320 x 0.073 um2 over 80 um)
=====================  ================================================  =======  ========

The planned sizes were 4 um for the strips, 8 um between tiles, 80 um for the
spine and 10 um for the west and east channels. The die is rounded up to whole
sites and rows, and the tiles are placed on the 0.144 um grid of their pins.
That rounds the channels between tiles up to 8.064 um and the west channel
down to 9.936 um, and the east channel takes the rest.

The spine height is set by the pins on its east edge and by the crossbar, not
by cells. The 4 bank ports carry 4 x 308 = 1,232 pins, and the AHB slave with
``hclk`` and ``hresetn`` adds 88, for 1,320 in all. At two tracks a pin on M4
(0.048 um pitch) and M6 (0.064 um)::

    h_pins  = 1,320 / (1 / 0.096 + 1 / 0.128)   = 72.4 um
    h_spine = h_pins + 2 * halo                 = 74.4 um   (built 80.02 um)

The pin placement puts the 1,320 pins between y = 49.936 um and 122.316 um,
a span of 72.38 um. The crossbar chains carry 4 x 306 = 1,224 bits east, plus
about 100 bits of control for the trees. M4 and M6 give 36.5 tracks per um of
spine height, so the chains need 34 um of tracks, or 67 um at half use, within
the 80 um. The top's own logic synthesizes to 18,440 cells and 3,077 um2
(``make top-synth``, commit c26b79a), or about 3,480 um2 with its 5,479 flops
as scan flops. That is a tenth of the spine's 36,700 um2, and the placed top
is held to at most 50% spine use by ``make check-top-floorplan``. The spine
height is checked at the first global route of the top.

The die follows from the tile outline and the planned channels, rounded up to
whole sites (0.054 um) and rows (0.27 um)::

    W_die = c_west + 4 * w_tile + 3 * c_tile + c_east
          = 10 + 428.544 + 24 + 10       = 472.544 um -> 472.554 um (8,751 sites)
    H_die = 2 * s_unload + 2 * h_tile + h_spine
          = 8 + 87.48 + 80               = 175.48 um  -> 175.500 um (650 rows)

7.3 Pins
--------

The pin sides are given in the following table.

======================================  ====================================
Pins                                    Side
======================================  ====================================
``unloadT_*``, T = 0 to 3               south edge, over tile T
``unloadT_*``, T = 4 to 7               north edge, over tile T
``bankB_*``, ``ahb_*``                  east edge of the spine, M4 and M6
``hclk``, ``hresetn``                   east edge of the spine
``clk``, ``rst_n``                      west edge, at the southwest corner
``scan_*``, ``test_mode``               west edge of the spine
======================================  ====================================

7.4 Layers and threshold voltage
--------------------------------

Signals use M1 to M6 in the tile and M1 to M7 at the top. M8 and M9 carry
power only. Synthesis and every repair use LVT cells. Only setup repair may
swap a cell on a failing path to its SLVT twin, which has the same footprint
and pins, and at most 32% of the cells of each level may be SLVT.

8 Power grid and IR drop
========================

8.1 Grid
--------

The grid layers are given in the following table, with the widths and pitches
that the tile's floorplan reports and that the top's flow settings give.

=====  ============================================  ==============================
Layer  Tile                                          Top
=====  ============================================  ==============================
M1/M2  rails of 0.018 um on every row (0.54 um)      rails on the top's rows
M5     straps of 0.12 um every 2.688 um              none
M6     straps of 0.16 um every 5.312 um              none
M7     straps of 0.544 um every 5.312 um, which      straps of 0.544 um every
       are the tile's power pins                     10.8 um outside the tiles'
                                                     halos (spine, strips, channels)
M8/M9  none                                          mesh of 1.6 um every 5.4 um
                                                     over the whole die, joined to
                                                     the tiles' M7 pins
=====  ============================================  ==============================

The M5 and M6 straps are kept narrow, because the unload bus and the rotation
wiring need those layers. The PDK's deck limits M8 and M9 to
2 um of width, so no strap or pad on them is wider. The top's mesh pitch was
halved from 10.8 um after run full-01, whose top dropped 1.79% against its
1.4% share. The M7 straps stay at 10.8 um, because each drops a stack with
pads on M3 to M6 onto every rail of its net, and at 5.4 um those stacks
blocked the spine's routing (run record ir-01).

8.2 Bumps
---------

The bump array has a 50 um pitch over the whole die, with VDD and VSS
alternating in a checkerboard. Each bump lands on a 16 um footprint over the
M9 straps. No pad is drawn, because of the 2 um width limit, and the sources
for the IR analysis are points on the M9 straps under each footprint. The
rows are centred and the last column ends half a footprint from the east
edge, where the bank ports and their port buffers draw the densest current.
The array follows from the built die (472.554 x 175.500 um with both output
entries in the tile)::

    columns = floor((472.554 - 16) / 50) + 1 = 10, first at 472.554 - 8 - 450 = 14.55 um
    rows    = floor((175.500 - 16) / 50) + 1 = 4, margin (175.500 - 150) / 2 = 12.75 um

This gives 40 bumps, 20 on each rail.

8.3 IR budget
-------------

The static drop is at most 3% per rail at 1.25 times the drain-burst power.
Static drop is linear in current, so this equals 3% / 1.25 = 2.4% at the
drain-burst power, the power that the analysis uses. The budget is split
between the levels as the following table shows.

========  =====================================  ======
Level     Path                                   Drop
========  =====================================  ======
tile      M7 pins to the tile's cells            1.0%
top       bumps to the tile pins and top cells   1.4%
total     at any tile instance                   2.4%
========  =====================================  ======

A tile instance's total is the top's drop at that instance plus the tile's own,
so each instance is checked with the top's drop read at its pins.

9 Timing budgets
================

9.1 Port budgets
----------------

The top's port budgets are given in the interface specification. Each budget is
the delay outside the block, counted from the mean clock arrival at the port
registers. The following table gives the time left inside the block after the
setup uncertainty of 28 ps.

=================================  ========  ========================================
Path                               Budget    Inside the block
=================================  ========  ========================================
``unloadT_*`` in                   380 ps    533 ps, strip buffer to the U register
``unloadT_ready`` out              380 ps    533 ps, ready flop to the pin
``bankB_*`` out                    470 ps    443 ps, FIFO head flop to the pin
``bankB_ready`` in                 470 ps    443 ps, to the pop, count and
                                             ``global_hold`` register
``ahb_*``, on ``hclk``             2000 ps   1972 ps
=================================  ========  ========================================

9.2 Partition budgets
---------------------

The tile is timed alone against the budgets in the following table. The
unload ports keep the top's budgets, because the strip adds only a buffer.

=================================================  ===================
Tile ports                                         Budget (max, min 0)
=================================================  ===================
``unload_data``, ``unload_valid`` in               380 ps
``unload_ready`` out                               380 ps
``out_*``, ``miss``, ``idle`` out                  700 ps
``hold``, ``frame_start``, ``cfg_*``, ``rst_n``,   500 ps
``tile_index`` in
=================================================  ===================

The crossbar path runs from a tile's output flop to the bank port FIFO in one
cycle. Its budget is split as follows::

    inside the tile   941 - 700 - 28          = 213 ps  (flop and output buffer)
    in the top        700 ps less the FIFO flop's setup  (column slice, OR chain
                                                          across the spine)

The spine-side inputs leave the tile 941 - 500 - 28 = 413 ps, which covers the
``hold`` pin to its sample flop and the ``out_valid`` flops. The review
estimate of the whole crossbar path is 0.7 to 0.8 ns at SS with derates and
skew.

9.3 Drivers, loads and derates
------------------------------

Every input, the clocks included, is driven by ``BUFx2_ASAP7_75t_L`` in the
sign-off SDC. Every output has a load of 3 fF (unload, bank and the tile's
spine-side ports) or 5 fF (``ahb_*``). Both modes and both levels use the same
drivers and loads. The setup uncertainty is 28 ps and the hold uncertainty
8 ps, with derates of 5% early and late on cells and nets.

The tile's timing views are written with the drive of ``clk`` removed
(``set_drive 0``), because the top drives the tile's clock pin from its own
tree and the driving cell must stay out of every arc of the model. The view
step stops if the insertion does not fall once the drive is removed.

10 Test
=======

Full scan uses SDFH flops with chains by clock domain, stitched by placement.
The chains are given in the following table.

==========  ======  ======  ===================================
Level       Clock   Chains  Ports
==========  ======  ======  ===================================
tile        clk     4       ``scan_in[3:0]``, ``scan_out[3:0]``
top, tiles  clk     32      tile ``t`` chain ``c`` on bit ``4t + c``
top logic   clk     4       bits 35 to 32
top logic   hclk    1       bit 36
==========  ======  ======  ===================================

The top therefore has 37 scan inputs and 37 scan outputs. In the RTL
``scan_out`` is tied to 0, and the flow stitches the chains after global
placement. The tile's 2,480 flops form four chains of 620
(``make tile-stitch``, commit c26b79a). No chain ends on the first stage of a
synchronizer. In shift mode (section 6.3) every clock gate is open through
``scan_en``, and ``test_mode`` bypasses the reset synchronizer so that the
reset is controlled from the pin.

11 Verification
===============

11.1 Reference model
--------------------

The reference model (``model/cds_model.py``) is the executable form of
sections 2 and 4.3. It gives the Gray decode, the correlated double sample
with offset and clamp, the window rotation and mirror, the frame geometry, the
bank map, the bank addresses and the expected bank writes of a frame, and it
rebuilds the stored rows as a frame-buffer reader would. Its own tests
(``tests/test_model.py``) check known Gray values, the clamp ends, that no two
words of a frame share a bank and an address for every ``W`` from 1 to 64 in
normal and mirrored frames, and that a mirrored stored row is the normal
stored row reversed. The testbench holds its own expected-value functions,
written from this specification, and it agrees with the model on a few fixed
vectors held by both.

11.2 Testbench runs
-------------------

The self-checking testbench (``tb/galatea_cds_tb.sv``) drives ``clk`` at
941 ps and ``hclk`` at 4 ns with an odd phase offset. Every run checks every
bank write by bank and address against the expected writes of its frame (data,
no loss, no duplicate, nothing unexpected), the fixed latency of section 4.6
wherever no hold can act, the handshake rules of the interface specification,
that no control output is unknown after reset, and that every expected word is
written by the end. Two rules are checked wherever they apply:

* After an accepted START, the first STATUS read that shows FRAME_ACTIVE = 0
  must still show BUSY = 1 (section 4.8).
* After a lone miss in acceptance cycle ``A``, with 20 undisturbed cycles
  before it, every other tile's ready must be 0 in ``A+8`` and ``A+9``
  (section 4.5).

Offsets and unload words are drawn in one of the two ways given in the
following table. The drain burst and both random runs use the sensor draw, and
the other runs use the corner draw, which keeps the clamp ends in reach.

======  ==============================================  ==============================================
Draw    Offset of each tile                             Unload word
======  ==============================================  ==============================================
sensor  0 to 256, or -64 to -1 in one draw of eight     fully random in one word of four. Otherwise
                                                        each cluster has a reset code of 16 to 127 and
                                                        a signal code 0 to 3699 above it, or at 4095
                                                        (one in 16), or at or below the reset code
                                                        (one in 16), both in Gray code
corner  -4096, 4095, 0 to 63 and -63 to 0 in one        fully random
        draw of six each, full range in two
======  ==============================================  ==============================================

Every run counts, from the words written at the bank ports, the results that
are unclamped (0 < result < 4095) in each of the 24 lanes of each tile, the
results of 0 and the results of 4095, and prints the counts at its end. In
the drain burst and both random runs each of these 194 cover points must be
hit, and one that is not fails the run with its name. ``tests/bench_cover.sh``
shows this on the runs of ``tests/cases/bench_cover_misses.txt``, which
remove the clamping draws (``+cover_no_clamp``) or set one tile's offset to
-4096 (``+cover_dark_tile``).

After every reset, power-on and the reset sweeps included, the ports are
checked against section 6.3 of the interface specification as the following
table gives. Edges are counted on ``clk`` from the pin's fall, and the bank
ports are in reset from the 4th (section 5.1).

=================  ============================================  ============================================
Reset              Check                                         Window
=================  ============================================  ============================================
``rst_n``          every ``unloadT_ready`` 0                     6th edge to the next frame. If a start
                                                                 transfer may restart its frame, to the 4th
                                                                 edge after the pin rises, and to the end of
                                                                 the run's settling when no frame ran
``rst_n``          every ``bankB_valid`` 0, ``bankB_data`` and   4th edge to the next word, which must belong
                   ``bankB_addr`` 0                              to a frame that may run
``rst_n``          STATUS.CFG_VALID and FRAME_ACTIVE 0           reads from the 3rd ``hclk`` edge after the
                                                                 5th ``clk`` edge while the pin is low
``hresetn``        ``ahb_hrdata`` 0, ``ahb_hreadyout`` 1,        every ``hclk`` cycle after an edge that
                   ``ahb_hresp`` 0                               samples the pin low
``hresetn`` alone  STATUS.CFG_VALID 1 once the ``clk`` side      first STATUS read after the release, and
                   holds a configuration, registers at reset     register reads after it
both               STATUS 0, unless BUSY reads 1 because a       first AHB transfer after ``hresetn``
                   START transfer restarted its frame
=================  ============================================  ============================================

The sweep of the ``rst_n`` release across the ``hresetn`` edge in ``reset_both``
is not held to the last row, because ``rst_n`` can end there before ``hresetn``
falls.

The twelve runs are given in the following table.

==================  =================================================================
Run                 Covers
==================  =================================================================
``workload``        drain burst on all tiles with all banks ready, prints
                    ``FIGURE codes_per_cycle`` (expected 96), cover points
``window``          ``W`` not a multiple of 4 (10, 7, 1 and 13), rotation not 0,
                    offsets of both signs, and at least one BUSY check at a
                    frame end
``mirror``          mirrored frames with ``W`` not a multiple of 4
``bank_stall``      ``bankB_ready`` low for 1, 2 and 3 cycles on one and on all ports,
                    and for long random stretches
``unload_gap``      ``unloadT_valid`` low on one tile for single slots, runs of slots
                    and a long gap while the others run, and on several tiles at
                    once (at least one catch-up check)
``reset_main``      ``rst_n`` alone in mid-traffic, no unload handshake from the 6th
                    edge until ready rises again, an access in the first cycle after,
                    configuration reloaded for the next frame. In the third round
                    every bank port is stalled with a word waiting and ``rst_n``
                    is held for about 50 cycles with STATUS reads inside it
``reset_fabric``    ``hresetn`` alone in mid-frame, a write in the first ``hclk`` cycle
                    after it read back, the frame completes, BUSY reads 1 until it ends
``reset_both``      both resets together from a random state in four rounds, then
                    the release of ``rst_n`` swept in 40 steps of 0.15 ns across
                    the ``hresetn`` edge while a start transfer is requested
``reset_min``       each reset at its minimum length, alone and together, started in
                    every cycle of a configuration transfer, each followed by a frame
``config``          a configuration write in mid-frame, a START while busy, a STATUS
                    read right after a START, a read right after a write, unmapped
                    and untaken transfers, frames of no words
``random``, seed 1  twelve frames of random geometry with random bank stalls,
                    unload gaps and register reads during the frame, cover points
``random``, seed 2  the same with another seed
==================  =================================================================

The drain burst measures the figure as 24 times the bank transfers of all four
ports in the window, divided by the cycles of the window. The window starts at
the first cycle in which all four ports transfer and ends at the last such cycle
of the frame.

A second bench (``tests/cds_tile_tb.sv``) drives one tile alone through its
ports and runs as the tile's extra bench, so it counts for the tile's coverage
and mutants. It holds a model of the output stage written from sections 3.2
to 3.4 and checks in every cycle ``out_valid``, ``out_addr``, ``out_data``
(against section 2's computation), ``unload_ready``, ``miss`` and ``idle``. Its
runs are given in the following table.

==========================  ===========================================================
Run                         Covers
==========================  ===========================================================
``burst`` (tiles 2, 5)      no hold, one word every two cycles, fixed latency, sensor
                            data
``backpressure`` (1, 6)     hold patterns of the arbiter's global hold under bank stalls
``catchup`` (3, 4)          misses and the two-cycle catch-up steps of section 4.5
``reset`` (7, 0)            ``rst_n`` in mid-stall with words in both entries, with
                            ``hold`` high through the reset in every second round, once
                            for six cycles with a fixed word on ``unload_data``, after
                            which ``out_data`` must hold that word's result until the
                            next frame delivers (section 3.5)
``random`` (5)              all of the above at random, sensor data
==========================  ===========================================================

Every run with holds counts the words written into the second entry and fails
at its end if there were none, or if a written word was neither sent at its
predicted slot nor dropped by a reset. With ``+model_no_second`` the model
loses its second entry, and those runs fail.

The ``burst`` and ``random`` runs draw sensor data, so that most results stay
off the clamp and the data checks see every bit of them. The draw is given in
the following table. Each code is sent in Gray code.

==================  ============================================  ===============
Quantity            Value                                         Share
==================  ============================================  ===============
offset              pedestal, 0 to 256                            12 of 16 frames
offset              -32 to -1                                     3 of 16 frames
offset              -4096 to 4095                                 1 of 16 frames
dark level          32 to 256                                     each word
reset code          dark level -16 to +16                         each cluster
signal code         reset code plus a light level drawn evenly    each cluster
                    up to full scale
random word         all 576 bits random                           1 of 8 words
==================  ============================================  ===============

The other runs draw the offset from -4096 to 4095 with each extreme in one
frame of six, and send fully random words.

Cover points are counted on every word whose ``out_valid`` and ``out_data``
agree with the model. They are an unclamped result (0 < r < 4095) in each of
the 24 slots, a result clamped at 0 and a result clamped at 4095. Every run
prints the counts, and ``burst`` and ``random`` fail at their end on any cover
point never hit. In those runs about nine results in ten are unclamped.

After every reset, the one at power-up included, the bench checks the reset
values of section 5.1 in every cycle from the first edge that samples ``rst_n``
low until the next ``frame_start``. ``unload_ready``, ``out_valid`` and ``miss``
must be 0 and ``idle`` 1. ``scan_out`` must be 0 in every cycle. ``out_data``
and ``out_addr`` have no reset value (interface specification, section 2.2),
but their registers are clocked through the reset (section 3.5). ``out_data``
is checked after the six-cycle reset as the table above gives.

After every reset the bench also checks ``out_addr`` against the rule of the
interface specification (section 2.2), from the second edge after the first
low sample of ``rst_n`` until the next frame's first word enters the head.

``tests/tile_bench_cases.sh`` shows these checks failing on two broken inputs
under ``tests/cases/``. With every frame's offset fixed at -4096
(``tile_blind_offset.args``) ``burst`` must fail on the 24 unclamped points
and on the clamp at 4095 and on nothing else. With the address register left
out of the reset (``tile_address_no_reset.patch``, applied to a copy of the
RTL) ``reset`` must fail first on ``out_addr`` after ``rst_n``.

11.3 Other checks
-----------------

The RTL carries assertions of its own: the fixed latency of section 3.2
wherever no hold acts, the moves of stage O (section 3.3) and the time of
``miss`` in every tile, ``out_valid`` one-hot or zero, no two tiles on one bank
in a cycle, no FIFO overflow and no deficit out of range. The assertions of the tile, the
crossbar and the arbiter wait until reset has acted, which ``reset_seen`` flags
record. The flags start at 0 through an initial value that only simulation
honours and feed only the assertions, so synthesis removes them and runs from
random starts pass.

The project's own tests are given in the following table.

=============================  ==================================================
Test                           Check
=============================  ==================================================
``tests/test_model.py``        the reference model (section 11.1)
``tests/lanes12.sh``           the testbench built with ``CDS_TILE_LANES`` = 12
                               runs the drain burst, which must end in BENCH PASS
                               with a figure of at least 96, then ``bank_stall``,
                               ``unload_gap`` and ``random`` seed 1, which must
                               end in BENCH PASS
``tests/four_state.sh``        Icarus runs the top from all-unknown registers,
                               with both resets together at their minimum
                               lengths and a frame of 2 x 2 words. It fails on
                               an unknown control output after reset (unload
                               ready, bank valid, AHB response, the tiles'
                               ``out_valid``, ``miss`` and ``idle``), on unknown
                               bank data while valid, on ready still high at the
                               6th edge of ``rst_n`` and on a frame that does not
                               write all 32 words
``tests/test_four_state.py``   the four-state run passes on the RTL and fails on
                               a copy whose tile ``idle`` flag has lost its reset
``tests/bench_cover.sh``       the drain burst passes, and three runs that miss
                               a result cover point each fail on it
``tests/tile_bench_cases.sh``  the tile bench's burst passes and fails with every
                               offset at -4096, and its reset run fails on a copy
                               of the RTL whose address register has no reset
``make mutant-ports``          the mutants that survive the mutant check against
                               the design, port by port (section 11.6)
``make check-floorplan``       the placed tile against its utilization, aspect
                               ratio, keep-outs, pin sides and layers, routing
                               layers, taps and scan chains
``make check-top-floorplan``   the top against its channel widths, tile
                               orientation, unload, east and west pins, layers
                               and keep-outs, and on the placed top its cell
                               regions and spine use
=============================  ==================================================

The early form of the top check (``make check-top-floorplan-early``) judges the
floorplan items on the top's pin stage, built from the placed tile's abstract.
A broken case under ``tests/cases/`` shows each floorplan check failing.

11.4 Continuous integration
---------------------------

``tests/ci.sh`` (``make test``) runs the steps of the following table and ends
on a line that counts the steps passed and failed.

======================================  ===========================================
Step                                    Command
======================================  ===========================================
``top_bench``, ``tile_bench``           ``signoff`` lock, design and bench at each
                                        level (the tile through the top's
                                        testbench)
``top_coverage_mutants`` and            ``signoff`` coverage and mutants at each
``tile_coverage_mutants``               level
``mutant_ports`` and its failing case   ``make mutant-ports`` and
                                        ``make mutant-ports-bad``
``bench_cover``, ``tile_bench_cases``   ``tests/bench_cover.sh``,
                                        ``tests/tile_bench_cases.sh``
``model``                               ``pytest`` on ``tests/``
``four_state``                          ``tests/four_state.sh``
``lanes12``                             ``tests/lanes12.sh``
``flow``                                ``make ci-flow``, the tile through global
                                        placement and the top's synthesis
``tile_early``, ``top_early``           ``signoff --early`` on the tile's global
                                        placement and on the top's netlist
``floorplan_check`` and its failing     ``make check-floorplan`` and
case                                    ``make check-floorplan-bad``
``top_floorplan_check`` and its         ``make check-top-floorplan-early`` and
failing case                            ``make check-top-floorplan-early-bad``
======================================  ===========================================

11.5 Results
------------

The verification figures of commit c26b79a are given in the following table.

=============================  ==========================  ============
Figure                         Result                      Required
=============================  ==========================  ============
testbench runs                 12 of 12 pass               all
drain burst                    96 codes per cycle, also    96
                               with ``LANES`` = 12
line coverage                  99.55% (446 of 448)         90%
branch coverage                98.93% (185 of 187)         90%
mutants over all modules       30 of 30 caught             26 of 30
mutants in control logic       20 of 20 caught             14 of 20
project tests (``pytest``)     75 pass                     all
four-state run                 pass, 32 words written      pass
=============================  ==========================  ============

The two lines not reached form the default arm of the transfer state machine
in ``cds_cfg_cdc``, which no state code reaches. The two branches not reached
are that arm and the ``test_mode`` arm of the reset synchronizer, which the
functional testbench never selects.

``signoff`` also runs the testbench on both netlists from random starts and
judges equivalence, crossings, timing at the slow and fast corners in both
modes, the layout, the power grid, static IR drop, DRC and LVS. These checks
run in ``make signoff``, outside continuous integration. The project's own
scripts cover scan shift through every chain (``tests/scan_shift.sh``), flat
timing across the hierarchy (``flow/checks/flat_timing.tcl``), clock insertion
and skew across the levels (``flow/checks/clock_tree.tcl``), both failing on
any register without a clock edge in either mode (``flow/checks/liberty.tcl``
reads the clock gates' Liberty as the sign-off does), the Vt mix
(``flow/checks/vt_mix.py``), utilization (``flow/checks/utilization.tcl``),
the static drop of each tile instance (``flow/checks/ir_instances.py``), the
clock edge at each tile pin against the tile's views
(``flow/checks/tile_clock_edge.tcl``), the edge at every output port (in
flat timing), the hand-off's table of shortest clock-to-output times
(``flow/checks/output_hold.py``) and the stand-alone SDCs
(``flow/checks/handoff_sdc.py``). Each is shown to fail once on a broken
input under ``tests/cases`` or by its make target's failing case.

11.6 Surviving mutants
----------------------

Three mutants of the sign-off's draw survive both benches at one level and
change no port in any run of the benches. They are described under
``tests/cases/mutants`` with two control mutants that the mutant check
catches, and ``make mutant-ports`` builds each bench once with all of them
behind a run-time select, runs the sign-off's runs and compares every port of
the bench's top at every clock edge with the design's. It fails when a
survivor's ports differ, when a control's do not, or when the design's runs
fail. The mutant check simulates a netlist that Yosys writes without
assertions, so the comparison's copy of the RTL carries the clock-gating
assertion of section 3.5 (``tests/cases/mutant_checks``), which the
second-entry survivor fails and the design never does. The survivors are given
in the following table.

======================================  ===============================================
Mutant                                  Why no port shows it
======================================  ===============================================
``next_bank`` of ``u_tile7``'s address  a frame start loads the register before any
counter without its reset (top)         word enters the head
test input of the second entry's first  the open gate reloads the word that the entry
clock gate held at 1 (tile)             already holds, because stage S is held with it;
                                        the clock-gating assertion fails on it
``frame_start`` inverted in the         the rotation changes only between frames at
rotation logic (tile, by the top bench  the top's ports; the tile bench catches it
alone)
======================================  ===============================================

12 RTL freeze
=============

The RTL is frozen from commit c26b79a, after the first full pass of the tile
to GDS and the top through placement. A later change of ``rtl/`` needs a reason
from a report, a review finding or a failing test, named in its commit
message, and the same review as a change of the architecture.

The table below lists each change after the freeze with its reason.

.. list-table::
   :header-rows: 1

   * - File
     - Change
     - Reason
   * - ``rtl/cds_bank_port.sv``
     - A skid entry loads every arriving word that the write pointer names
       (section 4.4); ``bankB_ready`` no longer reaches the entries'
       clock-gate enables. The ports' behaviour is unchanged.
     - Sign-off timing of the first routed top (run top-03): -39.5 ps setup
       at SS on 35 endpoints, 33 of them these enables, through
       ``bankB_ready`` or a tile's ``out_valid`` and the head's state.
   * - ``rtl/cds_tile_control.sv``, ``rtl/cds_output_stage.sv``,
       ``rtl/cds_unload_port.sv``, ``rtl/cds_tile.sv``
     - Stage O has two entries of 288 bits (section 3.1). The pipeline stops
       on the ``hold`` sample two edges older than the output stage's, a word
       delivered while the head waits goes into the second entry, and
       ``miss`` is raised on the output stage's time (sections 3.2 and 3.3).
       The ``hold`` pin no longer reaches ``unload_ready``. The top and the
       bank side are unchanged, and the testbench's catch-up check moves to
       ``A+8`` and ``A+9`` (section 11.2).
     - Review against the requirements, which name a two-entry output stage
       that holds 288-bit words. The tile had one entry with ``LANES`` = 24
       (design review, finding I2).
   * - ``rtl/cds_bank_port.sv``
     - A skid entry loads only a word that must wait (section 4.4), which
       undoes the first change of this table; ``bankB_ready`` reaches the
       entries' clock-gate enables again. The ports' behaviour is unchanged,
       as a proof against release 1.2's bank port shows
       (``tests/skid_equivalence.sh``).
     - Power in the drain burst (power notes, section 4.3): the entry that
       the write pointer named loaded every word of the burst, 3.4 mW of
       the top's 25.7 mW in run base-13 (design review, items P7 and P8).
