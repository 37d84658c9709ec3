Block turbo decoder interface
=============================

This document specifies what you see at the ports and registers of
``btc_top`` and of ``btc_engine``: signals, transfer rules, the register map,
the frame and bit formats, and the outcome wherever two requests meet on one
address or resource. The function behind them is in *Block turbo decoder
specification*.

Top ports
---------

Every output comes straight from a flop. How many cells each input may pass
before its first flop, including the AHB-Lite inputs that may pass the
address-phase decode, is given in *Block turbo decoder specification*,
section Port registers.

===================  ====  =====  =======  ===========================================
port                 dir   width  clock    function
===================  ====  =====  =======  ===========================================
``clk``              in    1               core clock, 1.1 GHz
``rst_n``            in    1               core reset, active low, asynchronous in
``hclk``             in    1               fabric clock, 400 MHz
``hresetn``          in    1               fabric reset, active low, deasserted
                                           synchronously to ``hclk``
``smp_valid``        in    1      core     sample beat offered
``smp_ready``        out   1      core     sample beat taken when both are high
``smp_data``         in    32     core     ``{Q1, I1, Q0, I0}``, 8-bit two's complement
``smp_sof``          in    1      core     first beat of a frame
``bit_valid``        out   1      core     output word offered
``bit_ready``        in    1      core     output word taken when both are high
``bit_data``         out   32     core     information bits
``bit_sof``          out   1      core     first word of a frame
``bit_last``         out   1      core     last word of a frame
``ahb_hsel``         in    1      fabric   AHB-Lite slave select
``ahb_haddr``        in    12     fabric   byte address
``ahb_htrans``       in    2      fabric   transfer type
``ahb_hwrite``       in    1      fabric   write
``ahb_hsize``        in    3      fabric   transfer size
``ahb_hburst``       in    3      fabric   burst type, not used
``ahb_hprot``        in    4      fabric   protection, not used
``ahb_hmastlock``    in    1      fabric   locked transfer, not used
``ahb_hwdata``       in    32     fabric   write data
``ahb_hready``       in    1      fabric   previous transfer complete
``ahb_hrdata``       out   32     fabric   read data
``ahb_hreadyout``    out   1      fabric   this slave's transfer complete
``ahb_hresp``        out   1      fabric   0 OKAY, 1 ERROR
``scan_en``          in    1               scan shift enable
``scan_in``          in    19              chains 0 to 15 in the engines (4 each, in
                                           engine order), 16 and 17 core, 18 fabric
``scan_out``         out   19              chain outputs, same order
===================  ====  =====  =======  ===========================================

The chains are stitched into the netlist after the floorplan, so in the RTL
``scan_in`` drives nothing and ``scan_out`` reads 0.

Sample port
~~~~~~~~~~~

A beat is taken at a rising edge of ``clk`` where ``smp_valid`` and
``smp_ready`` are both high. Beat ``n`` of a frame carries symbols ``2*n`` and
``2*n + 1``, that is dimensions ``4*n`` (bits 7 to 0) to ``4*n + 3`` (bits 31
to 24). A frame is 1,024 beats, and its first beat has ``smp_sof`` high.

* A beat with ``smp_sof`` high always starts a new frame. If the frame before
  it is not complete (an early ``smp_sof``), the partial frame is abandoned
  and the new frame takes its slot and its frame number.
* After the 1,024th beat of a frame, beats are discarded until a beat with
  ``smp_sof`` (a late or missing ``smp_sof``).
* After a core reset, beats are discarded until a beat with ``smp_sof``.

``smp_ready`` is high while a frame is being received, or while no frame is
being received and a slot is free. It comes from a flop, so it never depends
on ``smp_valid`` or ``smp_sof`` in the same cycle. It is low during a core
reset and until a table set has been received after it. Discarded beats and
abandoned frames are counted in ``SOF_ERRORS``.

Bit port
~~~~~~~~

A word is taken at a rising edge of ``clk`` where ``bit_valid`` and
``bit_ready`` are both high. Once ``bit_valid`` is high it stays high, with
the word unchanged, until the word is taken; only a core reset takes it away.
A frame is 439 words; the first has ``bit_sof`` high and the last
``bit_last``. Frames leave in the order in which their last sample beat
arrived.

