Specification
=============

Brechin-MQC is the text-region mask coder of the host compression chip. It codes each
non-background color of a region as a bilevel mask with the MQ arithmetic coder of ITU-T T.88,
Annex E, eight masks in parallel at one pixel per core cycle. What is seen at the ports and
registers is specified in the interface document. This document describes the implementation: its
units, pipeline, memories, clocks, resets, floorplan and power.

Structure
---------

The design has two levels. The top, ``brechin_mqc``, holds the input stage, the line buffer and
window former, flow control, the chunk merger and output FIFO, and the register block and port. It
instantiates four copies of the hardened partition ``mqc_partition``. Each partition holds
``ENGINES`` coder engines (``mqc_engine``, 2 in this release) and a chunk packer. Engine ``e`` of
partition ``p`` codes mask ``m = 1 + 2p + e``.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Function
   * - top
     - ``brechin_mqc``
     - top level, partition instances, boundary registers, resets
   * - top
     - ``mqc_front``
     - input stage, line buffer and window former, flow control
   * - top
     - ``mqc_merger``
     - round-robin chunk merger, output FIFO, output stage
   * - top
     - ``mqc_register_block``, ``mqc_register_port``
     - registers and counters, four-phase handshake on ``reg_clk``
   * - partition
     - ``mqc_partition``
     - port registers, engines, chunk packer
   * - partition
     - ``mqc_engine``
     - context, state pipeline, MQ coder, flush, state clear
   * - both
     - ``sram_2p_512x32``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - wrappers of the SRAM macro, the clock gate cell and the synchronizers

Partition port
--------------

Every signal of the partition port is registered on both sides of the boundary. All partition
ports sit on the north edge of the partition.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and the partition's own re-timed core reset
   * - ``part_id``
     - in
     - 2
     - partition number, tied at the top
   * - ``win_valid``
     - in
     - 1
     - the window holds a pixel to code; 0 for a bubble
   * - ``win_sor``, ``win_eor``
     - in
     - 1, 1
     - first and last pixel of a region (both set for a one-pixel region)
   * - ``win_colors``
     - in
     - 4
     - palette size ``N`` of the current region, constant within a region
   * - ``win_pixels``
     - in
     - 40
     - the ten template indices, context bit ``k`` in bits ``4k + 3`` to ``4k``
   * - ``win_current``
     - in
     - 4
     - index of the pixel being coded
   * - ``win_hold``
     - out
     - 1
     - the partition needs bubbles (state clear after reset, or a re-initialization slot)
   * - ``ck_avail``
     - out
     - 1
     - the chunk buffer holds at least one whole chunk that has not been granted
   * - ``ck_grant``
     - in
     - 1
     - one-cycle pulse that grants one chunk
   * - ``ck_valid``, ``ck_last``
     - out
     - 1, 1
     - chunk word valid, and last word of the chunk
   * - ``ck_data``
     - out
     - 32
     - chunk header or data word
   * - ``ck_near_full``
     - out
     - 1
     - the chunk buffer cannot take the bytes of the windows still in flight
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains

The window fields are captured at the partition port registers at edge 0 of the engine pipeline.
Bits that belong to no valid window (``win_valid`` = 0) are don't-care except ``win_colors``.

Flow control timing
~~~~~~~~~~~~~~~~~~~

The partition raises ``win_hold`` or ``ck_near_full`` from a flip-flop at edge ``h``. The top
captures both in its boundary registers at edge ``h + 1``, and its window copy registers load a
bubble at edge ``h + 2``. The partition's port registers therefore capture at most two valid
windows after edge ``h`` (at edges ``h + 1`` and ``h + 2``) and only bubbles from edge ``h + 3`` for
as long as the flag stays high. The partition sizes its near-full threshold for four windows in
flight, which leaves a margin of two.

The top never issues two windows with ``win_eor`` set less than four cycles apart, so an engine's
flush never overlaps the next one.

Chunk port
~~~~~~~~~~

The top raises ``ck_grant`` for one cycle from a flip-flop at edge ``g``, only while its boundary
register shows ``ck_avail`` high and the output FIFO has room for a whole chunk (five words). The
partition captures the grant at edge ``g + 1`` and loads the chunk's header word into its output
register at edge ``g + 2``, then one word at each following edge with no gap, ``ck_last`` on the last
word. The top captures word ``i`` (0 for the header) at edge ``g + 3 + i``. The partition updates
``ck_avail`` at edge ``g + 2``, so the top sees the updated value in its boundary register at edge
``g + 3``, and grants that partition again no earlier than edge ``g + 3``. The top grants one
partition at a time and issues the next grant no earlier than the edge at which it captures the
previous chunk's last word.

Engine
------

Ports
~~~~~

