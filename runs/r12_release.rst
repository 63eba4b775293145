r12: release run of release 2.0
===============================

The release driver (``make signoff SIGNOFF_FLAGS=--record``, then ``make handoff``,
``make handoff-readback``, ``make release``, ``make cell-counts``, ``make port-clock`` and
``make hold-cells``) ran in a fresh clone with build/ linked to an empty folder, in an environment
holding only PATH, HOME, PDK_ROOT, FLOW_HOME and PYTHON_EXE, the partition at four threads and the
top at eight. It did not run through at one commit:

* It started at af299d7 and was stopped at the top's global route (run r12g, -1.95 ns).
* The clone was moved to 9ca11b4 and ``make signoff`` started again. Every stage whose inputs
  were unchanged was kept by its content stamp: synthesis, the partition's whole flow and the top
  up to its clock-tree repair. The partition signed off again, and the top failed sign-off on one
  clock pin: ``slew/func/typ_1p20V_25C 572.19 ps (at most 150), u_merger.u_fifo.queue_0[8]$_DFF_P_/CLK``.
  The tree builder had put that FIFO register, 650 um from the rest of its group, on the group's
  leaf.
* The clone was moved to a6f78ec, whose ECO moved every clock pin over 300 um from its buffer to
  a copy of that buffer. It also moved the tree's own buffers (33 copies), and was stopped. At
  fc09e70 the bad copy of ``make check-ties-bad`` frees the tie that it moves, since ties are now
  fixed in place, and that check and the checks that need no top layout ran there.
* The clone was moved to a8f9747, where the rule moves only register and clock gate pins (24
  buffer copies in this layout). ``gds-top``, ``signoff-top SIGNOFF_FLAGS=--record``, the
  remaining project checks and the hand-off and release steps ran there one by one.
  ``signoff-partition SIGNOFF_FLAGS=--record`` ran again on the unchanged partition to renew its
  rows of runs/signoff.csv. The ECO of that ``gds-top`` ran twice at the same time in the same
  build folder (a ``make signoff-top`` left from the stopped attempt), from the same database with
  the same script and thread count, and both runs reported the same edits (24 clock buffers split,
  95 cells added or resized, 168 nets routed again).

Sign-off::

   SIGNOFF PASS mqc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS brechin_mqc: 30 passed; not applicable: frozen, rebuilt, faults, record

The project checks all passed but one: ``make antenna-strict`` found two gate polygons of
``data_q[37]/D`` at an antenna ratio of 243.5, over the 220 that may stand::

   antenna_strict: over 220: brechin_mqc polygon: (2295.31,773.57;2295.31,774.31;2295.44,774.31;2295.44,773.57) ratio 243.5 (Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)

The gate is a top boundary register's data input, on the net that partition 1's ``ck_data[5]``
drives, with one diode beside it. The top routes that net on Metal2 to Metal5 (17 um on Metal4 and
28 um on Metal5), where release 1.1 used only Metal2 and Metal3, so the partition's own Metal4 wire
in the corridor counts towards the gate's ratio from Metal4 up. The miss stands in signoff/pending.

Release 2.0 against release 1.1 (run r11):

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - partition die
     - 1,491.84 x 745.92 um (1,112,793 um2)
     - 1,468.32 x 734.16 um (1,077,982 um2)
   * - top die
     - 3,055.68 x 1,841.34 um (5,626,546 um2)
     - 3,008.64 x 1,806.90 um (5,436,312 um2)
   * - spine
     - 301.14 um, 79 rows
     - 290.22 um, 75 rows
   * - partition utilization at detailed placement
     - 56.1%
     - 56.1%
   * - ties, partition and top
     - 3,156 and 1,672
     - 604 and 380
   * - hold cells, partition and top
     - 538 and 883
     - 497 and 971
   * - flow buffers, partition and top
     - 1,792 and 1,925
     - 1,761 and 1,974
   * - placed cells and area, partition
     - 18,958, 307,847 um2
     - 16,328, 288,334 um2
   * - placed cells and area, top
     - 13,272, 278,561 um2
     - 12,218, 272,730 um2
   * - WNS (slow): partition, top, flat
     - +0.504, +0.414, +0.504 ns
     - +0.331, +0.069, +0.062 ns
   * - hold (fast): partition, top, flat
     - +0.099, +0.090, +0.090 ns
     - +0.054, +0.074, +0.057 ns
   * - power, top and partition
     - 85.57 and 18.18 mW
     - 85.76 and 18.11 mW
   * - static IR drop, partition and top
     - 0.043% and 0.64%
     - 0.033% and 0.196%
   * - detailed routing, partition and top
     - 1,280 and 2,022 s
     - 1,435 and 2,616 s

The nets over the top SRAMs on Metal5 were 14 over the line buffer and 7 over the FIFO
(``make sram-crossings``), and sign-off's timing, slew and capacitance checks passed on them with
the rest. ``make release`` gave SIGNOFF PASS at both levels (30 and 31 checks) before
signoff/pending got its row; it does not run the project's strict antenna check. A second diode at
every top gate that a partition output drives was tried in a copy of the build (167 diodes, 332 nets
routed again in the ECO) and stopped before its antenna check for lack of time, so it is not in
the flow.