The bits of a frame form one stream of 14,042 bits. Stream bit ``n`` is bit
``n mod 32`` of word ``n / 32``, and bits 26 to 31 of the last word are 0.
The stream is, for each row ``r`` from 0 to 63 in order:

1. if ``r < 51``, the level-1 decisions of row ``r`` at columns 0 to 50;
2. if ``r < 57``, the level-2 decisions of row ``r`` at columns 0 to 56;
3. for each column ``c`` from 0 to 63, ``b3`` and then ``b4`` of dimension
   ``64*r + c``.

A core reset in the middle of a frame abandons the rest of it. The next word
after the reset is the first word of a new frame, with ``bit_sof`` high, so
the framer can drop the frame that ended without ``bit_last``.

AHB-Lite slave
~~~~~~~~~~~~~~

The slave follows AHB-Lite. A transfer is taken in an address phase where
``ahb_hsel`` and ``ahb_hready`` are high and ``ahb_htrans`` is NONSEQ or SEQ;
IDLE and BUSY transfers get a zero-wait OKAY and do nothing. Bursts are taken
as single transfers. An OKAY response has no wait state. An ERROR response
takes two cycles (``ahb_hreadyout`` low, then high, with ``ahb_hresp`` high in
both) and the transfer does nothing. Read data is little-endian: the byte at
address ``a`` is in ``ahb_hrdata`` bits ``8*(a mod 4) + 7`` to ``8*(a mod 4)``.
``ahb_hrdata`` is valid only in the data phase of an OKAY read, and it
holds that data until the next OKAY read.

A transfer gets ERROR when:

* ``ahb_hsize`` is above 2 (wider than a word);
* the address is not aligned to the size;
* the address is not in the register map;
* it writes a read-only register;
* it writes byte 0 of ``COMMIT`` while a table transfer is in progress,
  whatever its data.

The slave is reset by ``hresetn`` directly, so a transfer whose address phase
is in the first cycle after ``hresetn`` rises is served.

Register map
~~~~~~~~~~~~

=======  ==============  ======  ==========  =======================================
address  name            access  reset       contents
=======  ==============  ======  ==========  =======================================
0x000    ``ID``          RO      0x42544331  identification
0x004    ``STATUS``      RO      see below   bit 0 ``CORE_RESET``, bit 1
                                             ``COMMIT_PENDING``, bit 2 ``TRANSFER_BUSY``
0x008    ``COMMIT``      RW      1           write bit 0 as 1 to commit; reads
                                             ``COMMIT_PENDING`` in bit 0
0x010    ``FRAMES_IN``   RO      0           bits 15 to 0: complete frames received
0x014    ``FRAMES_OUT``  RO      0           bits 15 to 0: frames whose last word
                                             has been taken
0x018    ``SET_FRAME``   RO      0           bits 15 to 0: first frame of the set in
                                             force; bits 23 to 16: sets put in force
0x01C    ``SOF_ERRORS``  RO      0           bits 15 to 0: beats discarded outside a
                                             frame; bits 31 to 16: abandoned frames
0x100    ``ALPHA1``      RW      see below   bytes 0x100 to 0x107: ``alpha(0..7)``,
                                             level 1
0x108    ``ALPHA2``      RW      see below   bytes 0x108 to 0x10F: level 2
0x110    ``BETA1``       RW      see below   bytes 0x110 to 0x117: ``beta(0..7)``,
                                             level 1, bit 7 reads 0
0x118    ``BETA2``       RW      see below   bytes 0x118 to 0x11F: level 2
0x120    ``CODE``        RW      0x02        bit 0: level-1 code, bit 1: level-2
                                             code (0 BCH(64,51), 1 BCH(64,57))
=======  ==============  ======  ==========  =======================================

Each register accepts byte, halfword and word transfers. Unused bits read 0
and ignore writes. The table registers (0x100 to 0x123) are shadow registers:
writing them changes nothing in the core until a commit. Their reset values
are those of the table set in *Block turbo decoder specification*, section
Tables: ``ALPHA1`` and ``ALPHA2`` hold 40, 40, 48, 56, 64, 72, 80, 80 at
increasing addresses, and ``BETA1`` and ``BETA2`` hold 24, 32, 40, 48, 56,
64, 72, 80.