``mqc_engine`` takes the window fields straight from the partition port registers, and its own
mask number on ``color`` (``1 + 2 * part_id + engine number``).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - core clock, reset, clock gate test enable
   * - ``color``
     - in
     - 4
     - mask number, static
   * - ``win_valid``, ``win_sor``, ``win_eor``, ``win_colors``, ``win_pixels``, ``win_current``
     - in
     - as at the partition port
     - window after the port registers
   * - ``byte_count``
     - out
     - 2
     - number of stream bytes in this cycle, 0 to 2
   * - ``byte_first``, ``byte_second``
     - out
     - 8, 8
     - the bytes, ``byte_first`` earlier in the stream
   * - ``stream_end``
     - out
     - 1
     - this cycle carries the stream's last byte (0xAC)
   * - ``hold``
     - out
     - 1
     - the engine needs bubbles

All outputs come from flip-flops. The engine is active for a region when ``color < win_colors``.
An inactive engine codes nothing and produces no stream for that region.

Pipeline
~~~~~~~~

Edge ``n`` ends cycle ``n``. Edge 0 is the one at which the partition port registers capture the
window.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - 0
     - port
     - window captured at the partition port registers
   * - 1
     - context
     - context and bit formed and registered, bank select is context bit 9
   * - 2
     - read
     - read address on port A of the selected bank, sampled by the SRAM
   * - 3
     - read data
     - read word registered next to the SRAM pins, bypass matches registered
   * - 4
     - code
     - bank select, epoch check, bypass, interval update, renormalization, BYTEOUT decisions and
       next state registered
   * - 5
     - write
     - new state on port B of its bank, sampled by the SRAM
   * - 6 onward
     - byte out
     - finished bytes to the chunk packer

A state is therefore written back five edges after its window reaches the partition.

State memory
~~~~~~~~~~~~

Each engine keeps its 1,024 contexts in two ``sram_2p_512x32`` banks selected by context bit 9. The
lower nine context bits are the address.

.. list-table:: State word
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - state index (0 to 46)
   * - 6
     - MPS
   * - 22:7
     - Qe of the state index
   * - 31:23
     - region epoch

After a core reset each engine clears both banks in 256 cycles, the even addresses through port A
and the odd ones through port B, with the initial state and epoch 0. Its ``hold`` is high in every
cycle of the clear, so no window reaches an engine while it clears. Neither a re-initialization nor
a load of the read-word registers can then meet the clear. ``make formal`` proves on the engine
that, with no window during the clear, no re-initialization is chosen while it lasts and every
read-word register loads the data of a port-A read, never of a clearing write. It also proves on the
partition that the flow control of the partition port keeps that rule.

Memories
--------

The design uses 18 instances of the kit's two-port 512x32 SRAM (RM_IHPSG13_2P_512x32_c2_bm_bist)
through the wrapper ``sram_2p_512x32``. The two-port 1024x32 of the earlier plan is withdrawn from
the tapeout memory release and appears in no view that the flow reads. The wrapper ties ``A_DLY``
and ``B_DLY`` to 1, the BIST inputs to 0 and the bit masks to all ones.

.. list-table::
   :header-rows: 1

   * - Instance
     - Count
     - Use
     - Port A
     - Port B
   * - engine state banks
     - 16 (2 per engine)
     - contexts with bit 9 = 0 and bit 9 = 1
     - read
     - write-back, re-initialization and clear
   * - line buffer
     - 1 (top)
     - rows ``y - 2`` and ``y - 1``, 4 bits a pixel
     - read
     - write of row ``y``
   * - output FIFO
     - 1 (top)
     - merged chunk words
     - write
     - read

.. list-table:: Map from the withdrawn macros to the new banks
   :header-rows: 1

   * - Withdrawn instance (2P 1024x32)
     - New instances (2P 512x32)
     - Address split
   * - state memory of engine ``e`` in partition ``p`` (eight in all)
     - ``u_partition_p/u_engine_e`` banks 0 and 1
     - context bit 9 selects the bank, bits 8:0 are the address
   * - line buffer (2P 512x32, unchanged)
     - ``u_front`` line buffer
     - unchanged
   * - output FIFO (2P 512x32, unchanged)
     - ``u_merger`` output FIFO
     - unchanged

The SRAM's clock-to-output is 6.62 ns at the slow corner, so every read word is registered next to
the SRAM pins and nothing else is done in that cycle.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``clk``
     - 8.000 ns (125 MHz)
     - 40.0 ns
     - the whole datapath at both levels
   * - ``reg_clk``
     - 20.0 ns (50 MHz), asynchronous to ``clk``
     - 40.0 ns
     - the register side of the register port handshake

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode the tester drives both clocks
at 25 MHz with ``scan_en`` and ``test_mode`` at 1. Setup uncertainty is 260 ps and hold uncertainty
50 ps in both modes, with 5% derates early and late on cells and nets. Setup is closed at the slow
corner (1.08 V, 125 C) and hold at the slow and fast (1.32 V, -40 C) corners.

Clock gates (``clock_gate`` on ``sg13g2_slgcp_1``) serve every register group with an enable: an
engine whose color is unused, pipeline stages on their valid bit, palette and configuration loads
and counters. Their test enable is ``scan_en``. An engine's gates stay open while a write-back, a
flush or bytes of the engine are pending.

