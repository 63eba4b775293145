Interface
=========

Brechin-MQC takes text regions from the upstream classifier as RGB888 pixels and returns one
arithmetic-coded bit stream for each non-background color of each region. This document states
everything that can be seen at the ports and registers of ``brechin_mqc``. A testbench that
follows it needs no knowledge of the internal structure.

Ports
-----

Every port except the register port is synchronous to ``clk``. The register port is synchronous to
``reg_clk``, which is asynchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 125 MHz (8.000 ns)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``pix_valid``
     - in
     - 1
     - input beat valid
   * - ``pix_ready``
     - out
     - 1
     - input beat accepted when high together with ``pix_valid``
   * - ``pix_data``
     - in
     - 48
     - header or pixel beat
   * - ``out_valid``
     - out
     - 1
     - output word valid
   * - ``out_ready``
     - in
     - 1
     - output word taken when high together with ``out_valid``
   * - ``out_data``
     - out
     - 32
     - chunk header or chunk data word
   * - ``reg_clk``
     - in
     - 1
     - register port clock, 50 MHz (20 ns)
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, active low, asynchronous assertion
   * - ``reg_req``
     - in
     - 1
     - access request, four-phase handshake
   * - ``reg_we``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - access acknowledge, four-phase handshake
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 5
     - scan chain inputs
   * - ``scan_out``
     - out
     - 5
     - scan chain outputs, 0 while ``scan_en`` is 0

Both valid/ready interfaces follow the usual rule. A transfer happens at a rising edge of ``clk`` at
which valid and ready are both high. Once ``out_valid`` is raised, ``out_valid`` and ``out_data``
hold until the word is taken. ``pix_valid`` may be raised and dropped freely, and ``pix_ready`` may
be low in any cycle.

Input stream
------------

Each region is sent as a header followed by its pixels. There is no gap or separator between
regions. The first beat after reset, and the first beat after the last pixel beat of a region, is
a header beat.

Header
~~~~~~

The header is ``1 + ceil(N / 2)`` beats for a palette of ``N`` colors, so a nine-color header is six
beats.

.. list-table:: Header beat 0
   :header-rows: 1

   * - Bits
     - Field
     - Valid values
   * - 11:0
     - width in pixels
     - 1 to 2,048
   * - 27:12
     - height in rows
     - 1 to 65,535
   * - 31:28
     - palette size ``N``
     - 1 to 9
   * - 47:32
     - reserved
     - 0

Palette beat ``k`` (``k`` = 1 to ``ceil(N / 2)``) carries palette entry ``2k - 2`` in bits 23:0 and
entry ``2k - 1`` in bits 47:24. Each entry is an RGB888 value with red in bits 23:16, green in 15:8
and blue in 7:0. Bits 47:24 of the last palette beat are ignored when ``N`` is odd. Palette entry 0
is the background.

A header beat 0 with a field outside its valid values is a header error. The beat is discarded,
``HEADER_ERRORS`` is incremented, and the next beat is taken as a new header beat 0. Palette beats are
not checked.

Pixels
~~~~~~

Pixels follow in raster order, left to right and then top to bottom, packed continuously across
rows: two pixels a beat, the earlier pixel in bits 23:0 and the later in bits 47:24, with the same
RGB888 layout as the palette. A region of ``P = width x height`` pixels takes ``ceil(P / 2)`` beats.
When ``P`` is odd, bits 47:24 of the last beat are ignored.

Each pixel is mapped to the index of the first palette entry (lowest index) that equals it. A pixel
that equals no entry of the region's palette is mapped to index 0 and counted in ``PIXEL_ERRORS``.

Coding
------

Each region is coded as ``N - 1`` independent bilevel masks, one for each palette index ``m`` = 1 to
``N - 1``. Mask ``m`` has a 1 where the pixel's index is ``m``. The background (index 0) has no mask.
A region with ``N`` = 1 produces no output.

Every mask is coded with the MQ arithmetic encoder of ITU-T T.88, Annex E: the procedures INITENC,
ENCODE (CODEMPS and CODELPS with conditional exchange), RENORME, BYTEOUT and FLUSH, with the
47-entry probability table of Table E.1. The following points fix the choices that the standard
leaves to the application.

* INITENC runs at the start of each region for each mask. Every one of the 1,024 contexts starts
  with state index 0 and MPS 0 in every region. No state carries over from one region to the next.
* The byte before the first byte (at BPST - 1) is never output. The code stream starts with the
  first byte that BYTEOUT moves past.
* FLUSH is T.88's: SETBITS, ``C << CT``, BYTEOUT, ``C << CT``, BYTEOUT. Then the pending byte ``B``
  is output. If that byte is not 0xFF, a byte 0xFF follows. The stream ends with the byte 0xAC. Every
  stream therefore ends with 0xFF 0xAC.

The context of the pixel at column ``x`` and row ``y`` is formed from ten neighbours of the
template below. A neighbour outside the region (``x < 0``, ``x >= width`` or ``y < 0``) counts as
0. A neighbour contributes 1 when its index equals the mask number.

