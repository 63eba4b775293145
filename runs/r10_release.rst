r10: release run of release 1.0
===============================

``make signoff SIGNOFF_FLAGS=--record``, ``make handoff``, ``make handoff-readback``,
``make release``, ``make cell-counts`` and ``make port-clock`` from a fresh clone of commit 965af7e,
with build/ linked to an empty folder under /var/cache and an environment holding only PATH, HOME,
PDK_ROOT, FLOW_HOME and PYTHON_EXE. The partition ran at four threads and the top at eight, the
partition's sign-off beside the top's flow. Every stage ran from synthesis. CI passed on the same
commit (7 steps, 620 s). The hand-off manifest marks its files as built with uncommitted changes,
because ``--record`` rewrote runs/signoff.csv in the checkout; that file is committed after the
run.

Both levels signed off, and again with ``--release`` (the last two lines), where the record of
runs/signoff.csv, renewed by the first pass, is compared as well::

   SIGNOFF PASS mqc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS brechin_mqc: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mqc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS brechin_mqc: 31 passed; not applicable: frozen, rebuilt, faults

Early run r10pre
----------------

A run of the same kind at commit b4b3db5, started while the mutant work went on, signed off the
partition (30 checks, every figure equal to run r09's) and failed the top's electrical check::

   fail slew/func/slow_1p08V_125C: 12 pins over; worst u_partition_2/scan_in[2] 2.047 ns (at most 0.3), u_partition_2/scan_in[0] 1.846 ns (at most 0.3)
   fail capacitance/shift/slow_1p08V_125C: 3 pins over; worst _10097_/Y 388.4 fF (at most 300), _10095_/Y 374.2 fF (at most 300)

That commit had added case analysis on the partitions' ``scan_out`` pins to the top's ``func``
constraints, which the flow reads too. With the pins constant, the flow's repair no longer buffered
the scan nets between partitions. Commit 965af7e keeps the case analysis for sign-off and leaves the
pins free in the flow, which then executes the same constraints as in run r09. The top's placement
netlist and its repair and global-route timing reports of r10 are identical to r09's, and the run
was stopped in the top's sign-off.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - mqc_partition
     - brechin_mqc
   * - setup WNS / TNS, hold WNS (ns)
     - +0.504 / 0.00, +0.099
     - +0.414 / 0.00, +0.090
   * - global-route overflow, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - port skew, clock slew
     - 0.123 ns, 52 ps
     - 0.463 ns (limit 0.5), 120 ps (limit 150)
   * - synthesized / placed cells
     - 13,377 / 18,958
     - 8,029 / 13,272
   * - cell area (um2), die area (um2)
     - 307,847, 1,112,793
     - 278,561, 5,626,546
   * - power on the workload, static IR drop
     - 18.18 mW, 0.043%
     - 85.57 mW, 0.64%
   * - coverage (lines, branches)
     - 99.5%, 99.2%
     - 99.8%, 99.4%
   * - mutants caught (all, control)
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20

Every figure equals run r09's except the top's timed endpoints (12,009 against 12,021), since the
sixteen partition ``scan_in`` pins are no longer timed in ``func`` mode, and the mutants that the
new tests catch. The top's worst ``func`` setup path at the slow corner is ``pix_valid`` to
``u_front.u_input_stage.beat_row[14]``, +0.4136 ns at sign-off. Flat timing gives the same path
+0.519 ns, because its budget reference, the mean clock arrival at the port registers, includes the
partitions' flip-flops. The block's worst path lies in a partition
(``g_engine[0].u_engine.code_context[9]`` to ``coded_first[5]``, +0.504 ns at both).

Sign-off still lists survivors 11 and 109 at the top and 27 and 107 at the partition. Each has a
decided proof in ``make formal``, with the assumptions that the README lists.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make state-loop``, ``make state-loop-netlist``
     - PASS, ``FIGURE state_loop_cycles 5`` over 451,156 windows on the RTL and on both levels'
       signed-off netlists; the check rejected its three bad cases first
   * - ``make formal-scan-out-gate``
     - PASS, and the copy with the gate's enable tied high failed
   * - ``make flat-timing``
     - PASS; func setup +0.504 ns (slow), hold +0.090 ns (fast), across the boundary +3.589 and
       +0.152 ns; shift setup +7.853 ns
   * - ``make scan-sim-partition``, ``make scan-sim-top``
     - PASS; 595 flip-flops in each partition chain, 2,923 in each top chain 0 to 3, 55 in chain 4
   * - ``make reset-xcheck``
     - PASS, no unknown control output at either level
   * - ``make tm2-spacing``
     - PASS, 38 TopMetal2 lines, none closer than 5 um over 50 um
   * - ``make antenna-strict``
     - PASS, no gate polygon over 200
   * - ``make utilization``
     - partition 56.1%, top 25.1%
   * - ``make formal``, ``make model``
     - PASS; every proof decided and every bad input failed, the chunk buffer's lane proof
       included
   * - ``make handoff``, ``make handoff-readback``
     - PASS; 22 files in the manifest and no view naming the withdrawn two-port 1024x32; the
       top's netlist view times every boundary group as sign-off does, and its timing model's
       checks lie within 71 ps of sign-off

Wall times
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - partition synthesis, floorplan to global route
     - 9, 1, 1, 1, 32, 16, 20, 27 (synth, floorplan, pins, pdn, global and detailed placement,
       clock tree, global route)
   * - partition detailed route, finish, GDS, views
     - 1,304, 13, 2, 47
   * - top synthesis to global route
     - 5, 1, 0, 3, 8, 7, 17, 42 (synth, floorplan, pins, pdn, place, clock tree, repair, global
       route)
   * - top detailed route, ECO, extraction, final, GDS
     - 2,115, 217, 4, 9, 3
   * - sign-off, partition (beside the top's flow) and top
     - partition 519 (its DRC the longest check), top 591 (DRC 589, mutants 324)
   * - ``make signoff`` steps
     - 3,900 (both flows and the partition's sign-off), 591 (top sign-off), 18, 66, 7, 57, 9,
       169, 2, 2, 311, 2, 307, 4 (state loop, on the netlists, scan_out gate, flat timing, scan
       simulations, reset X-check, TopMetal2, strict antennas, utilization, formal, model); 5,446
       in all
   * - ``make handoff``, ``make handoff-readback``, ``make release``
     - 39, 7, 573 (partition 30 checks, then the top's), and 2 and 9 for the cell counts and the
       port clock; the whole run 18:45 to 20:27

Not checked: metal density, which the chip level fills and checks (integration notes).
