Integration notes
=================

``btc_top`` is delivered as a hard block: a GDS and LEF abstract of the top
with its four engine partitions, Liberty views at SS, TT and FF, the netlist,
SPEF and the constraints of each mode. This note lists what you must provide
around it.

Clocks
------

============  ==========  ==========  ===========================================
clock         port        func        notes
============  ==========  ==========  ===========================================
core          ``clk``     909 ps      the equalizer, the block and the framer
                                      share it; sample and bit ports are timed on
                                      it
fabric        ``hclk``    2,500 ps    AHB-Lite clock, asynchronous to ``clk``
shift         both        10 ns       scan shift; both clocks are driven
============  ==========  ==========  ===========================================

The block's port budgets count from the mean arrival of the clock at the
block's port registers. The sample inputs may arrive up to 320 ps after it
and the bit outputs are valid at most 400 ps before the next edge at the
framer, so you must balance the equalizer's and the framer's clock trees to
the block's latency, which the Liberty views give.

Resets
------

``rst_n`` is asynchronous at the pin and is synchronized inside. Hold it low
for at least 4 cycles of ``hclk`` (10 ns) with both clocks running, so that
the fabric side sees every core reset. ``hresetn`` must be deasserted
synchronously to ``hclk`` and held low for at least 2 cycles of ``hclk``,
because the AHB-Lite slave uses it directly as a synchronous reset. Either
reset may come alone; *Block turbo decoder interface*, section Resets, says
what each does.

After a core reset the equalizer may resume anywhere in a frame. The block
discards beats until the next ``smp_sof``, so the equalizer must keep
marking frame starts.

Sample and bit ports
--------------------

Both ports are valid/ready. The block never lowers ``smp_ready`` inside a
frame while the frame store has room, but it does lower it when the store is
full, so the equalizer must be able to stall. The framer must drop a frame
that ends without ``bit_last`` (it was cut by a core reset) and start again
at the next ``bit_sof``.

Programming
-----------

The table registers take effect only through a commit:

1. Read ``STATUS`` until ``COMMIT_PENDING`` is 0.
2. Write the new values into ``ALPHA1`` to ``CODE`` (any transfer size).
3. Write 1 to ``COMMIT``.
4. Read ``SET_FRAME`` until its set count (bits 23 to 16) changes; bits 15 to
   0 then give the first frame decoded with the new set.

A ``COMMIT`` written while a transfer is in progress gets an ERROR response
and must be repeated. After a fabric reset the reset values are in force
again once ``COMMIT_PENDING`` clears.

Floorplan
---------

The block is a 4:1 strip with its north edge towards the DSP front end and
its south edge towards the Ethernet MAC. The sample port sits at the west end
of the north edge, the bit port at the east end of the south edge and the
AHB-Lite port on the east edge. Signals use M1 to M7. M8 and M9 carry power:
give each rail bumps at a 50 um pitch over the block.

Scan
----

The block has 19 scan chains behind ``scan_in`` and ``scan_out``: chains 0 to
15 in the engines (4 each, in engine order), 16 and 17 in the top's core
logic and 18 in the fabric logic. ``scan_en`` is common. Chain outputs are
inverted with respect to their inputs at every scan flop, because the kit's
scan flops have only an inverted output.
