Block turbo decoder specification
=================================

``btc_top`` decodes the multilevel-coded 256-QAM of one E-band link. It takes
two symbols a cycle from the equalizer, keeps six frames in its frame store,
decodes the two coded levels of each frame on four hardened ``btc_engine``
partitions, slices the two uncoded levels and sends the information bits to
the framer. This document is the specification of the block: its function to
the bit, its data flow, clocking, floorplan and the derivation of its main
sizes. The ports, registers and formats are specified in *Block turbo decoder
interface*.

Constellation and levels
------------------------

Each dimension (I or Q) of a symbol is a 16-PAM value. The point with label
``x = b1 + 2*b2 + 4*b3 + 8*b4`` has the amplitude ``2*x - 15``. Samples are
8-bit two's complement values scaled to 8 LSB per amplitude unit, so point
``x`` lies at ``16*x - 120`` LSB.

=====  ====================================  ===================
level  code                                  information bits
=====  ====================================  ===================
1      extended BCH(64,51) product code       51 x 51 = 2,601
2      extended BCH(64,57) product code       57 x 57 = 3,249
3, 4   uncoded                                2 x 4,096 = 8,192
=====  ====================================  ===================

A frame is 2,048 symbols. The I value of symbol ``s`` is dimension ``2*s`` and
its Q value dimension ``2*s + 1``. Dimension ``d`` sits at row ``d / 64`` and
column ``d mod 64`` of the level-1 block and of the level-2 block. A frame
carries 14,042 information bits, sent as 439 words of 32 bits.

Component codes
---------------

Both component codes are extended binary BCH codes of length 63 over
GF(64), built with the primitive polynomial ``p(x) = x^6 + x + 1``.

==============  ==========================================  ===  ==========
code            generator polynomial                        t    d (ext.)
==============  ==========================================  ===  ==========
BCH(64,51)      ``m1(x) * m3(x)``                           2    6
BCH(64,57)      ``m1(x)``                                   1    4
==============  ==========================================  ===  ==========

Here ``m1(x) = x^6 + x + 1`` and ``m3(x) = x^6 + x^4 + x^2 + x + 1``. In a
64-bit codeword ``c[0..63]``, bit ``c[j]`` for ``j`` from 0 to 62 is the
coefficient of ``x^(62-j)`` of the BCH codeword polynomial, and ``c[63]`` is
the XOR of ``c[0..62]`` (even overall parity). Encoding is systematic, so the
``k`` information bits are ``c[0..k-1]``. In a product block the rows and the
columns are both codewords, and the information bits are those at row and
column indices below ``k``.

Soft values
-----------

A soft value is a signed integer. A positive value favours bit 0, a negative
value bit 1, and the hard decision of a value ``v`` is 1 exactly when
``v < 0``. The reliability of ``v`` is ``|v|``.

Level-1 demapping
~~~~~~~~~~~~~~~~~

The level-1 boundaries are the midpoints between neighbouring points,
``16*m - 112`` LSB for ``m`` from 0 to 14. For a sample ``y``:

* ``dist1`` is the distance from ``y`` to the nearest level-1 boundary;
* ``b`` is ``b1`` of the point nearest to ``y``, ``b = ((y + 128) >> 4) & 1``;
* the level-1 soft value is ``L1 = min(dist1, 7)`` when ``b = 0`` and
  ``-min(dist1, 7)`` when ``b = 1``.

A sample exactly on a boundary gives ``L1 = 0``.

Level-2 demapping
~~~~~~~~~~~~~~~~~

Given the level-1 decision ``b1``, the candidate points are ``16*(b1 + 2*k) -
120`` for ``k`` from 0 to 7, and ``b2 = k mod 2``. The level-2 boundaries are
``16*b1 - 104 + 32*m`` for ``m`` from 0 to 6. For a sample ``y``:

* ``dist2`` is the distance from ``y`` to the nearest level-2 boundary;
* ``b`` is ``b2`` of the candidate point nearest to ``y``, ``b = k & 1`` with
  ``k = clamp((y - 16*b1 + 136) >> 5, 0, 7)``;
* ``L2 = min(dist2 >> 1, 7)`` when ``b = 0`` and ``-min(dist2 >> 1, 7)`` when
  ``b = 1``.

The level-2 demapper uses all 8 bits of ``y``.

Slicing levels 3 and 4
~~~~~~~~~~~~~~~~~~~~~~

Given ``b1`` and ``b2``, the candidate points are ``16*(b1 + 2*b2 + 4*k) - 120``
for ``k`` from 0 to 3, with ``b3 = k mod 2`` and ``b4 = k >> 1``. The
thresholds are ``T(m) = 16*(b1 + 2*b2) - 88 + 64*m`` for ``m`` from 0 to 2, and
``k`` is the number of thresholds with ``y >= T(m)``. A sample exactly on a
threshold is therefore sliced to the upper point.

Every threshold is a multiple of 8 LSB, so the result is the same for ``y``
and for ``y`` with its least significant bit cleared. The slicer works on the
stored byte ``{b1, y[7:1]}`` and takes ``y`` as ``{y[7:1], 0}``.

Block decoding
--------------

Each engine decodes one 64 x 64 block in four iterations. Half-iteration ``h``
runs from 0 to 7. An even ``h`` is a row pass, in which the codewords are the
rows; an odd ``h`` is a column pass, in which they are the columns. Every
codeword of a half-iteration is decoded from the channel values and the
extrinsic values of the half-iteration before it, so the order in which an
engine visits the codewords does not change the result.

The values of one block are:

* ``R(i,j)``, the channel value, 4-bit two's complement (-8 to 7);
* ``E(i,j)``, the extrinsic value, 4-bit two's complement limited to -7 to 7,
  taken as 0 in half-iteration 0;
* the table entries ``alpha(h)`` (unsigned, 8 bits, in units of 1/128),
  ``beta(h)`` (unsigned, 7 bits) and the code selection of the block's level.

