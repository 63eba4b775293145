r06: top rebuilt, ECO and sign-off at both levels
=================================================

The top flow from synthesis to GDS at commit f695f42, eight threads, on the partition's hand-off
views of run r04, then three ECO rounds on the routed database. The last round ran the ECO stage of commit
01ebccf, whose files the sign-off runs used. The partition layout is that of run r04;
its sign-off was run again because its bench is the top's, whose RTL changed.

The last ``signoff run signoff/brechin_mqc.toml --record`` gave SIGNOFF PASS, with 30 checks passed
and frozen, rebuilt, faults and record not applicable (record wrote the top's rows of
runs/signoff.csv). The partition's run on the same RTL gave SIGNOFF PASS with 29 checks passed,
record included.

::

   PASS  slack        42 of 42 items passed, 55 s
   PASS  clocks       16 of 16 items passed, 75 s
   PASS  lvs          11 of 11 items passed, 371 s
   PASS  drc          3 of 3 items passed, 771 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS brechin_mqc: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ns)
     - Hold WNS, slow / fast (ns)
     - Other figures
   * - clock tree, before repair
     - -0.298 / -1.667
     - -0.906 / --
     -
   * - repair
     - +0.319 / 0
     - +0.171 / +0.091
     -
   * - global route, after repair
     - +0.139 / 0
     - +0.252 / +0.101
     - 411 diodes at the partition boundary
   * - detailed route
     - --
     - --
     - 6,997 router markers to 0 in 31 minutes, then two antenna rounds
   * - ECO round 3, on extracted parasitics
     - +0.318 / 0
     - +0.223 / +0.051
     - 49 cells added or resized, 90 nets routed again
   * - sign-off
     - +0.411 / 0
     - +0.223 / +0.080
     - shift mode +7.95 setup

Sign-off figures: clock latency 2.97 ns (slow), port skew 0.410 ns on ``clk`` at slow (limit 0.5),
clock slew 119 ps at the typical corner (limit 150), 12,973 placed cells and 273,423 um2 of cell
area at the top, 57,131 cells over all levels, 1,179,708 um of wire, 85.05 mW on the workload with
the four partitions counted at 18.06 mW each, static IR drop 0.62% on VSS and 0.06% on VDD, DRC 0
and LVS clean. The partition GDS inside the top is not checked again by drc and lvs, which take
the partition's own passing run as the levels check does.

Equivalence and crossings
-------------------------

The first whole top run, on the layout of run r05, failed equivalence on partition 0's scan
inputs and crossings on chain 2.

::

   fail  macros  4 of 880 macro inputs differ from the RTL: u_partition_0/scan_in[0] ...
   fail  reset/rst_n  stage 1 of 2 (g_boundary[0].u_reset.u_meta) must feed one flip-flop of its
         own clock and nothing else, and feeds g_boundary[0].u_reset.u_sync, scan_lockup_2

In the RTL, partition 0's scan inputs came straight from the ports, and the top's own segment was
stitched ahead of them after placement, so in functional mode they carried that segment's last
flip-flop. The chains now enter partition 0 through an AND with ``scan_en`` in the RTL, and the
stitcher inserts the top's segment ahead of that gate, so both netlists hold the inputs at 0 with
scan enable low. The stitcher kept synchronizer first stages named ``meta`` off chain ends but
missed the reset synchronizers' ``u_meta``. Its pattern takes both names now, and no chain of
this run ends on one.

ECO rounds
----------

The first ECO round repaired setup, hold and the line-buffer SRAM's enable slew. Its sign-off run
had 28 checks passing and failed clocks and electrical.

::

   fail  fanout/func/slow_1p08V_125C: clkbuf_0_u_front.u_window_former.delay_clk/X 16 (at most 8)
   fail  port_skew/func/slow_1p08V_125C/clk: 0.50396 ns (at most 0.5),
         u_front.u_input_stage.palette_count[2]$_DFFE_PN0P_/CLK at 2.457, mean 2.961
   fail  slew/func/typ_1p20V_25C: 157.62 ps (at most 150), scan_lockup_3/GATE_N

