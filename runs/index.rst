Runs
====

One row per decisive run. Slack figures are at the slow corner with 260 ps setup and 50 ps hold
uncertainty and 5% derates. Runs before the clock tree use ideal clocks. Area is the placed
standard-cell area with scan flip-flops, before the clock tree. Each run names the commit whose
files it used.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`r01_synthesis`
     - d2347b8
     - both
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 221,184 (partition), 164,487 (top)
   * - :doc:`r02_partition_placement`
     - 880150c
     - partition
     - detailed placement
     - +0.32
     - 0.00
     - -0.42
     - 0 (trial global route)
     - --
     - 278,922 (56.5%)
   * - :doc:`r03_top_placement`
     - 460260d
     - top
     - detailed placement
     - +1.04
     - 0.00
     - -0.79
     - 0 (global route)
     - --
     - 9,790 cells
   * - :doc:`r04_partition_signoff`
     - abbc7db
     - partition
     - GDS, SIGNOFF PASS
     - +0.445
     - 0.00
     - +0.106 (fast)
     - 0
     - 0
     - 309,076 (after tree and repair)
   * - :doc:`r05_top_route`
     - 1a122ec
     - top
     - detailed route, whole sign-off run failing
     - +0.390 (global route)
     - 0.00
     - +0.100 (fast)
     - --
     - 0 (router)
     - --
   * - :doc:`r06_top_signoff`
     - 01ebccf
     - both
     - GDS, SIGNOFF PASS at both levels
     - +0.411
     - 0.00
     - +0.080 (fast)
     - 0
     - 0
     - 273,423 (top, after tree and repair)
   * - :doc:`r07_partition_antennas`
     - a564c8e
     - both
     - GDS, SIGNOFF PASS at both levels, strict antennas clean
     - +0.492 (partition), +0.411 (top)
     - 0.00
     - +0.105, +0.080 (fast)
     - 0
     - 0
     - 309,618 (partition, after tree and repair)
   * - :doc:`r08_clean_checkout`
     - f095d23
     - both
     - partition sign-off FAIL (gatesim, antenna), top global route overflow
     - --
     - --
     - --
     - 28 (top)
     - 0
     - --
   * - :doc:`r09_release`
     - 833ec88, then 31b4218 from the ECO stage
     - both
     - GDS, SIGNOFF PASS (partition), SIGNOFF OPEN (top, the state-loop goal); hand-off views
     - +0.504 (partition), +0.414 (top)
     - 0.00
     - +0.099, +0.090 (fast)
     - 0
     - 0
     - 307,847 (partition), 278,561 (top), after tree and repair
   * - :doc:`r10_release` (r10pre)
     - b4b3db5
     - both
     - partition SIGNOFF PASS; top electrical FAIL (scan nets between partitions unbuffered), stopped in the top's sign-off
     - +0.504 (partition)
     - 0.00
     - +0.099 (partition)
     - 0
     - 0
     - 307,847 (partition)
   * - :doc:`r10_release`
     - 965af7e (release 1.0)
     - both
     - GDS, SIGNOFF PASS at both levels, also with ``--release``; hand-off views
     - +0.504 (partition), +0.414 (top)
     - 0.00
     - +0.099, +0.090 (fast)
     - 0
     - 0
     - 307,847 (partition), 278,561 (top), after tree and repair
   * - :doc:`r11_release`
     - 9d2ba28 (release 1.1)
     - both
     - GDS, SIGNOFF PASS at both levels, also with ``--release``; hand-off views; ``make bench-seeds`` 120 of 120
     - +0.504 (partition), +0.414 (top)
     - 0.00
     - +0.099, +0.090 (fast)
     - 0
     - 0
     - 307,847 (partition), 278,561 (top), after tree and repair
   * - :doc:`r12a_outline_trials`
     - 2315391 and working tree
     - both
     - global route (partition trials, top on placed-partition views)
     - +0.10 (partition, after repair)
     - 0.00
     - +0.08 (partition)
     - 1,158 then 0 (partition), 155 (top)
     - --
     - 259,000 (partition, about)
   * - :doc:`r12b_spine`
     - working tree
     - top
     - global route on placed-partition views
     - --
     - --
     - --
     - 36, then 40
     - --
     - --
   * - :doc:`r12c_tiles`
     - working tree
     - top
     - global route on placed-partition views
     - --
     - --
     - --
     - 22, then 0
     - --
     - --
   * - :doc:`r12d_tie_reach`
     - working tree
     - partition
     - detailed placement
     - --
     - --
     - --
     - --
     - --
     - tie check failed (27 pins beyond their distance)
   * - :doc:`r12e_tie_rule`
     - working tree, then 2787297
     - partition
     - detailed placement
     - +0.26
     - 0.00
     - -0.42 (before the tree)
     - --
     - --
     - 257,904 (56.1%)
   * - :doc:`r12f_working_run`
     - 35c8d71
     - both
     - partition GDS, top global route
     - +0.104 (top, global route)
     - 0.00
     - +0.100 (top, fast)
     - 0
     - 0 (partition)
     - tie check failed on the partition's final layout (41 pins)
   * - :doc:`r12g_top_detour`
     - af299d7
     - both
     - partition sign-off (PASS), top global route
     - -1.947 (top, global route)
     - -44.88
     - +0.101 (top, fast)
     - 0
     - 0 (partition)
     - 257,904 (partition), 209,881 (top)
   * - :doc:`r12_release`
     - af299d7 to a8f9747 (layouts)
     - both
     - GDS, SIGNOFF PASS at both levels; strict antenna check failed on one gate (pending)
     - +0.331 (partition), +0.069 (top)
     - 0.00
     - +0.054, +0.074 (fast)
     - 0
     - 0
     - 288,334 (partition), 272,730 (top), after tree and repair
   * - :doc:`r13_diode_rule`
     - 9293071 (r13), 3bff0cc (r15)
     - both
     - partition sign-off (PASS), top detailed route (stopped at 2 violations)
     - +0.179 (top, global route)
     - 0.00
     - +0.101 (top, fast, global route)
     - 0
     - 2 shorts (top, router)
     - 257,904 (partition)
   * - :doc:`r16_release`
     - f430556 (r16), ad29b0a (t17, from r16's route)
     - both
     - GDS, partition SIGNOFF PASS; top SIGNOFF FAIL on one clock pin's slew (r16), SIGNOFF PASS (t17)
     - +0.331 (partition), +0.110 (top, r16), +0.085 (top, t17)
     - 0.00
     - +0.054, +0.067 (fast)
     - 0
     - 0
     - 288,334 (partition), 272,557 (top), after tree and repair
   * - :doc:`r17_release`
     - ad29b0a
     - both
     - release run: GDS, SIGNOFF PASS at both levels (also with --release), every project check passed, hand-off views
     - +0.331 (partition), +0.085 (top)
     - 0.00
     - +0.054, +0.067 (fast)
     - 0
     - 0
     - 288,334 (partition), 272,639 (top), after tree and repair
   * - :doc:`r18_budget`
     - bbbd262 (SDC), r17's layouts
     - both
     - timing of release 2.0's routed layouts at 8.000 ns, by path class
     - -0.364 (partition), -0.610 (top)
     - -3.524 (partition), -27.8 (top)
     - --
     - --
     - --
     - 288,334 (partition), 272,639 (top), r17's
   * - :doc:`r18a_placement_trials`
     - bbbd262 (t30), 26e1bea (t31)
     - both
     - trials to the top's repair after the tree, at 8.000 ns
     - t31: +0.45 (partition placement), +0.197 (top, after the tree)
     - 0.00
     - +0.048 (top, fast)
     - --
     - --
     - 258,998 (partition, detailed placement)
   * - :doc:`r19_release`
     - 7864f8a
     - both
     - release run: GDS at both levels, partition sign-off failed on one SRAM address slew
     - +0.309 (partition), +0.313 (top)
     - 0.00
     - +0.100, +0.070 (fast)
     - 0
     - 0
     - 286,076 (partition), 267,690 (top), final
   * - :doc:`r20_release`
     - d33152d
     - both
     - release run: partition SIGNOFF PASS; the top stopped in its global route (GRT-0116)
     - +0.386 (partition)
     - 0.00
     - +0.098 (partition, fast)
     - 0 (partition), overflow (top, incremental route)
     - 0 (partition)
     - 286,093 (partition), final
   * - :doc:`r21_release`
     - b06ef7d
     - both
     - release run: GDS, SIGNOFF PASS at both levels at 8.000 ns (also with --release), 20 of 21 project steps (check-diodes failed on one gate); working run t21 at b03ab33
     - +0.386 (partition), +0.058 (top)
     - 0.00
     - +0.098, +0.038 (fast)
     - 0
     - 0
     - 286,093 (partition), 268,734 (top), final
   * - :doc:`r22_release`
     - b03ab33
     - both
     - release run of release 3.0: GDS, SIGNOFF PASS at both levels at 8.000 ns (also with --release), 21 of 21 project steps, hand-off views
     - +0.386 (partition), +0.054 (top)
     - 0.00
     - +0.098, +0.038 (fast)
     - 0
     - 0
     - 286,093 (partition), 268,734 (top), final
   * - :doc:`r23_release`
     - d230292
     - both
     - release run of release 3.1 (chain 4's ports on reg_clk): GDS, SIGNOFF PASS at both levels at 8.000 ns (also with --release), 23 of 23 project steps, hand-off views
     - +0.386 (partition), +0.054 (top)
     - 0.00
     - +0.098, +0.038 (fast)
     - 0
     - 0
     - 286,093 (partition), 268,734 (top), final
   * - :doc:`r24_signoff`
     - 0c5f723
     - both
     - sign-off run with the epoch-wrap testbench as an extra bench: GDS, SIGNOFF PASS at both levels at 8.000 ns (also with --release), 25 of 25 project steps, hand-off views; release 3.1's layouts again
     - +0.386 (partition), +0.054 (top)
     - 0.00
     - +0.098, +0.038 (fast)
     - 0
     - 0
     - 286,093 (partition), 268,734 (top), final