.. list-table:: Context bits
   :header-rows: 1

   * - Context bit
     - Neighbour
   * - 9
     - ``(x - 1, y - 2)``
   * - 8
     - ``(x, y - 2)``
   * - 7
     - ``(x + 1, y - 2)``
   * - 6
     - ``(x - 2, y - 1)``
   * - 5
     - ``(x - 1, y - 1)``
   * - 4
     - ``(x, y - 1)``
   * - 3
     - ``(x + 1, y - 1)``
   * - 2
     - ``(x + 2, y - 1)``
   * - 1
     - ``(x - 2, y)``
   * - 0
     - ``(x - 1, y)``

The bit coded for the pixel is its mask value.

Output stream
-------------

Each mask's code stream leaves in chunks. A chunk is a header word followed by one to four data
words.

.. list-table:: Chunk header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - mask number ``m`` (1 to 8)
   * - 27
     - last chunk of this mask in this region
   * - 26:22
     - byte count (1 to 16)
   * - 21:16
     - reserved, 0
   * - 15:0
     - region number, modulo 65,536

The region number counts regions from 0 after each core reset. It advances for every region with a
valid header, including regions with ``N`` = 1. A header error does not advance it.

Data words carry the stream's bytes in order, the first byte in bits 31:24 and the fourth in bits
7:0. Bytes after the chunk's byte count in its last data word are 0. A chunk holds ``ceil(count /
4)`` data words.

Every chunk of a mask holds 16 bytes except the mask's last chunk of the region, which holds the
remaining 1 to 16 bytes and has the last flag set. The chunking of each stream is therefore fixed by
its length.

Order
~~~~~

The chunks of one mask leave in stream order, and every chunk of mask ``m`` of region ``r``
leaves before any chunk of mask ``m`` of region ``r + 1``. Chunks of different masks can interleave
in any order, across regions too. A chunk's words are never interleaved with another chunk's.

Two rules bound how long a complete chunk can wait. Partition ``p`` codes masks ``2p + 1`` and
``2p + 2``. When both of its masks hold a complete chunk as the partition starts its next chunk, the
mask that did not send the partition's previous chunk goes first, so a complete chunk never waits
behind more than one chunk of the other mask of its partition. A partition that has sent no chunk
since the last core reset counts mask ``2p + 1`` as the sender of its previous chunk, so its first
chunk is of mask ``2p + 2`` when both masks hold one. The partitions are served in rotation, one
whole chunk a turn, and a partition with no complete chunk is passed over. A
consequence can be seen at the port: when the output has been held back long enough that both
masks of a partition hold at least two complete chunks each, that partition's chunks leave
alternately between its two masks until one of them has none left. Beyond these rules the order
between masks is free.

While ``out_ready`` is low, the block goes on taking complete chunks from the partitions into its
output FIFO. It holds at most 517 output words, 512 in the FIFO and five in the output stages, and
takes a chunk only while at least five places in the FIFO are free. A chunk taken while the output
is held back therefore has at most 512 words ahead of it, and a chunk with 513 or more words ahead
of it was still in its partition when ``out_ready`` rose.

Throughput
~~~~~~~~~~

The core codes one pixel a cycle for all masks of a region together. Cycles in which no pixel is
coded although header or pixel data is waiting are bubbles, and are counted in ``BUBBLES``. While
the input is valid in every cycle and ``out_ready`` is high, bubbles come only from the limits
below, none of which loses or alters data.

* Header beats. A region of ``N`` colors has ``1 + ceil(N / 2)`` header beats and the input takes one
  beat a cycle, so over a run of regions of ``N`` colors a region of fewer than ``2 (1 + ceil(N / 2))``
  pixels (12 for nine colors) costs bubbles once the pixel FIFO has drained.
* Output. The output carries at most one word a cycle, and the chunk merger takes a chunk of ``w``
  words, header included, in ``w + 2`` cycles. When the chunks need more cycles than the pixels that
  produce them, the chunk buffers fill and the input is held, inside a region too. Every coded mask
  sends at least one chunk of at least two words for each region, so over a run of regions of
  ``N`` colors a region of fewer than ``4 (N - 1)`` pixels costs bubbles (32 pixels for nine colors,
  16 for five). Longer mask streams need more.
* State re-initialization. A region start costs bubbles when an engine still has a word of an
  earlier region's re-initialization pair due. This happens when every cycle of that bank's write
  port since that region began carried a write-back, as in a short region in which every pixel
  changes its context's state. The input is then held until the due words are written, which costs
  at most 12 bubbles at that region start.
* Region ends less than four cycles apart, because each region's flush must finish before the next
  region's last pixel is coded.
* ``out_ready`` low, once the internal buffers fill.

Registers
---------