Timing at 125 MHz
~~~~~~~~~~~~~~~~~

Release 3.0 runs ``clk`` at 8.000 ns, set once in each level's functional SDC, from which the
synthesis period, the partition's port share (40%, 3.2 ns) and the crossing bounds follow. Release
2.0 ran it at 8.695 ns (115 MHz) and stays buildable from its commit. The port budgets do not scale
with the clock, because the paths outside the block do not: 3.5 ns for the pixel input, 4.35 ns for
the coded output and 9.0 ns each way for the register port. The pipeline, the ports and the 5-cycle
bound are unchanged.

Release 2.0's routed layouts were timed at 8.000 ns with every margin in (run r18, ``make
path-classes`` on run r17's databases and sign-off's parasitics, ``func`` at the slow corner). The
failing endpoints fall into these classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Failing endpoints
     - Worst slack (ns)
     - Cause
     - Change
   * - engine state loop (edge 4)
     - 35
     - -0.364
     - context bit 9 drives the 32-bit bank multiplexer through five buffers (1.63 ns), then a weak
       gate on 85 fF (0.88 ns), ahead of the epoch check and the arithmetic
     - bank-word selects decoded at edge 3, epoch check and Qe shift on each bank word
   * - line-buffer SRAM read data
     - 64
     - -0.610
     - the SRAM's clock arrives 0.61 ns after its capture registers', whose gated branch the tree
       builder balanced early, and the data crosses 422 um of wire through two buffers
     - SRAM clocked ahead of its capture registers' gate, capture registers at the data pins
   * - output FIFO SRAM read data
     - 19
     - -0.335
     - as above, over 404 um and one buffer
     - as above
   * - line buffer and window former
     - 8
     - -0.460
     - clock-gate enables, whose clock arrives about 0.9 ns before the registers', behind a chain of
       unsized buffers
     - timing repair at the new period
   * - merger and output FIFO
     - 1
     - -0.356
     - read address logic ending in a weak gate on a long wire
     - timing repair at the new period
   * - input stage, pixel input port, other top paths
     - 5
     - -0.240 to -0.109
     - unsized cells, and 1,702 um of wire from ``pix_valid`` to the beat register
     - timing repair at the new period
   * - coded output, partition boundary, register port, chunk packer
     - 0
     - +0.043 and more
     -
     -

Release 3.0's release run r22, with the changes below, met every class at 8.000 ns, the partition at +0.386 ns and the
top at +0.054 ns, and the SRAM read classes at +0.859 ns and more.

At 8.695 ns the flow's timing repair found no negative slack to work on, so most of the top's
classes were left with unit-size cells and chains of placement buffers. The SRAM read cycles and the
code cycle need a change of structure.

SRAM read cycles
^^^^^^^^^^^^^^^^

The SRAM's clock-to-output is 6.62 ns at the slow corner, 6.95 ns with the 5% derate. With 0.33 to
0.36 ns of register setup and 260 ps of uncertainty, 0.43 ns of the 8.000 ns period are left for
the wire to the capture register and for any clock skew between the two, against 1.13 ns at 8.695
ns. The capture registers are behind clock gates, and the tree builder balances a gate's clock pin
against the registers, so a gated branch reaches its registers about a gate and a buffer early. In
release 2.0 each SRAM's clock came from a register leaf, 0.38 ns (partition) and 0.61 ns (top) after
its capture registers' clock.

Each SRAM's clock pins therefore get a buffer of their own driven by the net on the clock pin of
the gate that clocks the SRAM's capture registers (one buffer further up where that net is at the
fanout limit of 8). The SRAM then sees the edge ahead of its capture registers by the gate and the
gated branch, less its own buffer, 0.52 to 0.55 ns at the top in working build t31. Its inputs
gain that much hold and lose that much setup. The line-buffer SRAM's read enable and address come
from the window former's step logic and had +1.25 and +1.19 ns at 8.000 ns in release 2.0's
layout (+1.14 and +1.15 ns in t31), and ``make path-classes`` reports the SRAM inputs as classes
of their own. Every capture register is placed in front of the data pin that it samples, before
legalization, so the read data crosses no buffer. The registers and the cycle in which they load
are the same as in release 2.0: the read words of the engines (``bank0_word``, ``bank1_word``), the
line buffer's ``line1_next`` and ``line2_next``, and the output FIFO's ``read_data``.

Code cycle
^^^^^^^^^^

The code cycle (edge 4) starts from registers only: the bank words, the bypass history, A, C, CT and
B, and the selects that edge 3 registers. In release 2.0 the selects named a bypass source or the
read word, and context bit 9 then chose the bank, so the bank multiplexer, the epoch compare on its
output and the Qe shift of the chosen word all came before the interval update. Edge 3 now
registers ``select_word0`` and ``select_word1``, the read-word select split by context bit 9 of the
same pixel, and each bank word gets its own epoch compare and leading-zero count. The state then
comes from one AND-OR level over six one-hot sources (three bypass stages, two bank words and the
initial state), whose selects are ready one compare after the clock edge.

