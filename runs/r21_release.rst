r21: release run at b06ef7d, signed off at both levels at 8.000 ns, one project check failed
==========================================================================================

The release driver (``make signoff SIGNOFF_FLAGS=--record``, then ``make handoff``,
``make handoff-readback``, ``make release``, ``make cell-counts``, ``make port-clock``,
``make hold-cells``, ``make sram-crossings`` and ``make path-classes``) ran in a fresh clone of
commit b06ef7d with build/ linked to an empty folder, in an environment holding only PATH, HOME (an
empty folder), PDK_ROOT, FLOW_HOME and PYTHON_EXE, the partition at four threads and the top at
eight, from 16:46 to 18:25 UTC. It ran through at that one commit, with signoff/pending empty.

Sign-off at 8.000 ns, with the project's goal of a period of at most 8.0 ns at both levels::

   SIGNOFF PASS mqc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS brechin_mqc: 30 passed; not applicable: frozen, rebuilt, faults, record

``make release`` gave::

   SIGNOFF PASS mqc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS brechin_mqc: 31 passed; not applicable: frozen, rebuilt, faults

``make signoff`` gave 20 of 21 steps passed. ``bench-seeds`` passed 120 of 120, the state loop 5
edges at most over 451,156 windows on the RTL and on both netlists, and ``formal`` passed with the
packer's reset proof. ``check-diodes`` failed on one gate::

   FAIL  diode  wire3397/A on chain_0\[0\]: nearest diode 13.5 um
   check_diodes: build/brechin_mqc/final.odb, 167 gates driven by a partition, farthest passing diode 9.6 um (limit 10.0), 1 failed
   antenna_strict: 4 gate polygons over the rule, 0 above 220
   check_ties: build/mqc_partition/final.odb, 0 failed
   check_ties: build/brechin_mqc/final.odb, 0 failed
   utilization: 56.4%
   scan_shift: 4 passed, 0 failed   (partition)
   scan_shift: 5 passed, 0 failed   (top)

The ECO's electrical repair added ``wire3397`` on the scan net that partition 0's ``scan_out[0]``
drives. The ECO placed diodes for the new gates and then legalized them once, which carried the
buffer 13.5 um from its diode. Commit b03ab33 checks the rule after each legalization in the ECO
and legalizes again until it holds. The strict antenna check read four gates at ratios of 200.8 to
201.7, all below the 220 that may stand.

The partition's layout equals run r20's. At the top the incremental route after the last
legalization of ties and diodes stopped with overflow again, and the stage routed in full::

   repaired: slow setup WNS -2.299 ns TNS -4.409 ns, hold WNS 0.235 ns TNS 0.000 ns
   route_global: incremental route after ties stopped (GRT-0116), routed again in full
   route_global: slow setup WNS 0.136 ns TNS 0.000 ns, hold WNS 0.202 ns TNS 0.000 ns

The top's worst setup path is ``u_front.pixel_column[2]`` to ``u_flow_control.window_pixels[9]``,
+0.058 ns, and its worst hold ``reg_rdata[5]`` behind the register port's reset synchronizer,
+0.038 ns at the fast corner. The flow's own final report read the same top at -0.050 ns, on the
kit's standard-cell views, which are slower than the flow platform's that sign-off reads.

Flat timing and the timing models at 8.000 ns (ns)::

   mode   corner     setup      hold   setup x    hold x  notes
   func   slow      0.058     0.198     2.401     0.562  PASS      (flat)
   func   fast      2.259     0.032     5.717     0.164  PASS
   func   slow      0.058     0.206     2.361     0.528  PASS      (timing models)
   func   fast      2.205     0.038     5.673     0.152  PASS

``make path-classes`` on the final layouts (ns):

.. list-table::
   :header-rows: 1

   * - Class
     - r17 at 8.000 ns (run r18)
     - r21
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
     - +0.317
   * - merger and output FIFO
     - -0.356
     - +0.344
   * - other top paths
     - -0.240
     - +0.058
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
     - +0.264
   * - register block
     - +1.470
     - +1.126

The SRAM read paths now start 0.5 ns or more ahead of their capture registers, at the cost that
review row T2 named: the line-buffer SRAM's read enable, from the window former's step logic, has
+0.264 ns left. ``make port-clock`` read the top's port registers at a mean insertion of 3.261 ns
(slow) with 0.439 ns of skew, and ``make sram-crossings`` counted 19 and 4 nets on Metal5 over the
line-buffer and FIFO SRAMs (4 and 1 on TopMetal1).

Release 3.0 against release 2.0 (run r17), at the slow corner unless noted:

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r21
   * - period
     - 8.695 ns
     - 8.000 ns
   * - WNS and TNS: partition, top, flat
     - +0.331, +0.085, +0.078 ns; 0
     - +0.386, +0.058, +0.058 ns; 0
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
     - 1,467 and 1,208 s
   * - release driver
     - 101 minutes
     - 99 minutes

The cells and area of every kind are in the README (``make cell-counts``). The block's power rose by
8.4%, in line with the clock. The hold cells on SRAM inputs fell from 309 to 101 in the partition
and from 233 to 76 at the top, since each SRAM is now clocked ahead of the registers that launch
into it.

Working run t21 took a copy of r21's build (the release folder left out) into a checkout of commit
b03ab33 and ran the top's stages again from the ECO, then the top's sign-off and the checks on the
top's layout. The rule held after the ECO's second legalization::

   partition_diodes: 1 gates without a diode within 10.0 um, 1 diodes placed, 0 of them on a site that movable cells held
   partition_diodes: 1 gates without a diode within 10.0 um, 1 diodes placed, 0 of them on a site that movable cells held
   partition_diodes: 0 gates without a diode within 10.0 um, 0 diodes placed, 0 of them on a site that movable cells held
   check_diodes: build/brechin_mqc/final.odb, 167 gates driven by a partition, farthest passing diode 9.6 um (limit 10.0), 0 failed

Its top sign-off passed 30 checks, with setup +0.054 ns and hold +0.038 ns, and failed only the
comparison with runs/signoff.csv, which in that checkout still held release 2.0's figures (period
8.695 ns, 85.771 mW). ``check-diodes-bad``, ``check-ties``, ``flat-timing``, ``model-timing``,
``antenna-strict``, ``tm2-spacing``, ``scan-sim-top`` and ``state-loop-netlist`` passed there. t21 is a record only, not a release. The release run of b03ab33 is run r22
(runs/r22_release.rst).
