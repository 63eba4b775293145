r11: release run of release 1.1
===============================

``make signoff SIGNOFF_FLAGS=--record``, ``make handoff``, ``make handoff-readback``,
``make release``, ``make cell-counts`` and ``make port-clock`` from a fresh clone of commit 9d2ba28,
with build/ linked to an empty folder under /var/cache and an environment holding only PATH, HOME,
PDK_ROOT, FLOW_HOME and PYTHON_EXE. The partition ran at four threads and the top at eight, the
partition's sign-off beside the top's flow. Every stage ran from synthesis.

Release 1.1 changes the testbench, its documents and make targets, and no RTL or flow file. No
design fault was found, so there is no ECO and no [frozen] configuration.

Both levels signed off, and again with ``--release`` (the last two lines)::

   SIGNOFF PASS mqc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS brechin_mqc: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mqc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS brechin_mqc: 31 passed; not applicable: frozen, rebuilt, faults

Order test at bench seeds 2 to 8
--------------------------------

Release 1.0's order test failed at bench seeds 2, 3, 4, 5, 6 and 8::

   BENCH FAIL: 240711.628 ns, cycle 27680: order: no chunk of filler mask 8 left after the region's first chunk, so the output FIFO had room

A log of every chunk header in the failing rounds showed the RTL keeping the Order rules. The
precondition was wrong. After the output was released, partition 3 could hold only two chunks of
the filler region (the empty mask-7 chunk and the filler's last chunk), while partitions 0 to 2
each held two empty filler-region chunks ahead of the region's. The rotation then legally sends
every filler-region chunk first, although the FIFO had been full. At seeds 1 and 7 the filler's
last 16-byte chunk had stayed in partition 3 as well, which hid this.

The test now counts the output words ahead of the region's first chunk. The top grants a chunk
only while five FIFO places are free, so a chunk granted while the output is held has at most 512
words ahead of it. The region's first chunk had 515 words ahead of it in the first round and 536
or 539 in the other two, at every seed. A second check requires the filler region to give more
than 512 words. The interface's Order section now states the 517 words and the grant rule. Both
checks were seen to fail on copies of the bench: with the region queued before the filler (0
words ahead) and with a filler of 90 chunks (452 words).

Random start values
-------------------

From random start values (``+verilator+rand+reset+2``, simulator seeds 1 and 4) every test failed
on a counter::

   BENCH FAIL: 390515.300 ns, cycle 44907: REGIONS (0x010) reads 0x4c6d72f6 (1282241270), expected 0x00000709 (1801)

The register block's event counters sit behind clock gates and are reset by the core's
synchronized reset. In RTL simulation their processes act on its falling edge, and from a random
start the synchronizer's output can be low from time zero, so the power-up reset gives no edge and
the closed gates give no clock. Silicon clears them, and so does sign-off's gate simulation, whose
cell models trigger every flip-flop's process at time zero. This is not a design fault, so the
reset X-check and the resets test are unchanged. The testbench now runs both clocks for three
periods with both resets released before the power-up reset, and keeps the design's assertions
off until then, because the state is random before it.

Seed regression
---------------

``make bench-seeds`` runs every test at bench seeds 1 to 8, and at seed 1 from all ones and from
random start values at simulator seeds 1, 2 and 3. In r11 it gave ``bench-seeds: PASS, 120 runs``
in 41 s. Before the fix the same script on release 1.0's bench gave 7 failures in 24 runs of the
order and errors tests. ``make bench-seeds-bad`` restores the old precondition in a copy, and the
check failed it on six order runs (seeds 2, 3, 4, 5, 6 and 8). The mutant that removes the reset of
``last_served`` fails the order test at seeds 1 to 8 and from every start setting tried.

Results
-------

The layouts are those of run r10: both levels' final netlists, DEF and SPEF are equal to r10's
apart from date lines (the GDS files differ in their header time stamps and were not compared
further).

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
   * - power on the workload, static IR drop
     - 18.18 mW, 0.043%
     - 85.57 mW, 0.64%
   * - coverage (lines, branches)
     - 99.5%, 99.2%
     - 99.8%, 99.4%
   * - mutants caught (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

Two figures moved from r10:

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
     - Cause
   * - power (mW), top / partition
     - 85.5715 / 18.1795
     - 85.5687 / 18.1788
     - the workload starts about 60 ns later, after the clocks run before the power-up reset, so
       the activity window holds slightly different cycles
   * - top mutants caught (all)
     - 28 of 30
     - 29 of 30
     - sign-off proved mutant 14 (``header_colors[0]``) equivalent itself; a ``--only`` run of the
       mutants on the same commit, without the layout, still counted it as a survivor

runs/signoff.csv was renewed from this run's ``--record`` for the power figures. Survivors are 11
and 109 at the top and 27 and 107 at the partition, each with a decided proof in ``make formal``.

Project checks
--------------

Every step of ``make signoff`` passed (16 of 16). ``make state-loop`` and ``make
state-loop-netlist`` gave 5 cycles (limit 5) on the RTL and both netlists; flat timing gave func
setup +0.504 ns (slow) and hold +0.090 ns (fast), +3.589 and +0.152 ns across the boundary; the scan
shift simulations shifted 595 flip-flops in each partition chain and 2,923, 2,923, 2,923, 2,923 and
55 in the top's; the reset X-check found no unknown control output; TopMetal2 spacing had no run
under 5 um; the strict antenna check found no gate over 200; utilization is 56.1% and 25.1%;
``make formal``, ``make model`` and ``make formal-scan-out-gate`` passed. ``make handoff`` and
``make handoff-readback`` passed, with 22 files in the manifest and no view naming the withdrawn
two-port 1024x32. The manifest marks its files as built with uncommitted changes, because
``--record`` rewrote runs/signoff.csv in the checkout; that file is committed after the run.
``make cell-counts`` gave the counts of r10.

Wall times
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - partition synthesis, floorplan to global route
     - 9, 2, 1, 2, 40, 16, 24, 31 (synth, floorplan, pins, pdn, global and detailed placement,
       clock tree, global route)
   * - partition detailed route, finish, GDS, views
     - 1,280, 11, 1, 43
   * - top synthesis to global route
     - 5, 1, 0, 2, 9, 7, 18, 42 (synth, floorplan, pins, pdn, place, clock tree, repair, global
       route)
   * - top detailed route, ECO, extraction, final, GDS
     - 2,022, 212, 4, 9, 3
   * - sign-off, partition (beside the top's flow) and top
     - partition DRC 507 and mutants 243 of its run; top 607 (DRC 604, mutants 334)
   * - ``make signoff`` steps
     - 19, 41 (bench-seeds-bad, bench-seeds), 3,792 (both flows and the partition's sign-off), 607
       (top sign-off), 20, 74, 8, 61, 11, 175, 2, 2, 332, 2, 336, 5 (state loop, on the netlists,
       scan_out gate, flat timing, scan simulations, reset X-check, TopMetal2, strict antennas,
       utilization, formal, model); 5,488 in all
   * - ``make handoff``, ``make handoff-readback``, ``make release``
     - 42, 7, 595 (partition 30 checks, then the top's), and 3 and 10 for the cell counts and the
       port clock; the whole run 23:14 to 00:57

Not checked: metal density, which the chip level fills and checks (integration notes).
