r09: clean-checkout sign-off and release run
============================================

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit 833ec88, with build/ linked to
an empty folder under /var/cache, four threads at the partition and eight at the top, the
partition's sign-off beside the top's flow. Every stage ran from synthesis. The partition signed
off, and the top's sign-off failed one electrical item. The ECO fix (commit 31b4218) was pulled
into the same checkout and ``make signoff`` run again, which rebuilt the top from its ECO stage
(the content hashes of every earlier stage were unchanged) and repeated both sign-offs and every
project check. ``make handoff``, ``make cell-counts``, ``make port-clock`` and ``signoff run
--release`` at both levels followed. This run was not repeated from an empty folder at 31b4218.

First pass
----------

::

   SIGNOFF PASS mqc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
     u_front.u_window_former.u_line_buffer.u_sram.u_macro/A_DOUT[6] 67.63 fF (at most 64)
   SIGNOFF FAIL brechin_mqc (not signed off): 28 passed; failed: electrical; open: goals

The line buffer's read-data output drove a repair buffer 232 um away. The repair before routing
reads placement estimates, which had the net under the limit, and extraction at the slow corner's
1.12 times capacitance put it over. The ECO now puts a buffer beside every SRAM output whose load
lies more than 150 um from the pin, before its electrical repair (seven outputs of the two top
SRAMs). Timing at the ECO stage did not move (slow setup +0.276 ns, fast hold +0.096 ns).

Second pass
-----------

::

   SIGNOFF PASS mqc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN brechin_mqc (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

The open item is the locked goal ``bench_state_loop_cycles``, which reads a figure from the sign-off
bench. That bench may not reach inside the design: the sign-off rules forbid hierarchical
references into it, and ``bench/inside`` rejected probes attached by ``bind``, while the count
needs the partition ports and the state banks. The project's own run, ``make state-loop``, binds the probes and printed 5 cycles over 451,156 windows
(limit 5). The row stood in signoff/pending as a fault of the sign-off command. After this run the
goal left the locked limits, and the state loop is measured by the project's own run alone (run
r10).

.. list-table::
   :header-rows: 1

   * - Figure
     - mqc_partition
     - brechin_mqc
   * - setup / hold slack (ns)
     - +0.504 / +0.099
     - +0.414 / +0.090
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
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - coverage (lines, branches), mutants (all, control)
     - 99.5%, 99.2%; 93%, 90%
     - 99.8%, 99.4%; 93%, 95%

The top's two worst setup paths in ``func`` mode, from sign-off's per-path table
(timing/func/slow_1p08V_125C), are ``pix_valid`` to ``u_front.u_input_stage.beat_row[14]`` at
+0.4136 ns and partition 2's ``scan_out[1]`` to partition 3's ``scan_in[1]`` at +0.4153 ns. The
second runs through the partitions' timing models, which keep the scan arcs so that the shift mode
can use them. In ``func`` mode ``scan_out`` is held at 0 inside the partition, so flat timing has no
such path.

Release
-------

::

   SIGNOFF PASS mqc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL brechin_mqc (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

``--release`` allows nothing open, so the state-loop goal fails there, and release 1.0 is not
signed off. Every other check of the top passed, the record of runs/signoff.csv among them.

Timing models against flat timing
---------------------------------

In run r07, flat timing found a fast-corner hold of +0.028 ns where the top's sign-off found
+0.080 ns. The path lies inside the top (``u_front.u_flow_control.g_copy[2].eor`` to the scan input
of ``u_front.u_window_former.delay_line[115]``), and the difference came from the standard-cell
Liberty: flat timing read the kit's revision 0.1.4, whose pins carry capacitance ranges, and
sign-off reads the flow platform's revision 0.1.3. Across the boundary the views were further off
(+0.285 ns at sign-off against +0.222 ns flat on the worst hold). Their causes were the Liberty
revision, the views' nominal parasitics, the derates that write_timing_model leaves out of the
input checks, the checks' ideal input slew and the clock pin's ideal edge.

The views are now written on revision 0.1.3 with the corner's parasitics at sign-off's spread,
and each input check is moved by the slack that the derates and the clock pin's slew (0.18, 0.12
and 0.09 ns) cost from that pin, at an input slew of 0.3 ns, which the models set as the inputs'
limit. Flat timing reads revision 0.1.3 as well.

.. list-table::
   :header-rows: 1

   * - Worst path across the boundary (ns)
     - r07 sign-off
     - r07 flat
     - r09 sign-off
     - r09 flat
   * - hold, fast
     - +0.285
     - +0.222
     - +0.156 (``u_partition_1/ck_data[2]``)
     - +0.152 (``u_partition_1/ck_data[15]``)
   * - hold, slow
     - +0.749
     - +0.741
     - +0.595
     - +0.587
   * - setup, slow, data ports
     - +5.722
     - +5.412
     - +5.427 (``u_partition_0/win_pixels[25]``)
     - +5.420 (``u_partition_0/ck_data[22]``)
   * - hold inside the top, fast
     - +0.080
     - +0.028
     - +0.090
     - +0.090

Hold at both corners and setup at the slow corner now agree within 9 ps. Setup at the fast corner
differs by 68 ps (model pessimistic, +7.17 against +7.23 ns), and the reset input's recovery by 25
ps (+3.564 against +3.589 ns), both on the safe side. The r07 figures come from that run's
sign-off timing and flat timing reports, the data-port setup from their per-path tables.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make state-loop``
     - PASS, ``FIGURE state_loop_cycles 5`` over 451,156 windows
   * - ``make flat-timing``
     - PASS; func setup +0.504 ns (slow), hold +0.090 ns (fast), across the boundary +3.589 and
       +0.152 ns; shift setup +7.85 ns
   * - ``make scan-sim-partition``, ``make scan-sim-top``
     - PASS; 595 flip-flops in each partition chain, 2,923 in each top chain 0 to 3, 55 in chain 4
   * - ``make reset-xcheck``
     - PASS, no unknown control output at either level
   * - ``make tm2-spacing``
     - PASS, 38 TopMetal2 lines, none closer than 5 um over 50 um
   * - ``make antenna-strict``
     - PASS, no gate polygon over 200
   * - ``make utilization``
     - partition 56.1% (276,622 um2 over 493,497 um2), top 25.1%
   * - ``make formal``, ``make model``
     - PASS
   * - ``make handoff``, ``make handoff-readback``
     - PASS; the top's netlist view times every boundary group as sign-off does; its timing model's
       input checks lie within 28 ps of sign-off and its outputs within 71 ps
   * - ``make cell-counts``, ``make port-clock``
     - the tables of the README and the integration notes

The release check of the hand-off views was seen to fail once before this run, on a copy of the
views whose top netlist names one SRAM as the withdrawn macro (``make handoff
HANDOFF=build/handoff_check/handoff`` on that copy)::

   release_views: RM_IHPSG13_2P_1024x32_c2_bm_bist found in build/handoff_check/handoff/brechin_mqc/brechin_mqc.v

Not checked: metal density (sign-off notes it), and the chunk buffer's lane mutant, whose proof is
undecided.
