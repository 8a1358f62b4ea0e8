..
   ============================================================================
   interface.rst
   Ports, handshakes and registers of Galatea-CDS
   ============================================================================

====================================
Galatea-CDS interface specification
====================================

1 Interfaces
============

``galatea_cds`` has eight unload ports, one for each tile region of the latch
array, four bank write ports toward the frame-buffer banks, an AHB-Lite slave
for configuration and status, two clocks with their resets, and the scan
ports. The unload and bank ports are synchronous to ``clk``. The AHB slave is
synchronous to ``hclk``, which is asynchronous to ``clk``.

A port budget is the delay allowed outside the block, counted from the mean
clock arrival at the block's port registers at each corner. The minimum is 0
for every budget. Section 7 states what the neighbours' clocks must do for
these budgets to hold.

2 Ports
=======

2.1 Top level
-------------

The ports of ``galatea_cds`` are given in the following table. ``T`` is the
tile (0 to 7) and ``B`` the bank (0 to 3). A reset value is the one that the
port holds while its reset acts. The tile's data outputs are not reset and carry
no meaning while ``out_valid`` is 0.

=====================  ===  =====  =====  ======  =====  ==========================================
Port                   Dir  Width  Clock  Budget  Reset  Meaning
=====================  ===  =====  =====  ======  =====  ==========================================
``clk``                in   1                            main clock, 941 ps (func), 10 ns (shift)
``rst_n``              in   1      async                 main reset, active low, asserted
                                                         asynchronously
``hclk``               in   1                            fabric clock, 4 ns (func), 10 ns (shift)
``hresetn``            in   1      hclk   2000            fabric reset, active low, synchronous
``unloadT_data``       in   576    clk    380             unload word of tile T
``unloadT_valid``      in   1      clk    380             the word on ``unloadT_data`` is valid
``unloadT_ready``      out  1      clk    380     0      tile T takes the word at the coming edge
``bankB_data``         out  288    clk    470     0      result word for bank B
``bankB_addr``         out  18     clk    470     0      address of the word in bank B
``bankB_valid``        out  1      clk    470     0      a word is presented on bank B
``bankB_ready``        in   1      clk    470             bank B takes the word at the coming edge
``ahb_hsel``           in   1      hclk   2000            slave select
``ahb_haddr``          in   12     hclk   2000            byte address, bits 11 to 2 decoded
``ahb_htrans``         in   2      hclk   2000            transfer type, bit 1 decoded
``ahb_hwrite``         in   1      hclk   2000            1 for a write
``ahb_hsize``          in   3      hclk   2000            not decoded
``ahb_hwdata``         in   32     hclk   2000            write data, in the data phase
``ahb_hready``         in   1      hclk   2000            previous transfer completes
``ahb_hrdata``         out  32     hclk   2000    0      read data, in the data phase of a read
``ahb_hreadyout``      out  1      hclk           1      always 1 (no wait states)
``ahb_hresp``          out  1      hclk           0      always 0 (OKAY)
``scan_en``            in   1             shift           scan enable, 0 in func
``test_mode``          in   1             shift           test mode, 0 in func
``scan_in``            in   37            shift           chain inputs (section 2.3)
``scan_out``           out  37            shift   0      chain outputs, 0 in the RTL
=====================  ===  =====  =====  ======  =====  ==========================================

In functional mode either clock may run slower than the table gives, as long
as the ``hclk`` period is at least three ``clk`` periods. The budgets are in
ps. ``rst_n`` is bounded as an asynchronous input into its synchronizer. ``hresetn`` is timed as a synchronous input with the AHB budget.
Every output port is driven from a cell near its pin and presents an edge of
at most 150 ps at SS into the SDC's load (3 fF, 5 fF on the AHB ports). The
shortest clock-to-output time of every output, for hold at the neighbours, is
given in the integration notes (section 8).

2.2 Tile
--------

The ports of ``cds_tile`` are given in the following table. Every port is
synchronous to ``clk``, and every output is driven straight from a flop.