``FRAMES_IN``, ``FRAMES_OUT``, ``SET_FRAME`` and ``SOF_ERRORS`` are copies of
core counters, renewed by the status crossing within 24 cycles of ``hclk``
after they change, and cleared by a core reset once the core is out of it
(counters wrap, the error counts saturate).
Frames are numbered from 0 after a core reset, in the order in which their
last beat arrives. ``STATUS`` is kept in the fabric domain. Its reset value
has ``COMMIT_PENDING`` set, ``CORE_RESET`` reflects ``rst_n`` through a
two-flop synchronizer on ``hclk``, and ``COMMIT_PENDING`` also reads 1 while
``CORE_RESET`` is 1.

Commit
~~~~~~

A ``COMMIT`` write with bit 0 set, while no table transfer is in progress,
copies all shadow registers at once into the committed copy and sets
``COMMIT_PENDING``. A ``COMMIT`` write with bit 0 clear does nothing. The
committed copy is then sent to the core, which acknowledges once the set is
in force. A transfer is in progress (``TRANSFER_BUSY``) from the cycle in
which the fabric raises its request until the acknowledge has fallen again,
so a ``COMMIT`` write whose address phase falls in that first cycle also
gets ERROR. ``COMMIT_PENDING`` clears in the same cycle as
``TRANSFER_BUSY``, once the acknowledge is seen low. It is also set through a
core reset and until the resend after it has completed. A ``COMMIT`` write
is therefore always taken while ``COMMIT_PENDING`` reads 0, and software
should wait for that before it commits again. A ``COMMIT`` write while
``COMMIT_PENDING`` is set and no transfer is in progress, for example during
a core reset, replaces the pending set, which is then never used.

When ``SET_FRAME`` bits 23 to 16 change, bits 15 to 0 give the first frame
decoded with the new set. Every frame before it uses the set before.

Engine ports
------------

Every input is registered first on the engine's ungated clock, as given in
*Block turbo decoder specification*, section Idle clock gate.

===============  ====  =====  =================================================
port             dir   width  function
===============  ====  =====  =================================================
``clk``          in    1      core clock
``rst_n``        in    1      synchronized core reset, active low
``ld_valid``     in    1      load beat offered
``ld_ready``     out   1      load beat taken when both are high
``ld_addr``      in    7      beat index within the block
``ld_data``      in    128    32 channel values, 4 bits each
``ld_level``     in    1      0 for a level-1 block, 1 for level 2
``ld_bank``      in    1      table bank of the block
``dec_rd_en``    in    1      decision read
``dec_rd_addr``  in    6      decision tile word
``dec_rd_data``  out   64     decision tile word, three cycles after the read
``dec_valid``    out   1      decisions of a block held
``dec_release``  in    1      release the held decisions
``cfg_valid``    in    1      table write
``cfg_bank``     in    1      bank written
``cfg_addr``     in    7      table entry
``cfg_data``     in    8      table value
``st_busy``      out   1      a half-iteration is running
``st_half``      out   4      bits 2 to 0: half-iteration; bit 3: block level
``scan_en``      in    1      scan shift enable
``scan_in``      in    4      scan chain inputs
``scan_out``     out   4      scan chain outputs
===============  ====  =====  =================================================

As at the top, ``scan_out`` reads 0 in the RTL.

Load
~~~~

A block is 128 beats with ``ld_addr`` from 0 to 127 in order; beat ``b``
carries half ``b mod 2`` of tile word ``b / 2`` as given in the
specification's memory layout. ``ld_level`` and ``ld_bank`` are taken with
beat 0 and must not change within the block. Gaps between beats are allowed.
``ld_ready`` is high while the engine's next channel memory is free, that is
while no complete block is waiting to start. It comes from a register: it
falls in the cycle after beat 127 is taken, and it is low from the cycle
after ``rst_n`` is first low until the engine is out of reset. A beat taken
in the first cycle of a reset is dropped by the reset. The block
starts once its beat 127 is taken and the block before it has finished.

Decisions
~~~~~~~~~