A select that edge 3 registers belongs to the pixel that edge 3 moves into the code stage, because
``code_context`` and the selects load on the same gated clock from the same read stage, so
``select_word0`` equals the old ``select_word`` with context bit 9 low and ``select_word1`` with it
high. The bank-word register of the other bank is not loaded for that pixel and is never selected.
Nothing moves between stages, so the state is still written back at edge 5. Take pixels m and
m + 2 of one context in bank 0, and m + 1 of a context in bank 1. Edge m + 4 loads m's new state
into the write stage, m + 1 into the code stage and m + 2 into the read stage, where m + 2 matches
the write stage and not the code stage. Edge m + 5 registers ``select_past1`` with both bank-word
selects low, loads ``past1`` with m's new state and samples m's port-B write, five edges after m's
window. In the code cycle of m + 2 the state comes from ``past1``. A context seen again at the next
pixel matches the code stage and takes ``select_write`` (the write stage, loaded with its new state
at the same edge), and one seen three pixels later takes ``select_past2``. Four pixels later the
SRAM read of edge m + 6 follows the write of edge m + 5.

The interval subtraction, the exchange compare and the late selection among the four results (Qe
interval, A - Qe with a shift of 0, 1 or 2) stay as they were. The shift of A - Qe is its leading
zeros, which the subtraction's top carries give, and a separate comparison would end the same carry
chain, so it would gain no gate. The select nets of the late selection fan out to about 60 bits,
which the flow's repair buffers as a tree once the path has negative slack to act on.

Release 3.0's RTL is frozen at commit 80e4800, whose only change to release 2.0's RTL is the
code cycle's state selection above. Both outlines stay release 2.0's (the partition at 56.4% in
working build t31, within 56.0% to 56.9%). The selects add one flip-flop to each engine, eight in
the block.

Not taken
^^^^^^^^^

Registered pixel input port. The pixel input's worst path at 8.000 ns was -0.109 ns in release
2.0's layout, unsized logic behind a long wire, and the port's registers have 4.5 ns of the period
after the 3.5 ns budget. A port register with a skid buffer would put a cycle between ``pix_valid``
and the beat register and a second register behind ``pix_ready``. It stays in reserve for a path
that repair cannot close.

Duplicated select registers. After the change above the registered selects drive one AND-OR level
each, and the long fanouts of the code cycle (the epoch-checked bank select and the late selects)
are combinational, which duplicated registers cannot split.

Three signals cross between the clocks, each through a ``sync_2ff``: the register port's request
into ``clk``, its acknowledge into ``reg_clk``, and the core's reset status (``core_alive``, in
``u_alive_sync`` of ``mqc_register_port``) into ``reg_clk``. The acknowledge and the reset status
meet in the register side's retry decision, and at a core reset they can resolve one ``reg_clk``
edge apart. The access is then completed with the values served before the reset, which is the
interface document's case of a core reset less than two ``reg_clk`` periods before ``reg_ack``
rises. The address, write data and write enable are held by the register side from the start of
an access until the core's acknowledge has been seen low again, and the read data is held by the
core while its acknowledge is high, so these buses are sampled only while they are stable.

Resets
------

Each reset is asserted asynchronously and released through a ``reset_sync`` in its own domain. The
top re-times ``rst_n`` for itself and once for each partition, next to that partition. In test mode
``reset_sync`` passes the reset pin straight through, so that scan controls every reset.

No ``reg_clk`` flip-flop is reset by ``rst_n``. A core reset that begins while the core is serving
an access drops the core's acknowledge but not its read-data register, which has no reset. The
register side keeps its request raised, so the core serves the request again after its reset. The
register side captures read data once, at the first ``reg_clk`` edge at which its synchronized
acknowledge is high, and holds it until the access ends. The minimum core reset of 100 ns is longer
than two ``reg_clk`` periods, so a capture of the first serve's data always ends before the core,
after its reset and the two-edge release and request synchronization, can load the read-data
register again.

Scan
----

Every flip-flop is on a scan chain. A partition has four chains, each ending in a lockup latch
(``sg13g2_dllrq_1``) at ``scan_out``. Top chain ``k`` (``k`` = 0 to 3) runs through the top's own
segment and then chain ``k`` of partitions 0 to 3 in order. Chain 4 holds the ``reg_clk``
flip-flops, so ``scan_in[4]`` and ``scan_out[4]`` are timed against ``reg_clk`` in both modes and the
other scan ports against ``clk``. Scan outputs are gated by ``scan_en``, so they are constant in ``func`` mode, and so are
partition 0's scan inputs, which the top's segment reaches through an AND with ``scan_en``. Each top
segment ends in a lockup latch placed beside the leaf buffer of its last flip-flop's clock. No chain
ends on the first stage of a synchronizer.

State re-initialization
~~~~~~~~~~~~~~~~~~~~~~~

An entry whose epoch differs from the current region's reads as the initial state (index 0, MPS
0, Qe 0x5601), so no region has to clear 1,024 words before it starts. Each engine counts the
regions that it codes in a 9-bit epoch ``E``, which is 1 in its first region after reset. Regions
whose palette leaves the engine unused do not advance its epoch and leave its words alone.

