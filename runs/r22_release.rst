r22: release run of release 3.0 at b03ab33, signed off at both levels at 8.000 ns
================================================================================

The release driver (``make signoff SIGNOFF_FLAGS=--record``, then ``make handoff``,
``make handoff-readback``, ``make release``, ``make cell-counts``, ``make port-clock``,
``make hold-cells``, ``make sram-crossings`` and ``make path-classes``) ran in a fresh clone of
commit b03ab33 with build/ linked to an empty folder, in an environment holding only PATH, HOME (an
empty folder), PDK_ROOT, FLOW_HOME and PYTHON_EXE, the partition at four threads and the top at
eight, from 19:06 to 20:39 UTC. It ran through at that one commit, with signoff/pending empty, and
every step returned 0.

Sign-off at 8.000 ns, with the project's goal of a period of at most 8.0 ns at both levels::

   SIGNOFF PASS mqc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS brechin_mqc: 30 passed; not applicable: frozen, rebuilt, faults, record

``make release`` gave::

   SIGNOFF PASS mqc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS brechin_mqc: 31 passed; not applicable: frozen, rebuilt, faults

``make signoff`` passed 21 of 21 steps in 4,931 s. ``bench-seeds`` passed 120 of 120 and
``bench-seeds-bad`` failed the order runs at seeds 2, 3, 4, 5, 6 and 8 as it must. The state loop
stayed within 5 edges on the RTL and on both netlists, and ``formal`` passed with every bad input
failing. From the project's checks::

   check_diodes: build/brechin_mqc/final.odb, 167 gates driven by a partition, farthest passing diode 9.6 um (limit 10.0), 0 failed
   check-diodes-bad: the broken copy fails once, as it must
   antenna_strict: 4 gate polygons over the rule, 0 above 220
   check_ties: build/mqc_partition/final.odb, 0 failed
   check_ties: build/brechin_mqc/final.odb, 0 failed
   utilization: 56.4%
   scan_shift: 4 passed, 0 failed   (partition)
   scan_shift: 5 passed, 0 failed   (top)

The partition equals run r21's: its sign-off report differs only in run times and folder names,
and the figures recorded by ``--record`` are the same. The top's stages up to the ECO repeated r21,
the full global route after the incremental route's overflow included::

   route_global: incremental route after ties stopped (GRT-0116), routed again in full
   route_global: slow setup WNS 0.136 ns TNS 0.000 ns, hold WNS 0.202 ns TNS 0.000 ns

In the ECO the diode rule was checked after each legalization, and the second legalization left no
gate without its diode, as in working run t21::

   partition_diodes: 1 gates without a diode within 10.0 um, 1 diodes placed, 0 of them on a site that movable cells held
   partition_diodes: 1 gates without a diode within 10.0 um, 1 diodes placed, 0 of them on a site that movable cells held
   partition_diodes: 0 gates without a diode within 10.0 um, 0 diodes placed, 0 of them on a site that movable cells held

The top's worst setup path is again ``u_front.pixel_column[2]`` to
``u_flow_control.window_pixels[9]``, now +0.054 ns against r21's +0.058 ns, since the ECO's cells
stand a few sites apart from r21's. Its worst hold is +0.038 ns at the fast corner. The flow's own
final report read the top at -0.050 ns on the kit's standard-cell views, as in r21.

Flat timing and the timing models at 8.000 ns (ns)::

   mode   corner     setup      hold   setup x    hold x  notes
   func   slow      0.054     0.198     2.401     0.562  PASS      (flat)
   func   fast      2.259     0.032     5.717     0.164  PASS
   func   slow      0.054     0.206     2.361     0.528  PASS      (timing models)
   func   fast      2.205     0.038     5.673     0.152  PASS

``make path-classes`` on the final layouts (ns):

.. list-table::
   :header-rows: 1

   * - Class
     - r17 at 8.000 ns (run r18)
     - r22
   * - engine state loop
     - -0.364
     - +0.386
   * - engine SRAM read data
     - +0.098
     - +0.859
   * - line-buffer SRAM read data
     - -0.610
     - +0.976
   * - output FIFO SRAM read data
     - -0.335
     - +1.081
   * - line buffer and window former
     - -0.460
     - +0.312
   * - merger and output FIFO
     - -0.356
     - +0.344
   * - other top paths
     - -0.240
     - +0.054
   * - input stage
     - -0.195
     - +0.337
   * - pixel input port
     - -0.109
     - +0.568
   * - coded output and ``out_ready``
     - +0.043
     - +0.418
   * - line-buffer SRAM inputs
     - +1.168
     - +0.261
   * - register block
     - +1.470
     - +1.126

No class has a failing endpoint. ``make port-clock`` read the top's port registers at a mean
insertion of 3.261 ns (slow) with 0.439 ns of skew, and ``make sram-crossings`` counted 19 and 4
nets on Metal5 over the line-buffer and FIFO SRAMs (4 and 1 on TopMetal1), as in r21.

Release 3.0 against release 2.0 (run r17), at the slow corner unless noted:

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r22
   * - period
     - 8.695 ns
     - 8.000 ns
   * - WNS and TNS: partition, top, flat
     - +0.331, +0.085, +0.078 ns; 0
     - +0.386, +0.054, +0.054 ns; 0
   * - hold (fast): partition, top, flat
     - +0.054, +0.067, +0.058 ns
     - +0.098, +0.038, +0.032 ns
   * - flip-flops, partition and top
     - 2,380 and 2,227
     - 2,382 and 2,227
   * - partition utilization at detailed placement
     - 56.1%
     - 56.4%
   * - die areas
     - 1,077,982 and 5,436,312 um2
     - unchanged
   * - placed cells and area, partition
     - 16,328, 288,334 um2
     - 16,294, 286,093 um2
   * - placed cells and area, top
     - 12,223, 272,639 um2
     - 11,990, 268,734 um2
   * - hold cells, partition and top
     - 497 and 961
     - 288 and 699
   * - flow buffers, partition and top
     - 1,761 and 1,972
     - 1,891 and 1,934
   * - clock tree, partition and top
     - 952 and 1,053
     - 946 and 1,042
   * - power, top and partition (typical, workload)
     - 85.77 and 18.11 mW at 115 MHz
     - 92.95 and 19.60 mW at 125 MHz
   * - static IR drop, partition and top
     - 0.033% and 0.205%
     - 0.047% and 0.186%
   * - clock slew, partition and top
     - 111.5 and 98.5 ps
     - 87.8 and 112.6 ps
   * - port skew, partition and top
     - 0.108 and 0.267 ns
     - 0.094 and 0.347 ns
   * - detailed routing, partition and top
     - 1,902 and 656 s
     - 1,421 and 1,145 s
   * - release driver
     - 101 minutes
     - 93 minutes

The cells and area of every kind are in the README (``make cell-counts``), and equal r21's.
runs/signoff.csv holds this run's ``--record`` figures.

Not run here: metal fill and density, which the block leaves to chip integration, as in every
release run.