Decoding one codeword
~~~~~~~~~~~~~~~~~~~~~

For the 64 positions ``j`` of a codeword:

1. Input: ``r[j] = clamp(R + E, -15, 15)``, hard decision ``z[j]`` and
   reliability ``|r[j]|`` (0 to 15).
2. Least reliable positions: the positions sorted by reliability, and by
   position index among equal reliabilities; ``q0`` to ``q3`` are the first
   four (``q0`` the least reliable).
3. Test patterns: pattern ``p`` (0 to 15) flips ``z[q_i]`` for every bit ``i``
   that is set in ``p``, giving ``y_p``.
4. Algebraic decoding: bits ``y_p[0..62]`` are decoded by bounded-distance
   decoding with the code's ``t``. The result is the BCH codeword within
   Hamming distance ``t`` of them; when there is none, pattern ``p`` gives no
   candidate. With a candidate, ``c_p[0..62]`` is that codeword and
   ``c_p[63]`` is the XOR of ``c_p[0..62]``. Note that flipping ``q_i = 63``
   changes no candidate.
5. Metric: ``M_p`` is the sum of ``|r[j]|`` over the positions where
   ``c_p[j] != z[j]`` (0 to 105, since a candidate differs from ``z`` in at
   most 4 + 2 + 1 positions).
6. Decision: the candidate with the least metric, and the lowest pattern index
   among equal metrics, is the decision ``d`` with metric ``M_d``.
7. Competitor: for each ``j``, ``C[j]`` is the least metric among the
   candidates with ``c_p[j] != d[j]``, if there is one.
8. Soft output, with ``s[j] = +1`` for ``d[j] = 0`` and ``-1`` for ``d[j] = 1``:

   * ``w[j] = s[j] * (C[j] - M_d) - r[j]`` where a competitor exists;
   * ``w[j] = s[j] * beta(h)`` where none exists.

   ``w[j]`` lies within -127 to 127.
9. When no pattern gives a candidate, ``d[j] = z[j]`` and ``w[j] = 0`` for
   every ``j``.
10. Extrinsic for the next half-iteration (``h`` below 7):
    ``E'[j] = clamp(floor((alpha(h) * w[j] + 64) / 128), -7, 7)``, where the
    floor rounds towards minus infinity.
11. Half-iteration 7 writes ``d[j]`` as the block's decision bits instead.

The values ``alpha(7)`` and the extrinsic of half-iteration 7 have no effect.

Tables
~~~~~~

A table set holds ``alpha(h)`` and ``beta(h)`` for both levels and the code
selection of each level. The code selection bit of a level is 0 for
BCH(64,51) with ``t = 2`` and 1 for BCH(64,57) with ``t = 1``. It changes only
the component decoder of the engines; the frame format, the demappers and the
output assembler follow the level. The reset values are:

=========  ====================================
entry      reset value, h = 0 to 7
=========  ====================================
alpha      40, 40, 48, 56, 64, 72, 80, 80
beta       24, 32, 40, 48, 56, 64, 72, 80
code       level 1: 0, level 2: 1
=========  ====================================

Both levels reset to the same alpha and beta values.

Data flow
---------

.. code-block:: text

   smp_ -> packer -> frame store (3 x 256x256) -> demapper -> ld_ -> level-1 engine
                          ^    |                     ^                    |
                          |    |                     +---- dec_rd_ <------+
                          |    +-> demapper (level 2) -> ld_ -> level-2 engine
                          +-------- write-back {b1, y[7:1]}                |
                                slicer <----------------- dec_rd_ <--------+
                                  |
                                  +-> output assembler -> bit_

1. The sample port packs 16 symbols (8 beats) into one 256-bit word and writes
   it to the frame store. Frame ``f`` uses slot ``f mod 6``; slot ``s`` is in
   memory ``s mod 3`` at the addresses ``128*(s / 3)`` to ``128*(s / 3) +
   127``, so three consecutive frames use three different memories. Word
   ``w`` of a frame holds dimensions ``32*w`` to ``32*w + 31``, dimension
   ``32*w + i`` in bits ``8*i + 7`` to ``8*i``.
2. When a frame is complete, the demapper reads its 128 words and sends the
   level-1 soft values to the level-1 engine as 128 load beats. It reads the 8
   words of rows ``8*g`` to ``8*g + 7`` for one column half into a double
   buffer of 2 x 1,024 bits, and sends the two beats of each of the 4 tile
   words that they cover back to back.
3. The level-1 engine decodes its block and holds its decisions.
4. The demapper reads the frame again with the level-1 decisions, read from
   that engine's decision port, forms the level-2 soft values and loads them
   into the level-2 engine. In the same pass it writes each dimension back as
   the byte ``{b1, y[7:1]}``, so ``b1`` is kept after the level-1 engine's
   decision memory is reused. It then releases the level-1 decisions.
5. After level 2, the slicer reads the frame and the level-2 decisions,
   slices ``b3`` and ``b4``, and the output assembler sends the frame's 439
   words in the order given in the interface specification. Once the slicer
   has read the last of them, the level-2 decisions are released and the
   frame's slot is free, while the last words may still wait on the bit
   port.

Each frame-store memory serves one access a cycle, in the fixed order: input
write, level-2 write-back, level-2 read, level-1 read, slicer read. Every
reader tolerates a lost cycle, and the input write is never refused, so the
sample port never waits on the frame store.

Engine pairing
~~~~~~~~~~~~~~

Even frames decode level 1 on ``u_engine0`` and level 2 on ``u_engine1``; odd
frames use ``u_engine2`` and ``u_engine3``. Each engine receives one block
every two frames. Every stage handles the frames in order, so frames leave in
the order in which they arrived.

An engine holds its decisions until the top releases them. The next block may
be loaded and decoded meanwhile, but its half-iteration 7 starts only after
the release. Backpressure on the bit port therefore stalls the level-2
engine, then the frame store (no free slot), then ``smp_ready``.

Load links
~~~~~~~~~~