At the first window of a region, addresses ``2 (E mod 256)`` and ``2 (E mod 256) + 1`` of each bank
become due. A due address is settled by whichever comes first:

* a window of the region uses it, and is then written back with the region's epoch even when its
  state is unchanged,
* a port-B cycle that no write-back needs writes the initial state with the current epoch.

A use is recorded one edge before that window's read, so a re-initialization never overwrites a
word that the region has used. Up to three regions' pairs can be pending in bank 0. The engine
raises ``hold`` when a region starts while the previous region's pair is still due, and the bubbles
that follow settle it. In bank 1, of the earlier regions' pairs only the previous region's odd
address can still be pending, because a region's first five pixels never use bank 1 (context bit 9 is the pixel at ``x - 1`` two
rows up, outside the region) and region ends are at least four cycles apart, so its port B is free
in the cycle after each region start. The engine keeps no pending bits for the other bank-1 cases.
``make formal`` proves this on the engine as it was before those bits were removed, under the
partition's flow control and the template's geometry, and shows that without the geometry the bits
can be set.

Let ``R`` be the latest region whose pair is the address's pair, so ``E - R`` is at most 255. If
``R``'s pair is settled, the word's last write carries an epoch of at least ``R - 1``, since a
write-back of region ``R - 1`` can land after an early re-initialization. If it is not settled,
then ``E`` is at most ``R + 2`` and the pair of region ``R - 256`` was settled. The stored epoch
``S`` therefore satisfies ``E - 259 <= S <= E``, and ``S = E`` only if region ``E`` wrote the word.
Since 259 is less than 512, a 9-bit epoch never aliases. The clear after reset counts as a write
with epoch 0.

Flush
~~~~~

The flush of a region runs after the code cycle of its last pixel. SETBITS is registered one edge
after the code edge and the two BYTEOUTs with the final bytes one edge later. The final bytes
(pending byte, up to two BYTEOUT bytes, 0xFF and 0xAC) leave over the next three edges, two bytes an
edge at most, with ``stream_end`` on 0xAC. The next region's first byte needs at least 20 shifts,
because the first BYTEOUT only moves past the byte before the stream, and no sequence of ten
pixels gives more than 18 shifts. Since end-of-region windows are at least four cycles apart, a
flush never meets the next region's bytes or the next flush.

Chunk packer
------------

Each engine has its own chunk buffer of 16 data words, 8 chunk headers and 6 region numbers. The
engine's bytes go straight into their byte lanes of the data buffer. A chunk is closed after 16
bytes or at ``stream_end``. A region's number is stored at its first window when the engine codes
that region, and released when the region's last chunk is sent, so every chunk carries its own
region number after the next region has started. When both engines have whole chunks waiting, the
packer sends them alternately.

``ck_near_full`` rises when an engine holds more than 8 data words, more than 3 headers or more than
4 region numbers. The thresholds cover the worst case after the flag:

* the windows still in the engine pipelines and the four windows that can arrive after the flag
  (the top guarantees two), eleven in all, at two bytes each give 22 bytes,
* one flush adds 5 bytes, and a later region end inside that span gives fewer pixel bytes than its
  flush adds, because a region's first six pixels give no byte,
* 27 bytes fill at most 8 new data words and 5 new headers, and at most two region starts arrive.

The buffer sizes are therefore 8 + 8 words, 3 + 5 headers and 4 + 2 region numbers. Below the
threshold an engine holds one waiting full chunk and one open chunk, so ordinary text coding, far
below one byte per pixel, never raises the flag.

Front end
---------

Pixels are mapped to palette indices as each beat leaves the beat register, so the eight-beat
pixel FIFO holds two indices and two error flags a beat. A region's palette beats always arrive
after the previous region's last pixel beat, so one palette register serves, while the geometry is
double-buffered. Pixel errors are counted as the serializer issues each pixel.

The input takes one beat a cycle and the coder one pixel a cycle, so a stream of regions of ``P``
pixels with ``N``-color headers is limited by the input when ``P`` is less than ``2 (1 + ceil(N /
2))``. For nine colors that is 12 pixels, so the header beats cost no bubble to regions of 12
pixels or more, for any mix of palettes. The chunk merger and state re-initialization set further
limits, given in the interface document's Throughput section.

Rows of 16 pixels or fewer are held in a 31-pixel delay line of flip-flops with taps for rows
``y - 1`` and ``y - 2``, because an SRAM word written at the end of a short row is not readable in
time for the next row. Wider rows use the line buffer SRAM, which is read one word ahead for each of
the two rows.

The four window copies are separate registers so that each can be placed next to its partition's
corridor. The top holds a window with ``win_eor`` set until four cycles after the previous one.

Floorplan
---------

