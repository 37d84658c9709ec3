Reference model and test vectors
================================

The reference model is a bit-exact Python description of ``btc_top``. It
covers the level-1 and level-2 demappers, the product-code decoding of both
levels, the slicer of levels 3 and 4 and the output assembler. An encoder and
a channel make the test frames. The model writes the vectors that the RTL
benches read from ``tests/cases``.

The model needs Python 3.11 and numpy. Every command below runs from the root
of the checkout.

Package
-------

==========================  ====================================================
module                      contents
==========================  ====================================================
``model/btc/bch.py``        component codes, systematic encoder, bounded-distance
                            decoder from a syndrome table
``model/btc/siso.py``       decoding of a batch of codewords with every
                            intermediate value
``model/btc/block.py``      eight half-iterations of one 64 x 64 block
``model/btc/demap.py``      level-1 and level-2 demappers, slicer, point mapping
``model/btc/tables.py``     table sets, reset values, configuration byte order
``model/btc/frame.py``      product encoding, channel, sample and word packing,
                            decoding of a whole frame
``model/btc/hexfile.py``    reading and writing of the vector files
``model/btc/vectors.py``    vector generator
``model/btc/trace.py``      trace of one codeword of the vectors
``model/tests/``            unit tests and a step-by-step decoder for checking
==========================  ====================================================

The syndrome table holds every error pattern of weight up to ``t`` of the
63-bit code, indexed by its remainder modulo the generator polynomial. The
tests check it against Peterson decoding over GF(64), which is written
separately in ``model/tests/oracle.py`` together with a literal,
position-by-position codeword decoder.

Running the tests
-----------------

.. code-block:: sh

   python3 -m unittest discover -s model/tests -v

The suite runs 32 tests in about 15 seconds. The tests cover these areas.

==========================  =======================================================
file                        checks
==========================  =======================================================
``test_codes.py``           generator degrees, minimum distances 6 and 4, encoding,
                            correction of up to ``t`` errors, ``t + 1`` errors, table
                            against Peterson decoding
``test_decoder.py``         ties of reliability and of metric, position 63 among the
                            least reliable, no candidate, no competitor, scaling and
                            floor rounding, 300 codewords against the literal decoder
``test_demap.py``           hand-computed demapper values, all 256 samples against
                            the nearest point, slicer sweep with the stored sample
``test_frame.py``           stream order, word packing, sample packing, table bytes,
                            decoding of a noiseless and of two noisy frames
``test_siso_vectors.py``    SISO vectors against the literal decoder
``test_engine_vectors.py``  engine vectors against eight half-iterations of the
                            literal decoder
``test_vectors.py``         committed vectors equal a fresh generator run, top
                            vectors against a sample-by-sample top decoding
==========================  =======================================================

A vector file that differs from what the generator makes now fails
``test_vectors_are_current``.

Generating the vectors
----------------------

.. code-block:: sh

   python3 -m model.btc.vectors

The generator writes all three sets into ``tests/cases`` in about 3 seconds
and prints what each case contains. ``--only siso``, ``--only engine`` or
``--only top`` makes one set, ``--out DIR`` writes elsewhere, and ``--check``
compares the files with a fresh run, writes nothing and exits with 1 when a
file is stale. The seeds are fixed, so every run gives the same files.

Tracing a codeword
------------------

.. code-block:: sh

   python3 -m model.btc.trace siso 17
   python3 -m model.btc.trace engine 3 5 12

The first command prints SISO codeword 17. The second prints codeword 12
(row 12 or column 12) of half-iteration 5 of engine block 3. The trace shows
``r``, the four least reliable positions, each pattern's candidate as the
positions where it differs from ``z`` with its metric, the decision, the
competitor metrics ``C[j]``, ``w[j]`` and ``E'[j]``. From Python,
``decode_codewords`` returns all these values as arrays, and ``decode_block``
with ``keep_halves=True`` keeps them for every half-iteration.

Vector files
------------

All files load with ``$readmemh``. The first line of each is a ``//``
comment naming the generator, and every following line is one value with the
stated number of hex digits, most significant digit first. Multi-value fields
put value 0 in the least significant bits, with each value in two's
complement of the stated width.