The demapper loads the two engines of a side over that side's load link,
``u_load_west`` for ``u_engine0`` and ``u_engine1`` and ``u_load_east`` for
``u_engine2`` and ``u_engine3``. A beat is 136 bits wide and carries
``ld_bank``, ``ld_addr`` and ``ld_data``. The link picks the engine by the
beat's level at the centre, before the long wire, so each engine's registers
get a send strobe of their own and ``ld_level`` is tied at each engine.

Every engine has its own register set, meant to stand beside its ``ld_``
pins. Four beat
registers are written in turn from the demapper's send registers, and the
beat on offer leaves through an AND-OR mux whose one-hot read select is a
flop. ``ld_ready`` moves only the read select, the count, ``ld_valid``, the
credit register and ``ready_seen``. A pause therefore leaves the beats where they are, and no
wide load enable depends on ``ld_ready``. In a Yosys synthesis of one link
alone, ``ld_ready`` reaches the inputs of 20 flops, and none of them is in a
register wider than 4 bits (``tests/link/run_ready_cone.sh``).

=====================  =========  ==============================================
register               bits       function
=====================  =========  ==============================================
``g_entry[0:3].beat``  4 x 136    beats, written in turn
``write_select``       4          one-hot, steps with each beat received
``read_select``        4          one-hot, steps with each beat taken
``count``              3          beats held
``valid``              1          drives ``ld_valid``
``credit_far``         1          returns a credit for a beat taken
``ready_seen``         1          ``ld_ready`` on its way to the centre
=====================  =========  ==============================================

Each set is fixed beside the ``ld_`` pins of its own engine before global
placement. The beats and the read select are found by tracing back from the
engine's ``ld_`` inputs through the mux, and the read select, count,
``valid``, ``credit_far`` and ``ready_seen`` by tracing forward from
``ld_ready`` through gates. Each of them takes the nearest free site to its
pins, with a gap as wide as the register on either side. The write select
and the beats' clock gates reach no engine pin and are placed by global
placement. The registers of each set are named after the set, so that the
reports can tell the sets apart.

===========================  =============
register set                 engine
===========================  =============
``u_load_west.g_engine[0]``  ``u_engine0``
``u_load_west.g_engine[1]``  ``u_engine1``
``u_load_east.g_engine[0]``  ``u_engine2``
``u_load_east.g_engine[1]``  ``u_engine3``
===========================  =============

The centre holds one credit count for each side, four at reset. The demapper
takes a credit in the cycle it picks a beat, picks one only while
``can_send`` is high, and sends the beat in the next cycle. Both are reset
with the link, so no beat is taken or sent during a reset even though
``can_send`` is high there. A set returns the credit when its engine takes the beat,
through its own credit register and a second register at the centre, and a
returned credit can be spent in the cycle it arrives. The two sets of a side
share the count, because the credit is taken before the demapper's level
register shows the level of a new pass. The count takes back a credit from
each set in the same cycle.

=====  =============================================================
cycle  step of one beat
=====  =============================================================
t      the demapper picks the beat and takes a credit
t + 1  the beat is in the send registers and is written into its set
t + 2  ``ld_valid`` is high, and the engine takes the beat on ``ld_ready``
t + 3  the set's credit register is high
t + 4  the centre's credit register is high, and the credit can be spent
=====  =============================================================

A credit comes back four cycles after it was taken, so four credits carry a
beat every cycle while the engine takes each beat at once. A level-1 load
takes 144 cycles from its first credit to beat 127 taken, of which the link
alone at full pace would need 129 and the demapper's reads the rest. A level-2 load
takes 250 to 286 cycles, paced by the decision reads and the write-back (top
bench ``workload`` run with ``tests/link/load_time_probe.sv``). Both figures
are the same as with the shared link buffer that the register sets replaced.

While ``ld_ready`` is low, up to four beats wait in the set, and the demapper
stops when the credits run out. The engine lowers ``ld_ready`` only after
beat 127 and during a reset, so a pause inside a block does not occur in
normal operation, but the link takes a pause before any beat. After a pause
the set offers one beat a cycle, and ``can_send`` is high again two cycles
after the engine takes the first of them. ``ld_data``, ``ld_addr`` and
``ld_bank`` are undefined while ``ld_valid`` is low, and from reset until the
first beat to that engine, because the beat registers have no reset.

A pass starts only on ``engine_free``. The link raises it for an engine once
every credit of the side is back and seven cycles have passed without a
credit taken or a beat sent, and it then shows the engine's ``ld_ready`` two
cycles late. A pass therefore never starts while the link holds a beat for
either engine of the side.

======================  ====  ==================================================
centre register         bits  function
======================  ====  ==================================================
``returned``            2     a credit from each set, one cycle after it left
``credits``             3     credits held, 4 at reset
``ready_near``          2     ``ld_ready`` of each engine, two cycles late
``quiet``               3     idle cycles with every credit back, up to 7
======================  ====  ==================================================

The depth is 4 and must stay so. The counts are 3 bits wide, and the credit
loop is exactly four cycles long, so one more register anywhere in the loop
would slow the link to four beats in five cycles and a level-1 load to about
160 cycles. The seven quiet cycles are more than the engine needs, because a
pass can start at the earliest three cycles after the last beat is taken and
``ready_near`` lags by two. They cost seven cycles a pass, which the frame
period absorbs.

``tests/link/run_proof.sh`` proves the link by k-induction against a
reference queue, with ``ld_ready`` and the level of each beat free in every
cycle. Every beat reaches its own engine once, in order and bit-exact,
``ld_valid`` is high exactly while a beat is owed, and ``engine_free`` is low
while a beat is owed or in flight. After 11 idle cycles ``engine_free``
follows ``ld_ready``, so no credit is lost. The proof is seen to fail on five
faults planted in copies of the link.

Tables and banks
~~~~~~~~~~~~~~~~

Software writes the tables into fabric shadow registers and writes the commit
register. The commit copies the shadow registers whole into the committed
copy, which is the only source of every transfer to the core and is held
unchanged until the transfer completes.