Utilization is the placed standard-cell area, with scan flip-flops and before the clock tree, over
the core area less the SRAM footprints. The outlines below are release 2.0's, fixed at 56% from the
cell area that is left once the tie cells are shared. Release 1.1's were 1,491.84 x 745.92 um and
3,055.68 x 1,841.34 um.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Derivation
   * - ``mqc_partition``
     - 1,468.32 x 734.16 um (1,077,981 um2)
     - 257,855 um2 of cells (240,464 um2 of logic with scan flip-flops, 5.4% for port and repair
       buffers, and 607 shared tie cells) at 56% over the core less 602,601 um2 of four SRAMs,
       at a 2:1 aspect ratio
   * - ``brechin_mqc``
     - 3,008.64 x 1,806.90 um (5,436,312 um2)
     - two partitions and three 24 um channels wide, two partitions, a 290.22 um spine and two
       channels of 24 and 24.36 um tall

The partition's floorplan script finds the tallest die on the snapping grid (1.68 um in y and
3.36 um in x, so that a mirrored copy keeps the top's track grid) whose core, less the SRAMs, holds
the estimated cell area at 56% or more. The core keeps a 2.52 um margin, with rows of 3.78 um and
sites of 0.48 um. The buffer allowance and the tie count per pin were measured at detailed
placement in run r12e. The lower bounds, two SRAMs of 685.49 um side by side with the 40 um
corridor (708.01 um tall) and two SRAM rows with a 200 um channel, do not bind. Run r12e measured
56.1% at detailed placement, within the 56.0% to 56.9% that ``make utilization`` and the CI
floorplan check require. One grid step lower (732.48 um, 56.5%) left three SRAM inputs beyond
their tie distance in the crowded corners beside the SRAMs.

A partition's SRAMs form two rows. The north row (bank 0 of each engine, orientation R0) is flush
with the north core edge and the south row (bank 1, orientation MX) with the south edge, so every
SRAM pin edge faces the central channel, where the engines' logic is placed. Engine 0 owns the
western pair and engine 1 the eastern pair. The ports enter through a corridor of 40 um between the
north SRAMs, on Metal2 and Metal4 at one-track spacing. The corridor has no rows, because cells and
supply vias in it left the port wires no room. The strips of about 22 um of rows between the outer
SRAMs and the core edge reach the channel only along their own length, so global placement fills
them to 30% at most. Filled like the channel, they overflowed global route (1,158 overflows in run
r12a).

Tie cells
~~~~~~~~~

Every flip-flop without a reset needs a tie cell on its reset pin, because the kit has no scan
flip-flop without one, and every unused SRAM input is tied (BIST inputs, port A's data and mask,
port B's read enable, the delay selects). In release 1.1 each tied pin had a tie cell of its own:
3,156 in a partition (8.2% of its cell area) and 1,672 at the top. A tie cell now serves a group of
nearby pins of one kind. The flow forms the groups after global placement and places each tie at
the median of its group, outside any keep-out. After detailed placement a load that legalization
left out of reach moves to a nearer tie with a free load, or gets a new tie, held on the nearest
free row site outside the partial blockages. Where no site within reach is free, as in front of an
SRAM's data pins, where its capture registers stand since release 3.0, the new tie takes a site that
only movable cells hold, and legalization moves them. Once every load is within reach the ties are
fixed in place, so that the later repairs move their neighbours instead. The same pass runs again
after the repairs at global route.

.. list-table::
   :header-rows: 1

   * - Bound
     - Value
     - Derivation
   * - fanout
     - 8 pins
     - Liberty's default fanout limit, which sign-off applies to every driver. The SDC sets none.
   * - distance from the tie to a pin
     - 9.2 um for each fF of the pin's input capacitance (slow corner)
     - A neighbour's edge couples into the tie net through its wire's side capacitance, 53% of a
       Metal2 or Metal3 wire's 0.17 to 0.18 fF/um. To keep such a glitch below a third of the
       supply, the wire may hold at most 1.69 times the pins' capacitance, which a star of branches
       meets when each branch is at most 1.69 / 0.183 = 9.2 um per fF of its pin. The tie's output
       device is about ``sg13g2_inv_1``'s (4.3 kohm at the slow corner), so the net settles again
       within about 0.3 ns.
   * - distance to a partition pin (top)
     - 100 um
     - The partition's pins sit behind the 30 um fan-out strip in front of its corridor, and carry
       the partition's own wire (49 fF on ``part_id[1]`` in its timing view).

A flip-flop reset pin (4.8 fF) may lie 44 um from its tie, an SRAM input 24 to 130 um. Antenna
diodes have no gate and no distance. In run r12e a partition's 3,156 tied pins share 604 tie cells
and the top's 1,672 share 378. The flip-flops are ``sg13g2_sdfrbpq``, which has no inverted output,
so no flip-flop carries an unused Q_N. CI's floorplan check and ``make check-ties`` hold every tie
net to the rule, and ``make check-ties-bad`` shows the check failing on a copy with one tie net of
14 pins and one tie moved 200 um.

Top
~~~

At the top the lower row of partitions (0 and 1) is placed R0 and the upper row (2 and 3) MX, so
that every partition's ports face the spine. The line buffer SRAM and the input stage lie at the
west end of the spine, the register block in the middle, and the merger and output FIFO SRAM at the
east end. The register port's pins are on the south edge in three groups, each below a vertical
channel, and each 24 um channel has 50 Metal2 and 50 Metal4 tracks for its 27 wires.

Both top SRAMs sit along the spine's upper edge, a 5 um halo from the die edge, with their pins
facing down into the logic. Each SRAM blocks Metal1 to Metal4 only, so the nets that pass it run
over it on Metal5, between the SRAM grid's straps (2 um wide, 3 um apart, on a 20 um pitch, which
leaves about 270 tracks over an SRAM). Release 1.1 kept a 73 um band below the SRAMs for 121 nets
on Metal3 instead. Without that band the spine is set by its cells, not by the SRAMs (219.77 um tall
with the halo 224.77 um). The spine's cells as placed are estimated at 210,311 um2 (the synthesized
netlist with scan flip-flops, 5% for buffers, and the shared ties). At 40% of the spine's rows, with
the SRAMs, their halo and the four 30 um fan-out strips in front of the partitions' corridors kept
out, they need 282.05 um, so 75 rows of 3.78 um. At 45% (70 rows) the 40 um of rows below the SRAMs,
which also hold the input stage and serve the west and east edge pins, were 66% full after repair,
and global route overflowed below the line buffer (run r12a).

