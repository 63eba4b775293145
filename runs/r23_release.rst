r23: release run of release 3.1 at d230292, scan chain 4's ports on reg_clk
============================================================================

Up to release 3.0 the top's constraints gave ``scan_in[4]`` and ``scan_out[4]`` their delays from
``clk`` in both modes, although chain 4 holds the register port's ``reg_clk`` flip-flops and ends in
a lockup latch on a ``reg_clk`` leaf. Their paths were therefore ``clk`` to ``reg_clk`` crossings.
The clock-to-clock ``set_false_path -hold`` of each mode removed their hold checks, and only the
crossing bound, which ignores the clock tree, held their setup. Sign-off, the flow's hold repair and
the hand-off constraints all followed the constraints, so hold at the head and tail of chain 4 was
checked nowhere. Chains 0 to 3 were correct.

Commit 657c258 times both ports against the mean ``reg_clk`` arrival, with 3.5 ns in ``func`` (the
test pins' budget) and 10 ns in ``shift``, and adds ``make port-domains``, which checks in each mode
on the final netlist that every timed path through a top port starts and ends on the clock that its
delay counts from. ``make port-domains-bad`` runs it on the shift constraints with
tests/cases/port_domains_bad.sdc added, which times both ports against ``clk`` as well, and must
fail on both. The partition has one clock, so its ports cannot show the fault. No RTL changed.

The release driver (``make signoff SIGNOFF_FLAGS=--record``, then ``make handoff``,
``make handoff-readback``, ``make release``, ``make cell-counts``, ``make port-clock``,
``make hold-cells``, ``make sram-crossings`` and ``make path-classes``) ran in a fresh clone of
commit d230292 with build/ linked to an empty folder, in an environment holding only PATH, HOME (an
empty folder), PDK_ROOT, FLOW_HOME and PYTHON_EXE, the partition at four threads and the top at
eight, from 03:33 to 08:01 UTC, with signoff/pending empty. It ran through at that one commit, and
every step returned 0. A first start at f624d71 (03:06) was stopped in the partition's detailed
route and is not a result. This machine routed more slowly than the one of run r22: the
partition's detailed route took 4,225 s (r22: 1,421 s) and the top's 3,104 s (1,145 s). For an
earlier result, the sign-off of each level with ``--release`` was also started beside the driver
once that level's layout was final, with the command that ``make release`` runs and an output
folder of its own, and so were the five report targets. Both gave the driver's own results.

Sign-off at 8.000 ns, with the goal of a period of at most 8.0 ns at both levels::

   SIGNOFF PASS mqc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS brechin_mqc: 30 passed; not applicable: frozen, rebuilt, faults, record

With ``--release``::

   SIGNOFF PASS mqc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS brechin_mqc: 31 passed; not applicable: frozen, rebuilt, faults

Chain 4's ports in sign-off's own per-endpoint table (``timing/MODE/CORNER/sta.tsv`` of the top's
sign-off), in ns. ``scan_in[4]`` reaches the scan input of chain 4's first flip-flop, the first
stage of the register port's reset synchronizer. ``scan_out[4]`` is launched by the lockup latch,
which opens at the falling edge, so its output hold is half a shift period. In ``func`` mode
``scan_out[4]`` is held at 0 behind its gate and has no timed path.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - ``scan_in[4]`` setup
     - ``scan_in[4]`` hold
     - ``scan_out[4]`` setup
     - ``scan_out[4]`` hold
   * - ``shift``, slow
     - +28.181
     - +0.920
     - +8.225
     - +21.094
   * - ``shift``, typical
     - +28.786
     - +0.547
     - +8.821
     - +20.630
   * - ``shift``, fast
     - +29.139
     - +0.318
     - +9.155
     - +20.393
   * - ``func``, slow
     - +14.681
     - +0.920
     - --
     - --
   * - ``func``, fast
     - +15.639
     - +0.318
     - --
     - --

Hold at both ports was met without repair, so the flow made the same decisions as in run r22: the
recorded figures of both levels equal r22's except the top's excepted endpoints, 226 to 220, which
are the endpoints that the crossing exceptions covered. The partition's layout equals r22's, and
the top's worst setup path is again ``u_front.pixel_column[2]`` to
``u_flow_control.window_pixels[9]`` at +0.054 ns, with +0.038 ns of hold at the fast corner.

``make port-domains`` and ``make port-domains-bad`` on the final netlist::

   port_domains: brechin_mqc.func.sdc, 136 ports with clocked paths, 356 path ends, 0 on another clock
   port_domains: brechin_mqc.shift.sdc, 143 ports with clocked paths, 2548 path ends, 0 on another clock
   FAIL  scan_in[4]: setup path from scan_in[4] (clk) to u_register_reset.u_meta/SCD (reg_clk)
   FAIL  scan_out[4]: setup path from scan_lockup_4/Q (reg_clk) to scan_out[4] (clk)
   port-domains-bad: the copy fails on scan_in[4] and scan_out[4], as it must

The ports without a clocked path are the clocks, the resets in ``func`` (bounded by
``set_max_delay`` alone), ``scan_en`` and ``test_mode`` (held by case analysis), and the register
port's unread address and write-data bits.

``make signoff`` passed 23 of 23 steps in 14,425 s. ``bench-seeds`` passed 120 of 120 and
``bench-seeds-bad`` failed as it must. The state loop stayed within 5 edges over 451,156 windows on
the RTL and on both netlists.

Flat timing and the timing models at 8.000 ns (ns)::

   mode   corner     setup      hold   setup x    hold x  notes
   func   slow      0.054     0.198     2.401     0.562  PASS      (flat)
   func   fast      2.259     0.032     5.717     0.164  PASS
   shift  slow      7.756     0.198     7.756     0.562  PASS
   func   slow      0.054     0.206     2.361     0.528  PASS      (timing models)
   func   fast      2.205     0.038     5.673     0.152  PASS
   shift  slow      7.762     0.206     7.762     0.528  PASS
   shift  fast      8.917     0.038     8.917     0.152  PASS

From the project's other checks, each as in run r22::

   check_diodes: build/brechin_mqc/final.odb, 167 gates driven by a partition, farthest passing diode 9.6 um (limit 10.0), 0 failed
   antenna_strict: 4 gate polygons over the rule, 0 above 220
   check_ties: build/mqc_partition/final.odb, 0 failed
   check_ties: build/brechin_mqc/final.odb, 0 failed
   utilization: 56.4%
   scan_shift: 4 passed, 0 failed   (partition)
   scan_shift: 5 passed, 0 failed   (top, chain 4 of 55 flip-flops)

``make cell-counts``, ``make hold-cells``, ``make sram-crossings``, ``make path-classes`` and
``make port-clock`` gave run r22's tables and figures again.

Release 3.1 against release 3.0 (run r22):

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - r23
   * - ``scan_in[4]`` and ``scan_out[4]`` delays
     - from ``clk``, no hold check
     - from ``reg_clk``, hold +0.318 and +20.393 ns (fast, ``shift``)
   * - top excepted endpoints
     - 226
     - 220
   * - WNS: partition, top, flat
     - +0.386, +0.054, +0.054 ns
     - +0.386, +0.054, +0.054 ns
   * - hold (fast): partition, top, flat
     - +0.098, +0.038, +0.032 ns
     - +0.098, +0.038, +0.032 ns
   * - placed cells and area, partition and top
     - 16,294, 286,093 um2; 11,990, 268,734 um2
     - unchanged
   * - detailed routing, partition and top
     - 1,421 and 1,145 s
     - 4,225 and 3,104 s
   * - release driver
     - 93 minutes
     - 268 minutes

``make handoff`` and ``make handoff-readback`` passed. The hand-off's resolved constraints give both
ports their delays from ``reg_clk`` against a ``reg_clk`` register pin, and the read-back reports them
as a group of their own (ns)::

   group          path check  signoff  netlist    model  aligned difference
   register_scan  from setup   14.681   14.681   16.323   14.649     -0.032
   register_scan  from hold     0.920    0.920   -0.522    0.993      0.073

runs/signoff.csv holds this run's ``--record`` figures.

Not run here: metal fill and density, which the block leaves to chip integration, as in every
release run.
