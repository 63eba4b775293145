r19: release run at 7864f8a, failed on one SRAM address slew in the partition
=============================================================================

Run r19 was the release driver of release 3.0 (``make signoff SIGNOFF_FLAGS=--record``, ``make
handoff``, ``make handoff-readback``, ``make release``, ``make cell-counts``, ``make port-clock``,
``make hold-cells``, ``make sram-crossings`` and ``make path-classes``) in a fresh clone of commit
7864f8a with build/ linked to an empty folder, in an environment holding only PATH, HOME (an empty
folder), PDK_ROOT, FLOW_HOME and PYTHON_EXE, the partition at four threads and the top at eight,
from 15:06 UTC.

Two earlier starts were stopped. The first, at 1b9a0f6, was replaced after 30 minutes by one at
d349ec0, which held only later scripts and documents. CI on d349ec0 then failed its floorplan check
on the partition's tie rule::

   FAIL  ties         every load within 9.2 um a fF of its input capacitance, partition pins within 100 um (worst 137% of its limit), 7 beyond: {tie_reach_12 to g_engine\[1\].u_engine.u_bank0.u_macro/B_BIST_BM[31] 31.9 um} ...

The capture registers now fill the rows in front of each SRAM's data pins, so the new ties of the
reach pass found no free site near the SRAM corners, and legalization carried them out of reach.
Held on their site, they failed the detailed placer's row check in the partial blockages of the
strips beside the outer SRAMs. Commit 7864f8a holds every new tie on its site, keeps it out of
partial blockages, and lets it take a site that only movable cells hold where no free one is
within reach. The floorplan check then passed in working build t31, and the second start was
stopped in favour of this run.

Sign-off of the partition failed one item, the slew at an SRAM address pin::

   FAIL  electrical   17 of 19 items passed, 37 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst g_engine[0].u_engine.u_bank0.u_macro/B_ADDR[5] 0.6378 ns (at most 0.5952)
   SIGNOFF FAIL mqc_partition (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

A unit-size ``a22oi_1`` drove the port-B address and the collision check's ``last_address0[5]`` over
80 um of wire. With the SRAMs clocked ahead of their capture registers, their inputs took 101 hold
cells instead of release 2.0's 309, and this net had none to drive it. The partition's electrical
repair at global route ran without margins on the estimated wires. Commit d33152d gives it 20%
on slew and capacitance, as the top's repairs have.

The partition met timing at 8.000 ns: setup +0.309 ns (slow), hold +0.100 ns. The top passed every
check but ``levels``, which failed on the partition's report::

   FAIL  levels       0 of 1 items passed, 0 s
           fail mqc_partition: build/mqc_partition/signoff/report.json says FAIL
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_pixel_rate=1 ... power_mw=92.954 period_ns=8 setup_slack_ns=0.31322 hold_slack_ns=0.069672 ...

``make signoff`` gave 19 of 21 steps passed, the two sign-offs failing. Every project check passed,
``formal`` with the new proof of the packer's reset among them, and ``flat-timing`` and
``model-timing`` at 8.000 ns (ns)::

   mode   corner     setup      hold   setup x    hold x  notes
   func   slow      0.309     0.248     2.257     0.579  PASS      (flat)
   func   fast      2.373     0.065     5.645     0.163  PASS
   func   slow      0.313     0.248     2.202     0.542  PASS      (timing models)
   func   fast      2.321     0.070     5.599     0.149  PASS

The flow's repair at the top met the SRAM read paths: each SRAM took its clock from the delay chain
ahead of its capture registers' gate, 0.54 and 0.59 ns before the mean of the top's flip-flops
(2.73 and 2.69 against 3.27 ns at the tree), and hold repair after the tree found 613 endpoints
(r17: 719) with a worst of -0.311 ns (r17: -1.308 ns), both on the line-buffer SRAM's ``B_DIN[7]``.
The run went on to the hand-off and release steps, whose results this record does not use.
