r16: release run at f430556, and working run t17 at ad29b0a
============================================================

Run r16 was the release driver (``make signoff SIGNOFF_FLAGS=--record``, ``make handoff``,
``make handoff-readback``, ``make release``, ``make cell-counts``, ``make port-clock`` and
``make hold-cells``) in a fresh clone of commit f430556, with build/ linked to an empty folder, in an
environment holding only PATH, HOME (an empty folder), PDK_ROOT, FLOW_HOME and PYTHON_EXE, the
partition at four threads and the top at eight. It ran through at that one commit, from 10:01 to
about 12:00 UTC. The layouts carry every release 2.0 change, with the partition-diode rule, the
router's limit and reroute of leftover violations, and the top grid's strip rule (runs r13 and
design review rows A7 and A8).

Partition
---------

The partition's layout is the same as run r12's, since no partition input changed in effect, and its
figures are the same::

   SIGNOFF PASS mqc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   (--release) SIGNOFF PASS mqc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top
---

The grid left 168 vias and pads out of the fan-out strips. Global route had 0 overflows, and every
gate that a partition output drives had its diode within 10 um after the repairs::

   route_global: slow setup WNS 0.158 ns TNS 0.000 ns, hold WNS 0.294 ns TNS 0.000 ns
   route_global: fast setup WNS 2.542 ns TNS 0.000 ns, hold WNS 0.099 ns TNS 0.000 ns

The detailed route ended clean at its 6th iteration (7,152, 1,689, 1,398, 51, 11, 0 violations) and
after one antenna round (512, 70, 50, 0), in 781 s, against 2,616 s in run r12, where the router had
spent its iterations 20 to 31 on two violations. The ECO added or resized 106 cells, routed 193 nets
again and left 0 violations. Sign-off failed one item::

   FAIL  clocks       14 of 16 items passed
         slew/func/typ_1p20V_25C  162.42 ps (at most 150), u_merger.u_fifo.read_data[13]$_DFF_P_/CLK; 1 of 2232 pins over
   SIGNOFF FAIL brechin_mqc (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record

Every other item passed: setup +0.110 ns (line-buffer SRAM ``A_DOUT[7]`` to ``line2_next[7]``), hold
+0.067 ns (fast), port skew 0.268 ns (``func``, slow), IR drop 0.205% (VSS), 85.78 mW, DRC 0, LVS
clean. The ECO's clock reach rule (run r12) had given one copy of the FIFO read-data leaf buffer to a
lockup latch and a FIFO register 880 um apart. The copy stood halfway, the latch was then moved beside
it, and the register's clock pin was left 810 um from its buffer. Commit ad29b0a gives far pins that
lie far apart a copy each.

Project checks
--------------

All passed; only the step ``signoff-top`` failed (20 of 21 steps passed)::

   antenna_strict: 0 gate polygons over the rule, 0 above 220
   check_diodes: build/brechin_mqc/final.odb, 167 gates driven by a partition, farthest passing diode 9.6 um (limit 10.0), 0 failed
   check_ties: build/mqc_partition/final.odb, 0 failed
   check_ties: build/brechin_mqc/final.odb, 0 failed
   utilization: 56.1%   (partition, detailed placement)

The strict antenna check, which found ``data_q[37]/D`` at 243.5 in run r12, finds no gate over the
rule. ``make bench-seeds``, ``bench-seeds-bad``, ``state-loop``, ``state-loop-netlist``,
``formal-scan-out-gate``, ``scan-sim-partition``, ``scan-sim-top``, ``reset-xcheck``,
``tm2-spacing``, ``check-ties-bad``, ``check-diodes-bad``, ``formal`` and ``model`` passed.

Flat timing, and the same timing through the partitions' timing models (``make model-timing``), on
r16's signed-off netlists and parasitics (ns):

.. list-table::
   :header-rows: 1

   * - Figure
     - flat
     - timing models
   * - setup, slow (the top's SRAM path)
     - +0.104
     - +0.110
   * - hold, fast
     - +0.058
     - +0.068
   * - setup across the boundary, slow (reset recovery)
     - +2.825
     - +2.784
   * - hold across the boundary, fast
     - +0.156
     - +0.157
   * - hold across the boundary, slow
     - +0.605
     - +0.592

Across the boundary the models are within 41 ps of flat timing and on the safe side but for the
fast-corner hold, 1 ps the other way. The flat fast-corner hold (+0.058 ns) lies inside a partition.

``make handoff`` and ``make handoff-readback`` passed. ``make release`` gave SIGNOFF PASS for the
partition (30 checks) and SIGNOFF FAIL for the top, on the same clock pin.

Working run t17 at ad29b0a
--------------------------

A copy of r16's build folder in a clone of ad29b0a ran ``make signoff-top``, which kept every stage up
to the detailed route by its content stamp and ran the ECO, the final stage, the GDS and sign-off
again. The reach rule split the read-data leaf's far pins into their own groups::

   eco: clkbuf_3_2_1_u_merger.u_fifo.read_data_clk had 1 loads over 300.0 um away together, moved to clkbuf_3_2_1_u_merger.u_fifo.read_data_clk_reach
   eco: clkbuf_3_2_1_u_merger.u_fifo.read_data_clk had 1 loads over 300.0 um away together, moved to clkbuf_3_2_1_u_merger.u_fifo.read_data_clk_reach1
   SIGNOFF PASS brechin_mqc: 31 passed; not applicable: frozen, rebuilt, faults

Clock slew 98.5 ps, setup +0.085 ns, hold +0.067 ns, port skew 0.267 ns, 85.77 mW, IR drop 0.205%,
DRC 0. Run t17 is a working run, not a release run: its stages before the ECO came from r16 at
f430556. Run r17 is the release run at ad29b0a.