The core keeps a table bank state. Each engine has two banks, written over
``cfg_`` with the bank named in ``cfg_bank``. The bank in force is the one
that the next frame binds to when its level-1 load starts; that frame uses it
for both of its blocks (``ld_bank``). A transferred set is written into the
other bank, the spare bank, only when no unfinished frame is bound to the
spare bank. A frame is unfinished from the start of its level-1 load until
its level-2 decisions are released. The bank in force then changes to the
spare bank, the transfer completes, and the next frame that starts its
level-1 load is the first frame of the new set, which status reports.

The core takes a transferred set into a staging register. It puts the set
into use only if neither a synchronized fabric reset nor a falling request
is seen from the capture until the set is in force, which is never sooner
than four core cycles after the capture. Otherwise the set is discarded, and
the fabric sends its reset values after its reset. A set captured while the
fabric side was being reset can therefore never be used.

Engine
------

The engine keeps the channel values of the current and the next block (A and
B, swapped at each block start), two extrinsic arrays (X and Y, read one and
write the other, swapped every half-iteration) and its decisions.

Memory layout
~~~~~~~~~~~~~

All four 64 x 256 memories use 8 x 8 tiles. Word ``8*g + t`` holds rows
``8*g`` to ``8*g + 7`` and columns ``8*t`` to ``8*t + 7``; lane ``8*i + j``
holds position ``(8*g + i, 8*t + j)`` in bits ``4*(8*i + j) + 3`` to
``4*(8*i + j)``. A row pass reads tile row ``g`` (8 words) and gets 8 whole
rows; a column pass reads tile column ``t`` and gets 8 whole columns. The
decision memory uses the same tiles with one bit a value, lane ``8*i + j`` in
bit ``8*i + j``.

Load beat ``b`` carries half ``b mod 2`` of tile word ``b / 2``: lanes 0 to 31
(tile rows 0 to 3) for an even beat, lanes 32 to 63 for an odd one, with lane
``l`` of the half in bits ``4*l + 3`` to ``4*l`` of ``ld_data``. The memories
have no write mask, so the loader holds the even beat in a 128-bit register
and writes the whole word with the odd beat.

Units
~~~~~

===================  ====================================================
unit                 function
===================  ====================================================
loader               load beats into the next channel memory
sequencer            block start and swap, half-iteration order, tables,
                     decision hold
input corner turn    8 codewords of ``r = R + E`` from 8 tile words
least-reliable       the 4 least reliable of 64 positions
syndrome, patterns   syndrome of ``z`` and of each pattern
algebraic decoders   P pattern decoders a cycle, ``t = 2`` or ``t = 1``
metric, competitor   candidate metrics, decision, competitor metrics
soft output          ``w``, scaling by ``alpha``, extrinsic or decisions
output corner turn   8 codewords to 8 tile words
config, status       two table banks, ``st_`` port
===================  ====================================================

The sizing parameter is ``PATTERNS_PER_CYCLE`` (P) of ``btc_engine``, with 4
to 8 allowed; its default is the value set for the design, and the top
overrides no parameter. P changes only the timing, never the result.

Cycle budget
~~~~~~~~~~~~

At P = 4 each codeword takes 16 / 4 = 4 cycles of scoring. The engine bench
measures 290 cycles for every half-iteration and 2,329 for a block.

===========================================================  ==========
item                                                         cycles
===========================================================  ==========
fill: first group read, lanes selected, R + E formed         10
scoring: 63 codewords x 16 patterns / 4 to the last one      252
decoder latency, last codeword taken to its extrinsic        18
write-back of the last tile group                            10
half-iteration, first read to last write (bound 290)         290
block: 8 half-iterations plus swap                           2,329
frame period with paired engines: block / 2 (bound 1,200)    1,165
===========================================================  ==========

With the bit port taking every word, a frame's last word leaves within 7,200
cycles of its last beat.

The input corner turn keeps two codewords of a group on each pass over its
8 tile words, so a half-iteration reads every word four times. This keeps the
corner-turn buffers at 1,280 bits, against about 5,000 for a double buffer of
8 codewords, at four times the read activity of the channel and extrinsic
memories.

At the line rate of 1.86 Gsymbol/s a frame arrives every 1,211 cycles of
1.1 GHz. A frame's slot is busy for about 1,211 (input) + 140 (level-1 load)
+ 2,352 + 290 (level-2 pass) + 2,352 + 440 (output) = 6,785 cycles, against
the 7,200 that six slots give at one frame every 1,200 cycles.

Idle clock gate
~~~~~~~~~~~~~~~

The engine's logic and memories run on a clock behind one ICG
(``u_idle_gate``), which is closed while the engine has no work. The gate sits
at the root of the engine's clock tree, about 400 ps ahead of the registers,
and a port may arrive 300 ps after the registers' clock, so an enable that
depends on a port leaves too little of the cycle for the gate's setup time.
Every port is therefore registered first on the ungated clock, the logic
behind the gate sees only these registers, and the enable is formed from
flops only. The registers on the ungated clock are:

================================  ==============================  =============
register                          port                            added latency
================================  ==============================  =============
loader: even and odd half,        ``ld_valid``, ``ld_addr``,      none
``ld_ready``, block waiting,      ``ld_data``, ``ld_level``,
block level and bank              ``ld_bank``
enable, write and address of      ``ld_valid``, ``ld_addr``       none
channel memories A and B
decision read request, address    ``dec_rd_en``, ``dec_rd_addr``  none
decision hold (``dec_valid``)     ``dec_release``                 none
table write register              ``cfg_valid``, ``cfg_bank``,    1 cycle
                                  ``cfg_addr``, ``cfg_data``
================================  ==============================  =============

The gate passes a clock edge if, in the cycle before it, any of these holds:

* the re-timed reset is low, so that the reset reaches every flop behind the
  gate;