The global router works in 7.2 um tiles from the die origin. A partition edge less than 4.5 um into
its tile leaves that tile no track outside the partition, and the ports there cannot be reached, so
the upper row moves up a track at a time until its edge is 4.5 um in (runs r12b and r12c overflowed
at the upper corridors with the edge 0.54 and 2.64 um in). With a 1 um gap on each side of the rows
the spine is 290.22 um tall. The SRAMs stand at the die edges rather than in line with the
partitions, which leaves 55 um between each SRAM and the upper partition's ports beside it.

The partition's abstract carries no antenna values, so the top's wires on a partition's pins are
checked against none of the partition's gates or drivers. A diode stands outside the partition
beside each partition input, and beside each top gate that a partition output drives, on a row
site within 10 um of the gate's pin, so that the router joins the two on the lowest layers. Where
no free site is that near, the diode takes a site that only movable cells hold and is fixed there,
and legalization moves those cells. Placement, the repairs at global route and the ECO keep this
rule (flow/top/partition_diodes.tcl), and `make check-diodes` holds the top's final layout to it.
In run r12 the legalizer had moved such diodes up to 49 um from their gates, and the strict reading
of the antenna rules, in which a diode counts only where the layers evaluated so far join it to
the gate, found data_q[37]/D at a ratio of 243.5 against the 220 that may stand: its diode, 47 um
away, joined it only through Metal4 and Metal5, after the partition's own Metal4 corridor wire.

Power
-----