Registers are 32 bits wide at word addresses. A read of an address not listed returns 0, and a
write to it has no effect. Writes to read-only registers have no effect. No read has a side effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4D514331
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x00000001
     - bit 0 ``INPUT_ENABLE``: when 0, ``pix_ready`` is held low between regions; bit 1
       ``COUNTER_CLEAR``: writing 1 clears every counter register, reads 0; other bits read 0
   * - 0x008
     - ``STATUS``
     - RO
     - --
     - bit 0 ``CLEARING``: state memories are being cleared after reset; bit 1 ``IDLE``: no
       region, pixel, chunk or output word is in flight, set once the front end and the chunk merger
       have been idle for 63 cycles (about 70 cycles after the last output word is taken), and may
       read either value while ``CLEARING`` is 1; bit 2 ``REGION_ACTIVE``: set from the cycle in which a region's header beat 0 is taken until all
       its pixels have been taken
   * - 0x010
     - ``REGIONS``
     - RO
     - 0
     - regions whose last window has been issued, one-color regions (``N`` = 1) included
   * - 0x014
     - ``PIXEL_ERRORS``
     - RO
     - 0
     - pixels that matched no palette entry
   * - 0x018
     - ``HEADER_ERRORS``
     - RO
     - 0
     - header beats discarded as invalid
   * - 0x01C
     - ``WINDOWS``
     - RO
     - 0
     - windows issued, one for each pixel, the pixels of one-color regions (``N`` = 1) included
   * - 0x020
     - ``BUBBLES``
     - RO
     - 0
     - bubble cycles
   * - 0x040 + 4m
     - ``BYTES[m]``
     - RO
     - 0
     - bytes of mask ``m`` (``m`` = 1 to 8, addresses 0x044 to 0x060) that have left the output
       port, counted when the chunk header word is taken

Counters are 32 bits and wrap. ``WINDOWS`` and ``BUBBLES`` start counting at the first pixel coded
after a core reset or a counter clear, so the state clear after reset counts as neither.

``INPUT_ENABLE`` takes effect at the next region boundary. A region that has started is always
taken whole.

Register port
~~~~~~~~~~~~~

The register port uses a four-phase handshake on ``reg_clk``:

1. The host drives ``reg_we``, ``reg_addr`` and, for a write, ``reg_wdata``, then raises ``reg_req``.
   It holds all four stable until ``reg_ack`` is high.
2. The block performs the access and raises ``reg_ack``. After a read, ``reg_rdata`` holds the
   whole word read and is stable while ``reg_ack`` is high.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``. The host may start the next access once it sees ``reg_ack`` low.

An access takes about ten ``reg_clk`` cycles because the request and the acknowledge each cross
between the clocks through two-flop synchronizers. ``reg_ack`` can rise at the earliest on the
third ``reg_clk`` edge after ``reg_req`` is sampled high.

Requests that meet
~~~~~~~~~~~~~~~~~~

* A write of ``COUNTER_CLEAR`` in the same cycle as a counter update: the clear wins, and the update
  in that cycle is lost.
* A read of a counter in the same cycle as its update: the read returns the value before the
  update.
* A write of ``INPUT_ENABLE`` while a header is being taken: the region whose header beat 0 has been
  taken is taken whole, and the new value applies from the next header beat 0.
* Pixels of one mask that share a context in consecutive cycles, or at a distance of up to four
  cycles, are coded exactly as the standard's sequential procedure codes them. Internal bypasses and
  state re-initialization are invisible at the ports except as bubbles.

Resets
------

The two resets are independent. Each is asserted asynchronously and released synchronously in its
own domain. A reset of one domain alone leaves the other domain running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - While asserted
     - After release
   * - ``rst_n``
     - 100 ns
     - ``pix_ready`` and ``out_valid`` low; every region, pixel, chunk and counter in flight is
       lost; the register port completes no access that the core has not served
     - ``pix_ready`` stays low while the state memories are cleared, which takes at most 300 cycles
       counted from the release of ``rst_n`` at the pin (``STATUS.CLEARING``); registers hold their
       reset values
   * - ``reg_rst_n``
     - 100 ns
     - ``reg_ack`` low and ``reg_rdata`` 0; requests are ignored
     - the core keeps coding throughout; a request raised in the first cycle after release is
       served normally, and so is a request that is still high when the reset is released

An access is complete when ``reg_ack`` rises. A core reset that begins before that is seen by the
register side, which then repeats the access once the core reset has ended: the request stays
pending, and the core serves it on the registers' reset values. A write therefore takes effect after
a core reset that overlaps it, and a read returns a value read after that reset. Because the reset
crosses into ``reg_clk`` through a two-flop synchronizer, a core reset that begins less than two
``reg_clk`` periods before ``reg_ack`` rises may instead be treated as beginning after the access,
which is then complete with the values served before the reset. A core reset that begins after
``reg_ack`` has risen resets the registers as usual, including one that the access has just
written. An access can be served twice, once before and once after a core reset. A second serve of a
read changes nothing, because no read has a side effect, and a second serve of a write leaves the
value that the host wrote. ``reg_rdata`` holds the whole word of one serve and never changes while
``reg_ack`` is high.

A register port reset during an access drops ``reg_ack``. A write that the core had already
sampled is done whole, and one that it had not sampled is not done. A write is never done in part.

Both resets may be asserted together, in any order and at any time. The first rule above applies to
each, and the block behaves as after power-up once both have ended.