* a table write is registered;
* a complete block waits for an idle engine, a half-iteration is ready to
  start, or one is running;
* a memory enable or the decision write enable is set (this covers the write
  of the last load word and every read in flight);
* a decision read is registered or returning.

A block that waits before half-iteration 7 for ``dec_release`` keeps the gate
closed until the decision hold falls. The even half of a load word is held on
the ungated clock and needs no term. The two 128-bit load halves and the table
write register are written only when their port is active, so synthesis gives
each of them an ICG of its own. In Yosys synthesis the ungated clock of an
idle engine reaches 30 flops and these 3 ICGs.

``scripts/check_gate_enable.py`` elaborates the engine in Yosys and fails if
an input port is in the fan-in of the gate's enable or of any cell behind the
gate.

Clocks, resets and test
-----------------------

================  ======  ===========  ============
clock (SDC name)  port    func period  shift period
================  ======  ===========  ============
``core_clk``      clk     909 ps       10 ns
``fabric_clk``    hclk    2,500 ps     10 ns
================  ======  ===========  ============

The two clocks are asynchronous. Uncertainty is 27 ps for setup and 8 ps for
hold in both modes. Setup is signed off at SS (0.63 V, 100 C) and hold at FF,
with 5% on-chip variation and 10% on the typical-only fakeram views. The
modes are ``func`` and ``shift``, and the shift constraints keep the clock
names on the same ports.

Resets are synchronous, because the kit's scan flops have no asynchronous
one. A clock gate's enable includes its bank's reset, so reset
reaches gated flops. ``rst_n`` passes through a two-flop synchronizer at the
top; each engine re-times its ``rst_n`` on the ungated clock, and its idle
clock gate is open during reset (see Idle clock gate). The AHB-Lite
slave takes ``hresetn`` directly as its synchronous reset, so that a transfer
in the first cycle after the reset is served; the core's copy of it passes
through a two-flop synchronizer, and so does the fabric's copy of the core
reset.

Clock tree
~~~~~~~~~~

``clk`` drives three branches at the top (``flow/scripts/top_cts.tcl``):

* The top's own registers hang from the tree that the tree builder makes,
  behind a chain of root delay buffers next to the clock pin.
* A BUFx12f next to the clock pin (``macro_clock_root``) feeds the four
  engines' ``clk`` pins directly, each behind delay buffers of its own and a
  BUFx12f at the pin.
* The same feed reaches the three frame-store memories, each again behind
  delay buffers of its own and a BUFx12f.

The engines' registers must clock with the top's. The engine's slow view
gives its internal clock latency as a smallest and a largest value, and the
midpoint of the two is taken as the latency of its registers. Each engine pin
is then delayed to the top's register mean less that latency, and the root
delay is sized so that the latest engine pin can still reach that point.

The frame store is clocked 100 ps ahead of the top's register mean
(``FRAME_STORE_CLOCK_ADVANCE``), and arrives about 55 to 70 ps further ahead
at SS because the last delay buffer is upsized after the target is met. Each
memory input needs 50 ps of hold, and the write registers sit behind clock
gates that run early at the fast corner, while the reads have over 400 ps of
setup slack. The advance was 150 ps up to top-14, where the reads then took
1,368 hold buffers; with 100 ps the writes keep 15 ps of hold at FF on the
tree estimate, and with 60 ps they no longer do.

The top's core-clock port registers are placed beside their pins before
global placement. A cluster of them that the tree builder clocks late gets
its own buffered feed from higher up the register tree, never from the root
delay chain, and is delayed to the mean beside its pins.

Port registers must clock within 45.45 ps of the register mean of their
domain on the core clock and within 125 ps on the fabric clock. ``hclk``
has a tree of its own.

The tree stage measures at the slow corner on the placement estimate, and
sign-off measures the routed top at SS. A register mean is the mean of each
register's midpoint between its early and late arrival.

=========================================  ==========  =================  ===============
figure                                     target      tree stage         sign-off, SS
                                                       (run top-12)       (run top-12)
=========================================  ==========  =================  ===============
``clk`` to the top's registers, mean                   677.7 ps           656.1 ps
``clk`` to the top's registers, range                                     591.3 to
                                                                          752.8 ps
root delay chain (17 BUFx2)                312.1 ps    325.2 ps
``clk`` to the engine ``clk`` pins         304.7 ps    303.8 to 319.8 ps
``clk`` to the frame-store ``clk`` pins    527.7 ps    521.2 to 535.0 ps
``hclk`` to the fabric registers, mean                                    267.4 ps
=========================================  ==========  =================  ===============

The engine views of run engine-11 give 329.0 to 417.0 ps of internal latency
at the slow corner, so the engine pins were aimed at 677.7 - 373.0 =
304.7 ps and the frame store at 677.7 - 150 = 527.7 ps. Inside the engine,
sign-off puts the register mean 425.8 ps after the engine's ``clk`` pin at
SS, with every port register within 29.1 ps of it (run engine-11).

At the top's sign-off the core port registers are within 37.0 ps of their
mean (``u_bit_port.loaded``) and the fabric port registers within 8.5 ps
(run top-12). The final report of the routed top sees ``u_engine3/clk`` at
284.7 ps as a capture clock, which carries the early derate of 0.95 (run
top-12). No report of the routed top gives the latency at the frame-store
clock pins.

Crossings
~~~~~~~~~

Both crossings are qualified: a request and an acknowledge, each through a
two-flop synchronizer, with data held stable from before the request until
the acknowledge. Both sides' reset state is the idle state (request and
acknowledge low). A core reset keeps the status snapshot, so that a copy
that the fabric still takes for the dropped request holds a value from
before it, and the core loads the next snapshot only once it sees the
fabric's acknowledge low; that synchronizer, like those of each domain's
reset into the other, takes no reset. A fabric reset sets the committed copy
to the reset values, and a set that the core was capturing is discarded.

===========  ==================  ===============================================
crossing     direction           data
===========  ==================  ===============================================
table        fabric to core      committed copy, 33 bytes
status       core to fabric      frame counters and the first frame of the set
===========  ==================  ===============================================