=================  ===  =====  ======  =====  =====================================================
Port               Dir  Width  Budget  Reset  Meaning
=================  ===  =====  ======  =====  =====================================================
``clk``            in   1                     main clock
``rst_n``          in   1      500            synchronous reset, active low, from the top's reset tree
``tile_index``     in   3      500            tile number ``t``, tied at the top, bit 2 is the row
                                              (0 south, 1 north)
``unload_data``    in   576    380            unload word
``unload_valid``   in   1      380            the word on ``unload_data`` is valid
``unload_ready``   out  1      380     0      the tile takes the word at the coming edge
``hold``           in   1      500            hold request, sampled at every edge. It stops the
                                              output stage in the next cycle and the pipeline
                                              and ``unload_ready`` two cycles later
``frame_start``    in   1      500            one-cycle pulse that commits ``cfg_*`` and clears the
                                              counters
``cfg_valid``      in   1      500            the configuration on ``cfg_*`` is valid
``cfg_rotate``     in   5      500            window rotation
``cfg_mirror``     in   1      500            mirror
``cfg_offset``     in   13     500            black-level offset, signed
``cfg_words``      in   10     500            words per row and tile (``W``)
``cfg_rows``       in   14     500            rows (``H``)
``out_data``       out  288    700     none   head word of the output stage
``out_addr``       out  18     700     note   bank address of the head word
``out_valid``      out  4      700     0      one-hot bank select, all 0 when nothing is sent
``miss``           out  1      700     0      an acceptance cycle passed with ready high and
                                              valid low, flagged on the output stage's time
                                              (specification, section 3.2)
``idle``           out  1      700     1      no frame is running in the tile
``scan_en``        in   1      shift          scan enable, drives every clock gate's test input
``test_mode``      in   1      shift          test mode
``scan_in``        in   4      shift          chain inputs, unused in the RTL
``scan_out``       out  4      shift   0      chain outputs, 0 in the RTL
=================  ===  =====  ======  =====  =====================================================

``out_addr`` has no reset of its own. Its register loads the address counter
at every edge while the registered reset acts, so after a reset it gives the
address (specification, section 4.3) of the first word of the aborted frame
that had not entered the head. Before the first frame after power-up its
value is not defined.
A word can still enter the head at the edge after the first low sample of
``rst_n``, because the control takes the reset one edge after the pin. The
words counted are those that entered up to the following edge when ``rst_n``
is low for two cycles or more, and up to the first low sample when it is low
for one cycle. The value holds from the second edge after the first low
sample until the next frame's first word enters the head.

2.3 Scan ports
--------------

Bit ``4t + c`` of the top's ``scan_in`` and ``scan_out`` is chain ``c`` of
tile ``t`` and passes straight to the tile instance. Bits 35 to 32 are the
top's four chains on ``clk`` and bit 36 is the chain on ``hclk``. The flow
stitches the chains, and the RTL ties these ``scan_out`` bits to 0. In
``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns.

3 Unload interface
==================

3.1 Transfer
------------

A word is transferred at a rising edge of ``clk`` at which ``unloadT_valid``
and ``unloadT_ready`` are both 1. ``unloadT_ready`` comes from a flop of the
tile and does not depend on ``unloadT_valid``. It is 1 only in the tile's
acceptance cycles, which are at most every second cycle. It is 0 in the
tile's held pipeline cycles, outside a frame, while the configuration is not
valid, after the frame's last word and in reset. A held pipeline cycle comes
two cycles after a held cycle of the tile's output stage and three cycles
after a cycle in which the tile's ``hold`` pin is high (specification,
section 3.2).

The array may raise and drop ``unloadT_valid`` in any cycle. At an edge where
both are 1, ``unloadT_data`` must carry the word. At any other edge the data is
ignored. A word that is not taken must be presented again, because the array
moves to its next word only after a transfer. A missing word (valid 0 at an
edge where ready is 1) loses nothing, and the block holds the other tiles until
the late tile has caught up. After a lone missing word in acceptance cycle
``A`` (no other missing word, and every ``bankB_ready`` high, from ``A-20`` to
``A+9``), the ready of every other tile is 0 in cycles ``A+8`` and ``A+9``
(specification, section 4.5).

