r12a: first smaller outlines, partition strips and the top spine
=================================================================

Trial runs of release 2.0's floorplan to global route, from the working tree of 2315391 with the
changes of this series. The partition ran at four threads. The top ran at eight threads on timing
views of the placed partition (``PART_VIEWS_FROM=place``), which is enough to judge congestion but
not the top's timing. Every trial used the release 1.1 netlists.

Ties shared after global placement at a fanout of 8 and a distance of 25 um, then 30 um, took the
partition from 3,156 tie cells to 1,121 and 833. The outline script then derived 734.16 um, and a
TopMetal1 pair was placed in each strip between an outer SRAM and the core edge. Global route of
the partition failed::

   Metal4           89720          9953           11.09%             1 /  3 / 321
   Metal5          133202         15393           11.56%             2 /  1 / 660
   Total           384732        110375           28.69%             6 /  7 / 1158
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow lay in the strips (x below 100 um and above 1,300 um). The strips had shrunk from about
38 to 26 um and kept 21.9 um of rows, which the placer filled with about 650 cells each, and the
strap pair took 8 um of their upright tracks. Two variants were routed side by side: strips blocked
whole, and strips limited to 30% by a partial placement blockage. Both left 2 overflows at the
corridor's mouth, where the middle strap pair's via stacks took the port wires' tracks. With those
stacks left out for 20 um below the corridor both routed with 0 overflows:

.. list-table::
   :header-rows: 1

   * - Variant
     - Overflow
     - WNS before repair (ns)
     - WNS, hold after repair (ns)
     - Wire length (um)
   * - strips blocked
     - 0
     - -0.73 (TNS -42.36)
     - +0.09, +0.10
     - 1,035,093
   * - strips at 30%
     - 0
     - -0.43 (TNS -12.87)
     - +0.10, +0.08
     - 1,038,837
   * - release 1.1 (r11)
     - 0
     - -0.54 (TNS -17.92)
     - +0.09, +0.10
     - 1,058,724

The strips at 30% were kept. The legalizer moved tie cells 4 um at the median from the place that
the grouping gave them, 9 um at the 95th percentile and up to 215 um, so the grouping's own
allowance could not hold the distance (r12d).

The top, with a spine sized for its cells at 45% (70 rows, 267.12 um), failed global route with 155
overflows after five rounds (149 after ten), 87 of them in the 40 um of rows below the line-buffer
SRAM. Those rows, which also hold the input stage and serve the west edge pins, were 66% full after
repair (release 1.1 had 73 um there). A spine at 40% followed (r12b).