The fabric side raises a table request only while its synchronized
acknowledge is low and the core is out of reset, and drops it when it sees a
core reset; the set is then sent again after the core reset. The core raises the
acknowledge once the set is in force, or at once for a set that it discards.
The core sends a status snapshot whenever the status has changed and its
handshake is idle; the fabric answers every status read from its last copy,
without waiting. Every crossing path is bounded by ``set_max_delay`` of 909
ps with ``set_false_path -hold``.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone drops every frame in flight and holds ``smp_ready`` and
``bit_valid`` low until the pipeline is out of reset and a table set has been
received. A frame partly sent on the bit port is abandoned, and the next word
out carries ``bit_sof``. After the reset, accepted sample beats are discarded
until a beat with ``smp_sof``. Meanwhile the fabric side answers status reads
from its own copy with ``CORE_RESET`` set, takes writes without waiting, and
sends the committed copy once the core is out of reset.

A fabric reset alone returns the registers to their reset values and commits
them: the committed copy takes the reset values, and a transfer follows once
the handshake is idle. The core keeps decoding, and every frame keeps the set
that it is bound to.

Scan
~~~~

Scan is full. SDFH flops (QN only) are swapped in by an odb script after the
floorplan and stitched by location after global placement, one set of chains
per clock domain: 4 chains in each engine, 2 core chains and 1 fabric chain
at the top. No chain ends on a synchronizer's first stage. After the clock
tree each chain is stitched again with the flops of each clock leaf in a row
and its membership unchanged, so that neighbours on a chain share their clock
and their shift paths need few hold buffers. The routed top of run top-12 has
its chains ordered this way, and so has the routed engine of run engine-14. Clock gates are ICG
cells, inferred by Yosys ``clockgate`` for banks of 8 bits or more, plus the
idle gate of each engine, and the scan script connects every gate's SE to
``scan_en``.

Floorplan
---------

The outline is a strip of 828.36 x 209.52 um with north on the DSP side.
From west to east it holds an input column, ``u_engine0``, ``u_engine1``,
the centre region, ``u_engine2``, ``u_engine3`` and an east column. The frame
store and the demapper sit in the centre, so the 128-bit load links and the
decision reads run at most two engines' width, and only the 34-bit sample and
bit paths run half the length of the strip.

.. image:: ../runs/top-routed.png
   :alt: Routed btc_top of run top-12
   :width: 100%

The picture shows the routed top of run top-12 on M2 to M7. M8 and M9 are
left out, because they carry only supply straps and would hide the rest. The
four engines stand in one row, each with its four 64x256 memories in its
corners and its two-port low in its centre column. The three frame-store
memories stand side by side at mid-height in the centre region, separated by
the two pin channels. The regular vertical lines across the whole strip are
the top's M7 straps, every 5.4 um.

.. image:: ../runs/engine-routed.png
   :alt: Routed btc_engine of run engine-14
   :width: 45%

The engine picture shows the ECO result of run engine-14 on M2 to M6. The
channel memories stand in the north corners, the extrinsic memories in the
south corners, and the two-port in the centre column about 14 um above the
south edge of the core, under its dense M5 straps. The cells fill a cross
between the memories: the centre column and the band between the north and
the south pair. The M5 straps run north and the M6 straps east over the
memories, and signal wiring on M5 and M6 crosses the south-east memory.

==============  ==============================================================
item            first estimate
==============  ==============================================================
engine          4 x 1,556 um2 (64x256) + 234 um2 (two-port) + 4,900 um2 of
                cells (27,000 cells at 0.18 um2), at 53%: about 21,400 um2,
                132 x 162 um
centre region   3 x 2,793 um2 (256x256) + 2,400 um2 of cells; three macro
                columns and two 20 um pin channels need 141 um: 141 x 162 um
channels        12 um or less between neighbours, north and south of engines
end columns     about 10 um (west, sample port) and 15 um (east, AHB-Lite and
                bit port)
die             10 + 4 x 132 + 4 x 12 + 141 + 15 = 742 um by 162 + 2 x 12 =
                186 um, 4:1
==============  ==============================================================

Utilization is the cells after scan insertion plus the macros, over the core,
at the floorplan. The floorplan scripts derive the real sizes again from each
synthesis, as follows.

Sizes from synthesis
~~~~~~~~~~~~~~~~~~~~

The cell counts of the requirements are estimates. The planned counts, which
sign-off compares with, were corrected after the first synthesis, so the
measured counts stand beside them and are not a limit. Sign-off counts cells
without buffers and ties and allows 1.5 times the planned count.

========================================  ======================  ======================
figure                                    engine                  top, own logic
========================================  ======================  ======================
first estimate                            27,000 cells,           15,000 cells
                                          4,900 um2
planned at sign-off                       54,000 cells            30,000 cells
synthesized, macros apart                 59,355 cells            35,489 cells
                                          (run engine-11)         (run top-12)
flops and clock gates after synthesis     8,502 and 78            9,433 and 84
                                          (run engine-11)         (run top-12)
sign-off count, buffers and ties aside    55,262 (run engine-11)  32,913 (run top-12)
cells after routing                       73,512 (run engine-11)  41,111 (run top-12)
cell area after routing                   9,307.8 um2             6,471.1 um2
                                          (run engine-11)         (run top-12)
========================================  ======================  ======================

Run engine-08 synthesized the frozen engine to the same 59,355 cells. The
top's synthesis report counts 35,496 cells (run top-05), which include the
four engines and the three frame-store memories. Most of the top's
own cells are in the demapper's double buffer, the frame-store registers,
the slicer's decision store and the load links.