``dec_valid`` rises after the last decision of a block is written and stays
high until a ``dec_release`` is taken; it falls in the cycle after.
``dec_release`` has no effect while ``dec_valid`` is low. A block's
half-iteration 7 starts only while ``dec_valid`` is low, so the held
decisions never change. A read with ``dec_rd_en`` high in cycle ``n``
returns tile word ``dec_rd_addr`` in ``dec_rd_data`` in cycle ``n + 3``, and
the data is held until the next read returns. After a reset ``dec_rd_data``
is 0 until the first read returns. Reads may follow each other in
consecutive cycles and are valid only while ``dec_valid`` is high.

Configuration
~~~~~~~~~~~~~

A cycle with ``cfg_valid`` high writes ``cfg_data`` into entry ``cfg_addr``
of bank ``cfg_bank``:

==============  =====================================
``cfg_addr``    entry
==============  =====================================
0x00 to 0x07    ``alpha(0..7)``, level 1
0x08 to 0x0F    ``alpha(0..7)``, level 2
0x10 to 0x17    ``beta(0..7)``, level 1 (bits 6 to 0)
0x18 to 0x1F    ``beta(0..7)``, level 2 (bits 6 to 0)
0x20            code selection, bit 0 level 1, bit 1 level 2
==============  =====================================

Other addresses are ignored. The engine registers the write first, so the
entry takes its new value one cycle after the cycle with ``cfg_valid`` high.
A write in a cycle where ``rst_n`` is low is ignored, and one in the first
cycle after ``rst_n`` rises is kept. Both banks reset to the table set's
reset values. A block reads its bank while it is decoded; the top writes a
bank only while no loaded or decoding block is bound to it, so no block can
see the cycle between a write and its entry.

Status
~~~~~~

``st_busy`` is high from the first memory read of a half-iteration to its
last write, and ``st_half`` names that half-iteration and the block's level.
Outside a half-iteration ``st_busy`` is low and ``st_half`` keeps its value.

Where requests meet
-------------------

==========================  ====================================================
requests                    outcome
==========================  ====================================================
frame-store memory          one access a cycle, in the order input write,
                            level-2 write-back, level-2 read, level-1 read,
                            slicer read; a refused access is retried in the
                            next cycle
decision hold and release   a release is taken only while ``dec_valid`` is
                            high; the top releases level-1 decisions after the
                            level-2 pass has read them, and level-2 decisions
                            after the slicer has read them
next block against hold     half-iteration 7 waits while ``dec_valid`` is high
table set against a frame   a frame is bound to the bank in force in the cycle
                            of its first level-1 load beat; a bank change in
                            that cycle applies to the next frame
new set against a bank      the spare bank is written only when no unfinished
in use                      frame is bound to it; the set waits until then
commit against a transfer   refused with ERROR while a transfer is in progress
commit in a core reset      taken; the transfer waits for the core
configuration against       the top writes configuration only after the
engine reset                engines' reset; an engine ignores writes while
                            in reset
shadow write and commit     a shadow write in the same transfer order as a
                            commit is in the committed copy only if it came
                            before the commit
==========================  ====================================================

Resets
------

=================  ===============================================================
reset              what happens
=================  ===============================================================
core (``rst_n``)   every frame in flight is dropped, the engines are reset, the
                   core counters clear, ``smp_ready`` and ``bit_valid`` stay low
                   until the core is out of reset and has received a table set;
                   the fabric keeps its registers, answers status reads from its
                   own copies (the last values from before the reset) with
                   ``CORE_RESET`` set, and sends the committed copy again once
                   the core is out of reset
fabric             the AHB-Lite slave and every register return to their reset
(``hresetn``)      values, the reset values are committed and sent once the
                   crossing is idle; the core keeps decoding and each frame
                   keeps its bound set; a set that the core was capturing when
                   the reset came is discarded; the counter registers read 0
                   until the core renews them, within 24 cycles of ``hclk``
=================  ===============================================================

``rst_n`` must stay low for at least 4 cycles of ``hclk`` (10 ns) with both
clocks running, so that both domains see it. ``hresetn`` must stay low for at
least 2 cycles of ``hclk``.
