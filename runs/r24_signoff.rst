r24: sign-off run of 0c5f723, the epoch-wrap testbench
======================================================

The epoch test of the sign-off bench repeats its region contents every 256 regions, so every word
that it changes is written again before an engine's 9-bit epoch comes round. An engine whose
``reinit_done`` ORs bank 0's choice of the current pair (``{2{reinit0}} | reinit_choice0[1:0]`` in
place of ``&``) therefore passed every CI test, although it leaves bank 0's odd address of each
region's pair with an old epoch, which aliases 512 regions later. Commit 08fba41 adds
``brechin_mqc_wrap_tb``, which codes a source region for each of the eight engines, leaves its
changed words unused for 511 of that engine's regions and codes an exact copy at epoch ``s + 512``
against the reference model. Sign-off runs it at both levels as an extra bench (seeds 1 and 2, for
coverage and mutants), and ``make bench-wrap`` and ``make bench-wrap-bad`` are CI and ``make
signoff`` steps. No RTL, constraint or flow file changed.

The release driver (``make signoff``, then ``make handoff``, ``make handoff-readback``, ``make
release``, ``make cell-counts``, ``make port-clock``, ``make hold-cells``, ``make sram-crossings``
and ``make path-classes``) ran in a fresh clone of commit 0c5f723 with build/ linked to an empty
folder, in an environment holding only PATH, HOME (an empty folder), PDK_ROOT, FLOW_HOME and
PYTHON_EXE, the partition at four threads and the top at eight, from 14:30 to 16:08 UTC, with
signoff/pending empty. Every step returned 0. ``make signoff`` passed 25 of 25 steps in 5,173 s::

   SIGNOFF PASS mqc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS brechin_mqc: 31 passed; not applicable: frozen, rebuilt, faults

The record check compared the figures with runs/signoff.csv (run r23) and passed, which run r23,
run with ``--record``, did not judge. ``make release`` gave the same lines. The wrap bench's two
runs took part in coverage and mutants at both levels (``mutants/bench1`` of each sign-off). The
draw is unchanged and so are its verdicts: 29 of 30 and 19 of 20 on the partition, 28 of 30 and 19
of 20 on the top, with survivors 26 and 108, and 11, 14 and 109, as in run r23. The engine fault
above is not in the draw.

The project's own wrap checks::

   bench-wrap: PASS, 12 runs
   reinit-pair: FAIL, 12 of 12 runs failed
   bench-wrap-bad: PASS, every run fails on a check region coded from an aliased state

The first failing line of the faulty copy at seed 1 names the copy of mask 8, at its epoch 515::

   BENCH FAIL: 145862.000 ns, cycle 18232: mask 8 region 568 (check of mask 8 at epoch 515, repeats region 3 of epoch 3): data word 0 of the chunk at byte 0 is 0x51d866b6, expected 0x51cf3b74

The flow made the same decisions as in run r23. Both routed pictures are byte-identical to the
committed ones, and the figures equal r23's:

.. list-table::
   :header-rows: 1

   * - Figure
     - r23
     - r24
   * - WNS: partition, top, flat
     - +0.386, +0.054, +0.054 ns
     - +0.386, +0.054, +0.054 ns
   * - hold (fast): partition, top, flat
     - +0.098, +0.038, +0.032 ns
     - +0.098, +0.038, +0.032 ns
   * - boundary, flat and through the timing models
     - +2.401 / +0.164, +2.361 / +0.152 ns
     - +2.401 / +0.164, +2.361 / +0.152 ns
   * - placed cells and area, partition and top
     - 16,294, 286,093 um2; 11,990, 268,734 um2
     - unchanged
   * - power, IR drop (top)
     - 92.95 mW, 0.186%
     - 92.95 mW, 0.186%
   * - state loop
     - 5 edges over 451,156 windows
     - 5 edges over 451,156 windows
   * - detailed routing, partition and top
     - 4,225 and 3,104 s
     - 1,396 and 1,190 s
   * - release driver
     - 268 minutes
     - 98 minutes

The other project checks gave r23's lines again: check-diodes (167 gates, farthest diode 9.6 um),
antenna-strict (4 gate polygons at up to 201.7), check-ties (0 failed at both levels), utilization
56.4%, scan-sim (4 chains on the partition, 5 on the top), port-domains and the bad inputs of each.

runs/signoff.csv stays run r23's, since this run was not made with ``--record`` and its figures
are the same. Not run here: metal fill and density, as in every release run.