The engine synthesizes at P = 4, the smallest setting. A larger P only adds
cells, so P stays at 4. The table splits the engine by unit. Flops are
counted in the flow's flat netlist (run engine-11) by register name. Cells
come from a second synthesis with the same library, cell list and ABC area
script that keeps each unit as a module of its own. That synthesis gives
74,393 cells, 25.3% more than the flat netlist, because no logic is merged or
removed across a unit's boundary. No estimate was made unit by unit, so the
engine's estimate of 27,000 cells above is the only one to compare with.
Carry flops hold data unchanged on its way down a pipeline: they are loaded
from a port, a memory word, a lane selection or another register, with
nothing but a load enable and a clear at reset.

=================================  ======  =====  =====  =====================================
unit                               cells   flops  carry  carried data
=================================  ======  =====  =====  =====================================
loader                                814    260    256  even and odd beat
sequencer                             104     16      0
config, tables                      2,501    523     22  port copy, table index
memory control                        220     39      0
decision port                         375     72     72  read request, address and data
input corner turn                   5,381  1,458  1,438  buffers (1,280), selected lanes (128),
                                                         read tags
SISO input and stage registers      4,711    788    156  hard decisions, tables, tokens,
                                                         candidates and their labels
SISO hold chains                    2,785    892    892  syndromes, reliabilities, least
                                                         reliable positions, hard decisions
least-reliable search               8,067    240      0
syndrome, patterns                    667      0      0
algebraic decoders (4)              5,204      0      0
candidate metrics (4)               7,628      0      0
competitor                          3,578    491    168  flips, locators, labels, values
competitor minima                  13,773    882    441  shadow of the 63 minima
soft output                        12,138    527     65  decisions
output corner turn                  6,435  2,313  2,304  8 x 8 array (2,048), write data (256)
reset re-timing, idle gate, glue       12      1      0
total                              74,393  8,502  5,814
=================================  ======  =====  =====  =====================================

Two thirds of the flops (5,814) carry data, and 4,070 of them are the corner
turns, the loader's beat registers and the decision port's read data that the
memory interface needs. Most of the cells are in the SISO, whose minima,
soft output, least-reliable search and candidate metrics take 41,606 of the
74,393. The table is made by ``scripts/unit_sizes.py`` with the command
below, which also prints each carry register and the comparison with the
flat netlist::

  python3 scripts/unit_sizes.py --work <folder> \
    --flat <engine build>/results/asap7/btc_engine/base/1_2_yosys.v

The top's own logic splits as below, by the same method with
``--design btc_top``. The engines and the frame-store memories are left out.
The unit synthesis gives 38,498 cells, 8.5% more than the 35,489 of the flow's
flat netlist of run top-13, and the flops are counted in that flat netlist.
The plan gave only the centre region's cells as an estimate (about 2,400
um2), against 5,318 um2 of cell area in the unit synthesis.

======================  ============================  =======  ======
unit                    instance                        cells   flops
======================  ============================  =======  ======
sample port             ``u_sample_port``                 282      88
demapper                ``u_demapper``                 12,612   3,113
frame store             ``u_frame_store``               6,692   1,260
scheduler               ``u_scheduler``                   298      48
control                 ``u_control``                   5,951   1,111
load links (2)          u_load_west, u_load_east        3,435   1,136
decision links (4)      u_decision_link0 to 3             776     344
configuration link      ``u_config_link``                 157      32
slicer                  ``u_slicer``                    5,139   1,615
assembler               ``u_assembler``                 1,607     140
packer                  ``u_packer``                      764     318
bit port and credits    u_bit_port, u_bit_credits         768     221
glue                    ``btc_top``                        17       7
total                                                  38,498   9,433
======================  ============================  =======  ======

The load links were given a register set for each engine after run top-13
(see Load links), and the table does not show that change. The same unit
synthesis of the changed RTL gives the two load links 5,534 cells and 2,252
flops, and the top's own logic 40,446 cells and 5,720.2 um2. No flow netlist
of the changed top has been counted yet.

Outline
~~~~~~~

The engine's outline is derived from its flat netlist at the floorplan
(``flow/scripts/engine_size.tcl``). Runs engine-08 and engine-11 give the
same figures:

* cell area with every flop counted as its scan twin: 8,016.5 um2
  (8,502 scan flops); macro area 6,458.5 um2 (4 x 1,556 + 234);
* core area at 53%: (8,016.5 + 6,458.5) / 0.53 = 27,311 um2;
* the strip fixes how width and height relate: four engines, four channels,
  the end columns and the centre region are four times one engine plus two
  channels high, which makes the engine about 29.5 um narrower than high,
  and solving ``h * (h - 29.5) = 27,311`` gives a core of about 151 x 181 um;
* with a 1.08 um margin and whole 1.08 um steps the die is
  153.36 x 183.60 um (28,157 um2, within the goal of 28,400 um2) at 52.8%
  utilization.

After tap cells and scan flops are placed, global placement reports a design
area of 14,609 um2, 53% of the core (run engine-11).

The top's outline is added up from the engine's LEF and the strip's pieces
(``flow/scripts/top_size.tcl``). Widths are whole placement sites of
0.054 um and heights whole rows of 0.27 um. The end columns and the centre
region are rounded up and the 12 um channels rounded down, so that no channel
is wider than planned.

==============================  ===================  ==================================
piece                           size (um)            from
==============================  ===================  ==================================
west column                     10.044               10 um
engines                         4 x 153.36           the engine's outline
channels between neighbours     4 x 11.988           12 um
centre region                   139.752              three 33.25 um frame-store
                                                     columns and two 20 um pin channels
east column                     15.012               15 um
core width                      826.20
core height                     183.60 + 2 x 11.88   engine and two 12 um channels
                                = 207.36
die                             828.36 x 209.52      1.08 um margin on every side
==============================  ===================  ==================================

The die is 173,558 um2, within the goal of 175,000 um2, at an aspect ratio of
3.95 (run top-12). The top runs up to top-03 placed the 154.44 x 183.60 um
engine of the RTL before the freeze and are 832.68 x 209.52 um
(174,463 um2).

