r18: release 2.0's layouts timed at 8.000 ns
============================================

Run r18 timed the routed layouts of run r17 (release 2.0, commit ad29b0a, built for 8.695 ns) at
the 125 MHz period of release 3.0, with the SDCs of commit bbbd262 (``clk`` at 8.000 ns, every other
constraint unchanged) and every margin in: ``func`` mode at the slow corner, 260 ps of setup
uncertainty, 5% derates, propagated clocks and sign-off's extracted parasitics of run r17. ``make
path-classes COUNT_BUILD=<r17's build>`` sorts every setup endpoint below 1.5 ns of slack by the
class of path that ends there and reports the worst path of each class with its logic cells,
buffers and Manhattan wire. It reads the flow platform's standard-cell views, as sign-off does, and
gives run r17's sign-off slack exactly when timed at 8.695 ns (+0.331 ns on the partition). The
kit's copy of the same views, which the flow builds with, is slower: the same path reads +0.073 ns
with it.

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Endpoints below 1.5 ns
     - Failing
     - Worst (ns)
     - TNS (ns)
     - Logic cells, buffers, wire (um)
   * - partition
     - engine state loop (edge 4)
     - 188
     - 35
     - -0.364
     - -3.524
     - 17, 11, 1,281
   * - partition
     - engine SRAM read data
     - 128
     - 0
     - +0.098
     - 0
     - 0, 0, 57
   * - partition
     - other engine paths
     - 24
     - 0
     - +0.085
     - 0
     - 15, 7, 652
   * - partition
     - chunk packer
     - 2
     - 0
     - +1.406
     - 0
     - 6, 6, 349
   * - top
     - line-buffer SRAM read data
     - 64
     - 64
     - -0.610
     - -22.855
     - 0, 2, 422
   * - top
     - line buffer and window former
     - 35
     - 8
     - -0.460
     - -1.650
     - 4, 8, 1,406
   * - top
     - merger and output FIFO
     - 27
     - 1
     - -0.356
     - -0.356
     - 13, 7, 1,633
   * - top
     - output FIFO SRAM read data
     - 32
     - 19
     - -0.335
     - -2.217
     - 0, 1, 404
   * - top
     - other top paths
     - 21
     - 1
     - -0.240
     - -0.240
     - 6, 0, 1,315
   * - top
     - input stage
     - 91
     - 2
     - -0.195
     - -0.265
     - 14, 4, 640
   * - top
     - pixel input port
     - 13
     - 2
     - -0.109
     - -0.199
     - 7, 2, 1,702
   * - top
     - coded output and ``out_ready``
     - 16
     - 0
     - +0.043
     - 0
     - 4, 5, 1,469
   * - top
     - line-buffer SRAM inputs
     - 6
     - 0
     - +1.168
     - 0
     - 7, 6, 1,402
   * - top
     - register block
     - 1
     - 0
     - +1.470
     - 0
     - 1, 7, 1,841

No endpoint of the partition boundary, of the engines' SRAM inputs or of the output FIFO's SRAM
inputs came within 1.5 ns.

The state loop's worst path crosses the bank select first. Context bit 9 reaches the 32-bit bank
multiplexer through five placement buffers, and one of the multiplexer's gates is a unit-size
``nor2b`` on 85 fF::

   0.42    2.11 ^ g_engine[1].u_engine.code_context[9]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.28    2.39 ^ fanout7707/X (sg13g2_buf_2)
   0.31    3.74 ^ place7166/X (sg13g2_buf_1)
   0.88    4.76 ^ _14973_/Y (sg13g2_nor2b_1)
   0.24    6.24 ^ _15403_/Y (sg13g2_nand2_1)
   0.30    8.04 ^ place6672/X (sg13g2_buf_1)
   0.00    9.32 ^ g_engine[1].u_engine.coder_c[25]$_DFF_P_/D (sg13g2_sdfrbpq_1)
          -0.36   slack (VIOLATED)

From ``_15403_`` (the late selection by the exchange and the shift of A - Qe) six more unit-size
buffers in series take 1.80 ns. At 8.695 ns the path had +0.331 ns, so the flow's repair never
acted on it.

Both SRAM read classes have the same cause: the SRAM's clock arrives after its capture registers'
clock. The capture registers sit behind clock gates, whose clock pins the tree builder balances
against the registers, so a gated branch is early by about a gate and a buffer::

   3.47    3.47   clock network delay (propagated)
   0.00    3.47 ^ u_front.u_window_former.u_line_buffer.u_sram.u_macro/A_CLK
   6.93   10.40 ^ u_front.u_window_former.u_line_buffer.u_sram.u_macro/A_DOUT[7]
   0.20   10.59 ^ sram_output_buffer_4/X (sg13g2_buf_4)
   0.27   10.86 ^ wire2736/X (sg13g2_buf_4)
   2.86   10.86   clock network delay (propagated)
          -0.61   slack (VIOLATED)

In the partition the SRAM's clock came 0.38 ns after its read-word registers' (1.82 against 1.44 ns),
with +0.098 ns left. The window former's failing endpoints are clock-gate enables, whose clock
arrives about 0.9 ns before the registers' (2.38 against 3.28 ns), behind chains of unit-size
buffers. The merger's path ends in a unit-size ``xor2`` on a long wire.

Decided, in the specification's timing section: the bank-word selects decoded at edge 3 with an
epoch check and a Qe shift on each bank word (commit 80e4800), the SRAM clocked from the net ahead
of its capture registers' clock gate and the capture registers placed at the data pins at both
levels (commit 26e1bea), and timing repair at the new period for the other classes. Not checked in
this run: hold, the ``shift`` mode and the fast corner, which the period does not change.