The partition grid has Metal1 rails, Metal5 horizontal straps that also cross the SRAMs' Metal4
supply pins, and TopMetal1 vertical straps, which are its supply pins. The TopMetal1 straps come in
VDD and VSS pairs, 4 um wide and 6 um apart, on a pitch of about 60 um (60.065 um in release 2.0).
The pitch is chosen so that one pair lies in the middle, in the 40 um gap between the southern
SRAMs, and one in each strip between an outer SRAM and the core edge, since the short rows there
reach no other strap. Below the corridor the middle pair's via stacks to the rails are left out for
20 um, because the port wires need every Metal2 and Metal4 track there (global route overflowed at
the corridor's mouth in run r12a). Those rails belong to full-width rows that the other straps
feed. The top adds TopMetal1 straps
in the spine and channels and TopMetal2 horizontal straps over the whole die, joined to the
partitions' TopMetal1 pins by vias. TopMetal2 carries only power. Its straps are 10 um wide, with
VDD and VSS 5 um apart in pairs on a 100 um pitch, which keeps the 5 um spacing that the kit
requires between lines wider than 5 um that run side by side for over 50 um. For the same reason
as below the partition's corridor, the top's grid has no via or pad inside the four cell-free
fan-out strips in front of the corridors (168 in release 2.0): a TopMetal1 strap ending in partition
0's strip dropped a 5.6 um stack to the rails 4.4 um above the corridor's westmost ports, and the
router kept two shorts between those port nets (run r13). The static IR-drop
limit of 3% per rail is shared as 1.5% inside a partition and 1.5% at the top.

Verification
------------

The top-level testbench drives the ports of ``brechin_mqc`` and checks every chunk against its own
model of the interface document. The sign-off command runs it on the RTL and on the netlists, and
there it may not reach inside the design. The state loop is internal, so its figure comes from a
separate build of the same testbench, ``make state-loop``.

Seeds and start values
~~~~~~~~~~~~~~~~~~~~~~

The sign-off command runs each test once, at bench seed 1 and from Verilator's default start
values. ``make bench-seeds`` runs every test of the sign-off bench on the RTL at bench seeds 1 to 8
(``+seed=N``), and at seed 1 from all ones (``+verilator+rand+reset+1``) and from random start
values at three simulator seeds (``+verilator+rand+reset+2 +verilator+seed+N``), 120 runs in all.
It fails on any run that does not end with BENCH PASS within 300 s, and prints each run's name
and result. ``make bench-seeds-bad`` applies a patch from the test cases that restores an earlier
precondition of the order test to a copy of the testbench, and passes only when the same check
then fails on order runs.

A flip-flop with an asynchronous reset is modelled in the RTL by a process that acts on the falling
edge of its reset. From a random start, a reset synchronizer's output can be low from time zero,
so the power-up reset gives it no falling edge, and a flip-flop behind a closed clock gate keeps
its start value (the event counters of the register block did). The silicon clears it, since the
reset is level-sensitive. The sign-off command's gate-level models also act on a start event at
time zero, which is why its gate simulation from random starts never showed this. The testbench
therefore runs both clocks for three periods with both resets released before the power-up reset,
so that every synchronized reset falls, and keeps the design's assertions off until then.

Epoch wrap
~~~~~~~~~~

The epoch test of the sign-off bench repeats its region contents every 256 regions, so a word that
a region changes is written again 256 regions later and never waits long enough to alias. A second
testbench, ``brechin_mqc_wrap_tb`` (``tests/brechin_mqc_wrap_tb.sv``), checks the wrap itself. For
each of the eight engines it codes a source region at the engine's epoch ``s``, leaves every word
that the source changed unused for the engine's next 511 regions, and then codes an exact copy of
the source under another palette at epoch ``s + 512``. Every chunk is checked against the
reference model, which codes each region from initial states, so a word taken as current in the
copy changes its bytes. A source region has both addresses of its own pair stamped into it in both
banks, and is accepted only when every stamped word ends changed and shows alone in the copy's
bytes, and when each class of word (bank 0 and bank 1, even and odd address) has such a word. The
filler regions are single background pixels, which use only context 0, in the palette sizes that
bring each copy to its exact epoch. A ninth pair, for mask 1, has one-row fillers in which every
pixel is the LPS of its context (contexts 0 to 3), so that port B of bank 0 carries a write-back in
every cycle and at each region start. At seed 1 a run codes 1,089 regions in 24,799 cycles.

The sign-off command runs it at both levels as an extra bench at seeds 1 and 2, where it counts
for coverage and mutants but not at a release. ``make bench-wrap`` runs it on the RTL at the 12
seeds and start values of ``make bench-seeds``. ``make bench-wrap-bad`` builds a copy of the engine
in which bank 0's pending bits for the current region's pair are cleared whenever bank 0
re-initializes any address or picks that pair, so that its odd address keeps an old epoch, and
passes only when every run then fails on a copy's own verdict::

   BENCH FAIL: mask 8: check region 568 at epoch 515 differs from its coding from initial states; region 3 at epoch 3 coded the same plane

The bench does not cover back-pressure, register accesses or resets, and only mask 1 meets a busy
port B. The copy's own pair is the source's, so the copy's due re-initialization may write those
words before the copy uses them, and a missed re-initialization in region ``s + 256`` then does not
show on them. The other changed words do not depend on that order. A copy of the engine that marks
bank 1's odd address settled while its port B is busy passed it in a trial run outside the
repository. The argument under State re-initialization (port B of bank 1 is free in the cycle after
each region start) suggests that no port can show that copy, but this has not been proved.

State loop
~~~~~~~~~~

``make state-loop`` builds the testbench with Verilator, adds a bind file that attaches probes to
the window inputs of every partition and to port B of every state bank, and runs the sustained
workload (``+test=workload +state_loop``) at 8.000 ns. For each engine the monitor replays the
windows captured at the partition port through a model of the probability states and A, and
matches every port-B write of a changed state to the window that changed it, by bank, address,
state index and MPS. A write that no window of the last 12 edges explains, a changed state that is
not written within 12 edges and a Qe that does not belong to the written index all fail the run.
Writes of index 0 are not matched, because the clear, the re-initializations and the first use of
a due address write the initial state, and no transition leads to index 0.

The figure ``state_loop_cycles`` is the largest number of edges from a window's capture to the
write of its state. The target passes when the run ends with BENCH PASS and the figure is 5 or
less. ``make state-loop-netlist`` runs the same on the signed-off layout netlists of both levels,
with cell models read from the kit's Liberty. The probes bind to the partition ports and the SRAM
macros, which the netlists keep. ``make signoff`` runs both and fails when either prints a figure
over 5 or none. A check of the reading itself rejects three cases from the test cases: a count of
6, no figure and a figure it cannot read.

``make state-loop-late`` applies a patch from the test cases that delays port B of every state
bank by one edge to a copy of the RTL, and passes only when the same run fails in the monitor. It
reported the first write-back of the run 6 edges after its window::

   BENCH FAIL: 2628.192 ns, cycle 302: state loop: partition 0 engine 0 bank 0 address 0 written back 6 edges after its window was captured, limit 5