Engine pins: ``ld_`` on the north edge; ``dec_``, ``cfg_`` and ``st_`` on the
south edge; scan on the west edge; all within the engine's centre third. The
north channel carries the sample path (west half) and the load links, the
south channel the decision reads, the configuration broadcast and the bit
path (east half). Every long link is registered at both ends, and every top
port on the core clock is registered within 20 um of its pin.

The configuration broadcast has one register copy at each engine. The copies
hold equal data, so synthesis would merge them into one set, which can only
be placed between the engines. They are therefore marked ``keep`` in
``btc_config_link``, and ``scripts/check_link_copies.py`` fails a top netlist
in which an engine's ``cfg_`` pins are driven by anything but its own copy.

Port registers
~~~~~~~~~~~~~~

Every output of the top leaves a flop. Every input falls in one of the
classes below, which limit the cells between the port and its first flop or
clock gate. Buffers and inverters are not counted.

=================  ==================================  ===================
class              inputs                              cells before the
                                                       first flop
=================  ==================================  ===================
core and control   ``smp_valid``, ``smp_sof``,         at most 2
                   ``smp_data``, ``bit_ready``,
                   ``ahb_hsel``, ``ahb_hready``,
                   ``ahb_htrans``
address phase      ``ahb_haddr``, ``ahb_hsize``,       at most 10
                   ``ahb_hwrite``, ``ahb_hwdata``
ignored            ``ahb_hburst``, ``ahb_hprot``,      must drive no cell
                   ``ahb_hmastlock``
excluded           ``clk``, ``hclk``, ``rst_n``,       not judged
                   ``hresetn``, ``scan_en``,
                   ``scan_in``
=================  ==================================  ===================

The AHB-Lite inputs have 1,250 ps of the 2,500 ps fabric cycle, and the
zero-wait response, the ERROR response and the read data must leave flops at
the end of the address phase. The address, size, direction and write data
therefore pass the address-phase decode before their first register, as the
inputs of an AHB-Lite slave usually do. The decode is 8 cells deep on
``ahb_haddr`` and ``ahb_hsize``. The excluded inputs are the two clocks,
``rst_n`` (into a two-flop synchronizer), ``hresetn`` (taken directly as the
slave's synchronous reset) and the scan inputs, which are timed in the shift
mode.

The port registers are arranged so that each core and control input reaches
its first flop through at most one gate of its own:

* Sample port. ``smp_data`` goes straight into flops, and ``smp_valid`` and
  ``smp_sof`` go into flops and into the last gate before ``smp_ready``. A
  beat is counted one cycle later from the registered valid and the ready
  that was driven. ``smp_ready`` is a flop whose next value is the ready
  after no beat, lowered by a beat taken at the pins without ``smp_sof``
  that ends a frame while no slot is free. Every term but the pins' valid and
  start of frame comes from flops, so a beat is never taken without a slot
  for it and ``smp_ready`` keeps its timing.
* Bit port. ``bit_ready`` is the load enable of the output register and
  otherwise only feeds the registered load and the frame-sent pulse. A
  second word register behind the output register is refilled from the
  registered load, and the buffer at the port moves on that registered load
  too.
* AHB-Lite. ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans`` qualify the
  decoded transfer in the last gate before each flop. A read right after a
  write returns the written value.

Where a port input meets other logic in that last gate, the gate is one of
the modules ``btc_ready_gate`` and ``btc_port_and``, which carry
``keep_hierarchy``. Synthesis maps each of them alone, so it cannot move the
port input deeper into the logic. On the kit's cells a kept gate maps to one
or two cells, and the ERROR response adds one more behind its gate. The
top's synthesis must read the sources with the slang option
``--best-effort-hierarchy``, because slang otherwise flattens every module
at elaboration and the attribute is lost. ``scripts/port_depth.py`` checks
the classes above on the RTL and fails on an input that falls in no class.

Macros and layers
~~~~~~~~~~~~~~~~~

Inside the engine the four 64x256 macros stand in its corners, mirrored so
that their pin edges face a central logic column. The channel memories are in
the north corners beside the load pins, the extrinsic memories in the south
corners, and the two-port beside the decision pins. The frame-store macros
face the demapper with their pin edges, with at least 20 um of pin channel
and room for the hold buffers that the macros' 50 ps hold needs.

Layers: engine signals on M1 to M6, with a grid of M1 and M2 rails, M5 and M6
straps and pins on M6, the macros' M4 supply pins joined through M5 (over
the two-port at a 0.54 um strap pitch instead of 5.4 um, because its short
M4 stripes carry its whole current and dropped 1.67% on the wider pitch in
run engine-08); top signals on M1 to M7; M8 and M9 carry power. The top
joins the engines' M6 grid from M9 through M8 and M7. Above M6 every metal
has 0.4 ohm a square, so the top's M7 straps stand every 5.4 um and its M8
and M9 straps are 1.8 um wide, every 6 um and 6.25 um, with every eighth M9
pair under the 50 um bump array. This grid drops 1.71% on VDD and 1.74% on
VSS at sign-off (run top-12), where single straps every 21.6 um on M8 and
50 um on M9 dropped 4.96% at an engine (run top-09). The 3% static IR budget
is shared: 2.1% for the top (bump to engine pin) and 0.8% for the engine
(pin to cell), with 5 mW per 64x256, 3 mW per two-port and 9 mW per 256x256
macro.

Cell list
---------

A script derives the approved library at build time from the kit's RVT, LVT
and SLVT views of the AO, OA, INVBUF, SIMPLE and SEQ libraries. It removes
every drive below x1 (the xp cells, which include the HB hold buffers), FAx1
and HAxp5, AO333 and OA333, and every SLVT sequential cell. Synthesis, clock
tree, repair and ECO read only its output. SLVT is used only by repair and
stays under 25% of the instances at each level; hold buffers stay under 10%
of the cell area.

The kit's fakeram7_64x256 has no model, fakeregfile_64x64's has the wrong
ports and fakeram7_256x256's ORs writes, so the project has a plain model of
each behind its wrapper.
