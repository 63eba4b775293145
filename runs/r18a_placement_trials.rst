r18a: placement trials at 8.000 ns
==================================

Two working builds took both levels through placement at 8.000 ns, the partition at four threads
and the top at eight, with the top built on views of the placed partition (``PART_VIEWS_FROM=place``).
Their figures are the flow's own, on the kit's standard-cell views and placement estimates, which
read a path of the code cycle about 0.26 ns slower than sign-off does (run r18).

Working build t30 (commit bbbd262) changed only the period. The flow's repair at detailed placement
closed the partition, and the top, which has no timing repair before its clock tree, placed at
-0.595 ns, with unit-size gates on long wires in the merger and the read-data nets of both SRAMs
at the top of its list::

   place_detail: utilization 56.3% (258779 um2 of cells, 1062164 um2 of core less 602601 um2 of memories)
   worst slack max 0.25
   place: default setup WNS -0.595 ns TNS -0.751 ns, hold WNS -0.626 ns TNS -23.032 ns

Working build t31 added the bank-word selects of commit 80e4800, and then, from the partition's
global placement on, the SRAM clock rule and the capture-register placement of commit 26e1bea.
The code cycle's worst path now starts at the epoch compare instead of context bit 9, and the
partition placed with 0.20 ns more than t30::

   place_detail: utilization 56.4% (258998 um2 of cells, 1062164 um2 of core less 602601 um2 of memories)
   worst slack max 0.45
   place_global: 0 buffers removed, 128 SRAM capture registers placed beside their data pins
   cts: g_engine\[0\].u_engine.u_bank0.u_macro clocked from clknet_leaf_12_clk (depth 6, clkbuf_leaf_12_clk), 32 capture registers on 1 gate nets
   worst slack max 0.24

At the top both SRAMs took their clock from the delay chain ahead of their capture registers' gate,
0.57 ns before the mean arrival at the top's flip-flops, and the repair after the tree closed the
top with more margin than release 2.0 had at that stage at 8.695 ns (+0.139 ns in run r17)::

   place: 0 buffers removed, 96 SRAM capture registers placed beside their data pins
   cts: u_front.u_window_former.u_line_buffer.u_sram.u_macro clocked from delaynet_165_clk (depth 31, delaybuf_165_clk), 64 capture registers on 1 gate nets
   cts: slow clk at 2172 flip-flops mean 4.409 ns, from 3.684 to 4.706
   cts: slow SRAM clock pins u_front.u_window_former.u_line_buffer.u_sram.u_macro/A_CLK 3.839, ...
   repair: slow setup WNS 0.197 ns TNS 0.000 ns, hold WNS 0.075 ns TNS 0.000 ns
   repair: fast setup WNS 2.073 ns TNS 0.000 ns, hold WNS 0.048 ns TNS 0.000 ns

.. list-table::
   :header-rows: 1

   * - Stage (flow's figures, slow corner)
     - r17 at 8.695 ns
     - t30 at 8.000 ns
     - t31 at 8.000 ns
   * - partition, detailed placement
     - +0.26
     - +0.25
     - +0.45
   * - partition, after the tree and repair
     - +0.17
     - --
     - +0.24
   * - top, placement (no repair)
     - +0.115
     - -0.595
     - -0.635
   * - top, after the tree and repair
     - +0.139
     - --
     - +0.197

Release 2.0 lost no slack from the partition's detailed placement to its sign-off (+0.26 to +0.331
ns) and 0.054 ns from the top's repair stage to its sign-off (+0.139 to +0.085 ns). Both t31
figures leave more than that, so the release run's flow went on to routing (run r19). Neither
trial routed or ran sign-off.