The tree builder had driven the 16 level-four buffers of the gated ``delay_clk`` tree from one root
buffer. The subtrees under two level-three buffers of the register tree were 0.3 to 0.5 ns ahead of
the other port registers. The lockup latch of chain 3 sat at the chain's tail, 800 um from the
leaf buffer of its clock. The ECO stage now splits a tree buffer with more than 8 loads, handing
the farther half to a copy placed among them; moves each lockup latch more than 100 um from its
clock leaf's buffer beside that buffer; and puts a buffer ahead of each leaf whose port registers
average more than 0.3 ns before the port registers' mean (ten leaves). In the ECO's own session the
earliest port register went from 0.388 to 0.311 ns before the mean.

The second round's sign-off failed routing, lvs and parasitics on five of the ten new delay nets,
which had no wires at all. The incremental global route had been started after these edits, so a
net got guides only when legalization happened to move one of its cells. The incremental route now
starts ahead of every edit, and the stage fails when a net with two or more pins has no wire. That
check stopped the stage once on the same five nets before the order was corrected.

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - Passed
     - Failed
     - Setup / hold (ns)
   * - whole run on the r05 layout, before any ECO
     - 22
     - equiv, rtl, structure, crossings, slack, electrical, lvs, levels, record
     - -0.025 / +0.070
   * - this layout, ECO round 1
     - 28
     - clocks, electrical
     - +0.335 / +0.094
   * - ECO round 2
     - 27
     - routing, lvs, parasitics
     - +0.436 / +0.080
   * - ECO round 3
     - 30
     - none
     - +0.411 / +0.080

Own checks on the final layouts
-------------------------------

``make flat-timing`` linked both levels' final netlists with each level's sign-off parasitics and
passed in both modes. The worst hold path, from the flow control to the window former's delay line
at the fast corner, reads 0.028 ns flat against the top's own 0.080 ns, so the partitions' real
clock pins move the top's tree by some tens of picoseconds.

::

   mode   corner     setup      hold   setup x    hold x  notes
   func   slow      0.200     0.168     3.675     0.741  PASS
   func   fast      3.042     0.028     6.616     0.222  PASS
   shift  slow      7.753     0.168     7.753     0.741  PASS
   shift  fast      8.874     0.028     8.874     0.222  PASS

The scan shift simulation passed on the partition's final netlist (four chains of 597, 597, 597
and 595 flip-flops) and on the top's with the partition's (chains of 2,931, 2,931, 2,931, 2,923
and 55). The TopMetal2 spacing script found no violation in the top's GDS.

Antennas inside the partition
-----------------------------

``scripts/antenna_strict.py`` runs a variant of the kit's antenna deck in which a diode protects
only the net it is on. On the partition's GDS it finds 12 gate polygons over the ratio of 200 and 8
over 220, up to 253, and it fails. They are the gates of six SRAM address inputs. The SRAM LEF
gives their own internal Metal2 as ANTENNAMAXAREACAR (44 to 73), which OpenROAD's check_antennas
leaves out, so its ratios stop at 181 and no diode was added. Sign-off's antenna check and the
kit's deck pass them. A diode beside each SRAM input whose net is longer than the ratio left over
allows cleared all of them on a copy of the routed partition (99 diodes, 0 router markers, setup
and hold unchanged), and broke the fanout limit on one net that already had 8 loads. Run r07 puts it in the flow.

On the top's GDS, with the partitions inside, ``make antenna-strict`` took 24 minutes and failed on
the same eight partition gates. The top's own cells have one gate at 201.4, within the 220 that
this stricter reading allows.

::

   antenna_strict: brechin_mqc: 2 gate polygons over the rule, ratios 201.4, 201.4
   antenna_strict: 14 gate polygons over the rule, 8 above 220

Not run: the kit's density rules (sign-off notes that density was not checked).