SISO unit (``tests/cases/siso``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One codeword per line.

=============  ======  ========================================================
file           digits  contents
=============  ======  ========================================================
``count.hex``  8       number of codewords
``in.hex``     80      ``r[j]``, 5 bits, at bits ``5j+4`` to ``5j``
``param.hex``  5       bit 16 code (0 BCH(64,51), 1 BCH(64,57)), bits 15 to 8
                       ``alpha``, bits 6 to 0 ``beta``
``out_e.hex``  64      ``E'[j]``, 4 bits, at bits ``4j+3`` to ``4j``
``out_d.hex``  16      ``d[j]`` at bit ``j``
=============  ======  ========================================================

The 400 codewords split about evenly between the two codes. They include an
all-zero input, equal reliabilities everywhere, ties at the fourth least
reliable position, position 63 among the least reliable, words halfway
between two codewords so that distinct candidates tie, saturated inputs with
``alpha`` 255 and ``beta`` 127, zero ``alpha`` and zero ``beta``, codewords of
the other code, 12 inputs without any candidate, 40 uniformly random inputs
and noisy codewords. Only BCH(64,51) can have no candidate, because every
63-bit word lies within distance 1 of a BCH(63,57) codeword.

Engine (``tests/cases/engine``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ======  =====================  ============================================
file                digits  lines                  contents
==================  ======  =====================  ============================================
``count.hex``       8       1                      number of blocks N
``meta.hex``        2       N                      bit 0 ``ld_level``, bit 1 ``ld_bank``
``tables.hex``      2       33 per block           entry at ``cfg_addr`` 0x00 to 0x20 of the
                                                   set that the block decodes with
``blocks.hex``      32      128 per block          ``ld_data`` of beat ``b``
``decisions.hex``   16      64 per block           decision tile word ``w``
==================  ======  =====================  ============================================

Line ``128n + b`` of ``blocks.hex`` is beat ``b`` of block ``n``, and line
``64n + w`` of ``decisions.hex`` holds the decision at ``(8g + i, 8t + j)``
in bit ``8i + j`` for ``w = 8g + t``.

=====  =====  ====  ==============================================================
block  level  bank  contents
=====  =====  ====  ==============================================================
0      1      0     demapped frame at sigma 4.0 LSB, reset tables
1      2      0     demapped at sigma 7.5 LSB with the sent ``b1``, reset tables
2      1      1     sigma 4.3 LSB, scaled tables
3      2      1     sigma 8.0 LSB, scaled tables, decoding leaves errors
4      1      0     noiseless
5      1      1     uniformly random values from -8 to 7
6      1      1     Gaussian soft channel, level 1 decoded with ``t = 1``
7      2      0     Gaussian soft channel, level 2 decoded with ``t = 2``, so most
                    patterns have no candidate
8      1      0     sigma 4.7 LSB, decoding fails
9      2      1     uniformly random values, scaled tables
10     1      0     Gaussian soft channel, extreme tables
11     2      1     Gaussian soft channel, extreme tables
=====  =====  ====  ==============================================================

The extreme set uses ``alpha`` values 0, 1, 255 and ``beta`` values 0 and 127.
Blocks 5 to 7 and 9 to 11 reach the channel value -8.

Top (``tests/cases/top``)
~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ======  ===============  ===================================================
file                digits  lines            contents
==================  ======  ===============  ===================================================
``count.hex``       8       1                number of frames F
``samples.hex``     8       1,024 per frame  ``smp_data`` of beat ``n``, ``{Q1, I1, Q0, I0}``
``words.hex``       8       439 per frame    expected ``bit_data`` with the reset table set
``alt_tables.hex``  2       33               alternate table set, AHB bytes 0x100 to 0x120
``words_alt.hex``   8       439 per frame    expected ``bit_data`` with the alternate set
==================  ======  ===============  ===================================================

The frames carry random information bits, encoded and mapped to the point
``16*x - 120``. Gaussian noise of the stated sigma in LSB is added, and each
sample is rounded to the nearest integer and clamped to -128 to 127. Some
frames also add impulses of 16 to 48 LSB with random sign to a share of the
samples. Gaussian noise alone at a level that level 1 survives gives level 2
almost no errors, so the impulses are what exercise level-2 decoding.

=====  ========================================  ===========  ===========  =========
frame  channel                                   level 1      level 2      alternate
                                                 hard, dec.   hard, dec.   set
=====  ========================================  ===========  ===========  =========
0      sigma 3.5                                 95, 0        0, 0         differs
1      sigma 4.0                                 173, 0       0, 0         differs
2      sigma 4.3                                 266, 0       2, 0         differs
3      sigma 4.5                                 322, 304     2, 112       differs
4      noiseless                                 0, 0         0, 0         differs
5      sigma 3.0, 2% impulses                    68, 0        57, 0        differs
6      sigma 3.5, 3% impulses                    149, 0       110, 28      differs
7      boundaries and thresholds                 251, 0       91, 0        differs
8      sigma 4.8                                 382, 530     5, 288       differs
9      uniformly random samples                  2059, 2062   2047, 2042   differs
=====  ========================================  ===========  ===========  =========

Errors count against the sent bits, with the level-2 hard decisions taken
with the sent ``b1``. Frame 7 puts samples on level-1 boundaries, on
level-2 boundaries, on slicing thresholds and at -128 and 127, or one LSB
beside them. After decoding it has 154 samples exactly on level-1 boundaries,
28 on level-2 boundaries of the decoded ``b1`` and 50 stored samples on
slicing thresholds of the decoded ``b1`` and ``b2``.

The alternate set swaps the codes (``CODE`` 0x01: level 1 decoded with
``t = 1``, level 2 with ``t = 2``) and changes every ``alpha`` and ``beta``,
so that each engine of the top runs the decoder that its level does not
normally use. All ten frames decode differently with it.

Known limits
------------

The model follows the function only. It has no notion of cycles, banks in
use, table transfers, resets or backpressure, so the benches check those
against their own rules. The level-2 figures rest on the impulse channel
described above, not on Gaussian noise alone.
