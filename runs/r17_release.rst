r17: release run of release 2.0 at ad29b0a
==========================================

The release driver (``make signoff SIGNOFF_FLAGS=--record``, then ``make handoff``,
``make handoff-readback``, ``make release``, ``make cell-counts``, ``make port-clock`` and
``make hold-cells``) ran in a fresh clone of commit ad29b0a with build/ linked to an empty folder, in
an environment holding only PATH, HOME (an empty folder), PDK_ROOT, FLOW_HOME and PYTHON_EXE, the
partition at four threads and the top at eight, from 11:19 to 13:00 UTC. It ran through at
that one commit, with signoff/pending empty.

Sign-off::

   SIGNOFF PASS mqc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS brechin_mqc: 30 passed; not applicable: frozen, rebuilt, faults, record

``make signoff`` gave 21 of 21 steps passed: ``bench-seeds-bad``, ``bench-seeds``, both levels'
sign-off, ``state-loop``, ``state-loop-netlist``, ``formal-scan-out-gate``, ``flat-timing``,
``model-timing``, both scan shift simulations, ``reset-xcheck``, ``tm2-spacing``, ``antenna-strict``,
``utilization``, ``check-ties``, ``check-ties-bad``, ``check-diodes``, ``check-diodes-bad``,
``formal`` and ``model``::

   antenna_strict: 0 gate polygons over the rule, 0 above 220
   check_diodes: build/brechin_mqc/final.odb, 167 gates driven by a partition, farthest passing diode 9.6 um (limit 10.0), 0 failed
   check_ties: build/mqc_partition/final.odb, 0 failed
   check_ties: build/brechin_mqc/final.odb, 0 failed
   utilization: 56.1%
   scan_shift: 4 passed, 0 failed   (partition)
   scan_shift: 5 passed, 0 failed   (top)

The partition's layout and figures are run r12's and r16's. The top's layout up to its detailed
route is run r16's; its ECO gave each far group of clock pins its own buffer copy, and its figures
equal those of working run t17 (setup +0.084844 ns, hold +0.066599 ns), which ran the same ECO on
r16's routed top. ``make handoff`` and ``make handoff-readback`` passed, and ``make release`` gave::

   SIGNOFF PASS mqc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS brechin_mqc: 31 passed; not applicable: frozen, rebuilt, faults

``make cell-counts`` and ``make hold-cells`` gave the tables in the README (604 and 379 ties, 497 and
961 hold cells, 1,761 and 1,972 flow buffers).

Flat timing and the timing models (ns):

.. list-table::
   :header-rows: 1

   * - Figure
     - flat
     - timing models
   * - setup, slow (the top's SRAM path)
     - +0.078
     - +0.085
   * - hold, fast
     - +0.058
     - +0.068
   * - setup across the boundary, slow (reset recovery)
     - +2.811
     - +2.776
   * - hold across the boundary, fast
     - +0.157
     - +0.158
   * - hold across the boundary, slow
     - +0.612
     - +0.599

Across the boundary the models are within 35 ps of flat timing, on the safe side but for 1 ps of
fast-corner hold. The flat setup figure is the top's own SRAM path, 7 ps below sign-off's; the flat
fast-corner hold lies inside a partition.

Release 2.0 against release 1.1 (run r11):

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r17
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
     - 604 and 379
   * - hold cells, partition and top
     - 538 and 883
     - 497 and 961
   * - flow buffers, partition and top
     - 1,792 and 1,925
     - 1,761 and 1,972
   * - placed cells and area, partition
     - 18,958, 307,847 um2
     - 16,328, 288,334 um2
   * - placed cells and area, top
     - 13,272, 278,561 um2
     - 12,223, 272,639 um2
   * - WNS (slow): partition, top, flat
     - +0.504, +0.414, +0.504 ns
     - +0.331, +0.085, +0.078 ns
   * - hold (fast): partition, top, flat
     - +0.099, +0.090, +0.090 ns
     - +0.054, +0.067, +0.058 ns
   * - clock slew, top
     - 120.3 ps
     - 98.5 ps
   * - power, top and partition
     - 85.57 and 18.18 mW
     - 85.77 and 18.11 mW
   * - static IR drop, partition and top
     - 0.043% and 0.64%
     - 0.033% and 0.205%
   * - detailed routing, partition and top
     - 1,280 and 2,022 s
     - 1,902 and 656 s