3.2 Word order and format
-------------------------

In every frame the array must present the words of tile ``T``'s region row by
row, and within a row word ``w`` from 0 to ``W - 1`` in normal pixel order. The
region of tile ``T`` is the pixel columns ``[24TW, 24(T+1)W)``. The order is
the same in mirrored frames, because this block does the mirror. The tile takes
exactly ``W x H`` words a frame and then keeps ready at 0 until the next frame
starts.

The clusters and codes of a word are packed as section 2.1 of the
specification gives.

4 Bank write interface
======================

4.1 Transfer
------------

A word is transferred at a rising edge of ``clk`` at which ``bankB_valid`` and
``bankB_ready`` are both 1. ``bankB_valid``, ``bankB_data`` and ``bankB_addr``
come from the head flops of the bank port. Once ``bankB_valid`` is 1 it stays 1,
with stable data and address, until the word is taken. ``bankB_ready`` may
change in any cycle and may stay low for any number of cycles. The block then
holds every tile, and no word is lost.

With ``bankB_ready`` high and no word missing, the latency from the unload
transfer to the bank write is fixed, as section 4.6 of the specification gives.

4.2 Bank and address
--------------------

The bank and the address of every word, and the row position at which a
reader of the frame buffer finds it, are given in sections 4.2 and 4.3 of the
specification. A mirrored row is stored as the normal row reversed. Within the
supported geometry every bank location is written at most once in a frame.
Larger geometries wrap and overwrite. The writes of a frame do not come in
address order.

5 AHB-Lite slave
================

5.1 Protocol
------------

A transfer is taken at a rising edge of ``hclk`` at which ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are all 1, so NONSEQ and SEQ transfers are
taken and IDLE and BUSY are ignored. The slave registers the address phase. It
takes the write data from ``ahb_hwdata`` at the edge that ends the data phase,
and it drives the read data in the data phase from the registered address
through a combinational mux. Every transfer completes with zero wait states
(``ahb_hreadyout`` = 1) and an OKAY response (``ahb_hresp`` = 0).

``ahb_hsize`` is not decoded and ``ahb_haddr[1:0]`` is ignored, so every write
updates the whole 32-bit register from ``ahb_hwdata``. Software must therefore
use word accesses. Addresses outside the register map read 0 and ignore
writes. Bits outside the fields of a register read 0 and ignore writes.

5.2 Register map
----------------

The registers are listed in the following table. ``haddr[11:2]`` selects the
word.

=============  ============  ======  ==============================================
Offset         Name          Access  Reset value
=============  ============  ======  ==============================================
0x000          CTRL          W       reads 0
0x004          STATUS        R, W1C  0x0000_0000 after both resets (section 5.3)
0x008          WINDOW        RW      0x0000_0000
0x00C          GEOMETRY      RW      0x1117_0019 (``H`` = 4375, ``W`` = 25)
0x010 + 4t     OFFSETt       RW      0x0000_0000
=============  ============  ======  ==============================================

5.3 Fields
----------

The fields of every register are given in the following table.

============  =======  ===============  ======  =====  ====================================
Register      Bits     Field            Access  Reset  Meaning
============  =======  ===============  ======  =====  ====================================
CTRL          0        START            W       0      write 1 to start a frame
STATUS        0        BUSY             R       0      ``busy_flag`` OR the synchronized
                                                       ``frame_active``
STATUS        1        START_IGNORED    R, W1C  0      a START came while BUSY was 1
STATUS        2        CFG_VALID        R       0      the ``clk`` side holds a valid
                                                       configuration (synchronized)
STATUS        3        FRAME_ACTIVE     R       0      a frame is running (synchronized)
WINDOW        4:0      ROTATE           RW      0      rotation, taken mod 24
WINDOW        8        MIRROR           RW      0      mirror the frame
GEOMETRY      9:0      WORDS            RW      25     words per row and tile (``W``)
GEOMETRY      29:16    ROWS             RW      4375   rows (``H``)
OFFSETt       12:0     OFFSET           RW      0      signed black-level offset of tile t
============  =======  ===============  ======  =====  ====================================

The STATUS bits 2 and 3 read the ``clk`` side through synchronizers that are
not reset, so they show its true state within two ``hclk`` edges and are not
changed by ``hresetn``. After both resets CFG_VALID reads 0 until the register
set has been sent to the ``clk`` side, and then 1. BUSY falls at least one
``hclk`` cycle after FRAME_ACTIVE at the end of a frame started by an accepted
START, so the first read that shows FRAME_ACTIVE = 0 still shows BUSY = 1,
unless ``hresetn`` acted during the frame, when BUSY falls with FRAME_ACTIVE.

6 Configuration and frames
==========================

6.1 Normal operation
--------------------

Software writes WINDOW, GEOMETRY and the offsets and then writes 1 to START. A
START is accepted when BUSY reads 0 in the write's data phase. The accepted
START sets BUSY and sends the whole register set with a start bit to the
``clk`` side, which starts the frame once every tile is idle and every bank
port is empty. When no transfer is running, the frame's first cycle comes no
later than 2 ``hclk`` and 8 ``clk`` cycles after the edge that ends the START's
data phase. BUSY reads 1 from the cycle after the START's data phase until the
frame has ended and every word has left the bank ports, and it falls after
FRAME_ACTIVE (section 5.3). BUSY reads 0 no later than 5 ``hclk`` cycles after
the frame's last bank transfer or 10 ``hclk`` cycles after its first cycle,
whichever is later. The values that a frame uses are those of the registers
when its START's transfer takes its snapshot. When no transfer is running, the
snapshot is taken at the ``hclk`` edge after the one that ends the START's data
phase, so no write after the START is in it. Writes at any other time affect no
running frame.

A START that comes while BUSY is 1 is ignored and sets START_IGNORED, which
stays set until software writes 1 to it. A frame with ``W`` or ``H`` equal to 0
has no words and ends at once. When no transfer is running, BUSY then reads 0
no later than 12 ``hclk`` cycles after the edge that ends the START's data
phase.

6.2 Requests that meet
----------------------

The outcome wherever two requests meet on one register or resource is given in
the following table.

==================================================  ================================================
Case                                                Outcome
==================================================  ================================================
START write in the cycle in which busy clears       judged on BUSY as it reads in the write's data
                                                    phase. If BUSY reads 0 there the START is
                                                    accepted, otherwise it is ignored and
                                                    START_IGNORED is set.
read right after a write to the same register       returns the new value, because the write
                                                    completes at the edge that starts the read's
                                                    data phase
W1C of START_IGNORED and a new ignored START in     both are AHB writes, so they cannot fall in
the same cycle                                      one cycle. The logic gives the set priority.
two tiles and one bank in one cycle                 cannot happen. The schedule gives the tiles of
                                                    a row distinct banks, and the catch-up keeps
                                                    them distinct after a missing word.
configuration write during a transfer               the snapshot already taken is sent. The new
                                                    value goes with the next start. A write that
                                                    completes at the snapshot edge is not in it.
START while a transfer without start is running     the START waits as pending and goes with the
                                                    next transfer
``rst_n`` before the ``clk`` side has taken the     the ``clk`` side takes it when ``rst_n`` ends,
transfer                                            and a START in it starts its frame then
``rst_n`` after the ``clk`` side has taken the      the frame is aborted. If ``req`` is still high
transfer                                            when ``rst_n`` ends, the ``clk`` side takes the
                                                    held snapshot again and a START in it restarts
                                                    the frame. Otherwise the transfer completes,
                                                    CFG_VALID reads 0, BUSY clears and the register
                                                    set is sent again without start. ``req`` can
                                                    still be high, and the frame restart, only when
                                                    the pin falls no later than 3 ``hclk`` and 6
                                                    ``clk`` cycles after the frame's first cycle.
``hresetn`` during a transfer                       the ``hclk`` side returns to idle, drops
                                                    ``req`` and returns the registers to their
                                                    reset values. The held word, start bit
                                                    included, is not reset, so a capture that the
                                                    ``clk`` side makes while it still sees ``req``
                                                    high takes the word unchanged. A configuration
                                                    that the ``clk`` side has taken stands, a frame
                                                    that it has started runs on, and BUSY reads 1
                                                    until that frame ends. A START whose transfer
                                                    has not begun is lost.
both resets together                                every register of both domains returns to
                                                    reset, except the held word and the unreset
                                                    synchronizers. If ``rst_n`` ends
                                                    while the ``clk`` side still sees the ``req``
                                                    of a START transfer, it takes the held word
                                                    and starts that frame, and BUSY reads 1 from
                                                    the first transfer after ``hresetn`` until the
                                                    frame ends. Otherwise the reset register set
                                                    is sent without start once both have ended.
                                                    After power-up the order of their release is
                                                    free (power-up order: specification, section
                                                    5.3).
==================================================  ================================================

6.3 Resets at the ports
-----------------------

``rst_n`` reaches the logic through the pipelined reset tree of section 5.1 of
the specification, and the AHB slave goes on working throughout.
``unloadT_ready`` falls from the tile's flop at the 5th or 6th rising edge after
the pin falls and stays 0 until the next frame. A word taken at the edge where
it falls is discarded. ``bankB_valid`` falls at the first edge at which the
bank ports are in reset, the words they held are discarded, and ``bankB_data``
and ``bankB_addr`` read 0 from that edge until the next word. No unload or
bank transfer completes after that until the next frame. The ``clk``-side
configuration is cleared, so CFG_VALID reads 0 until the register set has been
sent again.

``hresetn`` resets the AHB slave and the registers. The first AHB transfer
after it is accepted, including one whose address phase is in the first
``hclk`` cycle after the release. The minimum length of each reset is derived
in section 5.3 of the specification.

7 Neighbour clocks
==================

The latch array and the frame-buffer banks must clock their port registers at
this block's mean register insertion, at each corner, within 30 ps. That
arrival is what the SDC's ``at_mean_arrival`` returns, and the port budgets
count from it. The first target is 450 ps after the edge at the ``clk`` pin.
On the routed and extracted top (run top-06, ``make handoff-sdc-figures``)
the mean insertion at the top's registers is 468.4 ps at SS, 362.0 ps at TT
and 300.8 ps at FF; ``hclk``'s is 183.6, 134.6 and 106.8 ps. The tile's own
tree, from its ``clk`` pin, has a mean insertion of 188.1 ps at SS and 114.7
ps at FF in the top (run top-06, the ECO stage's figures).

The tile's timing views are written for the edge that the top presents at the
tile's ``clk`` pin: 43.4 ps at SS, 36.6 ps at TT and 33.8 ps at FF, the middle
of the eight pins' edges in run full-07. ``make check-tile-clock-edge`` fails
when any pin of the top as built differs from these by more than 8 ps (run
top-06: 40.1 to 47.0 ps at SS, 30.4 to 37.4 ps at FF). Each ps
of difference moves the tile's clock-to-output arcs by about 0.3 ps, and the
flat timing of ``make signoff`` times the tiles with the edges that the top as
built presents.

With the neighbours clocked so, a bank write launched by this block has the
470 ps budget before the bank's capture edge, and an unload word launched by
the array may change at the block's own edge without a hold failure. A
neighbour clocked near the ``clk`` pin edge would instead see bank writes fail
setup and unload captures fail hold. The tiles' own capture registers are
clocked later than that mean (``miss_reg``, behind ``unload_valid``, 62 ps
after it at FF in run full-04), so the top puts a delay cell ahead of each
tile input whose hold slack is under 22 ps; flat timing of run full-07 then
passes hold into the tiles with 10.8 ps at FF (design review, item C9).
