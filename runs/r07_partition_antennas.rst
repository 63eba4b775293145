r07: antenna diodes at the partition's SRAM inputs
==================================================

The partition rebuilt from detailed routing with the memory-input diodes of
flow/partition/antenna_diodes.tcl at commit a564c8e, four threads, then its sign-off with ``--record``, and the top
rebuilt on the new hand-off views with the flow of run r06.

Cause
-----

``make antenna-strict`` failed on the layout of run r06. Its deck counts a diode only on the net
that the layers evaluated so far have joined, and it found eight gate polygons above 220 inside
the partition, up to 253 against the rule's 200.

::

   antenna_strict: mqc_partition: 12 gate polygons over the rule, ratios 253.4, 253.4, 224.8,
   224.8, 222.3, 222.3, 222.1, 222.1, 209.1, 209.1, 203.2, 203.2

The gates belong to six SRAM address inputs. Their nets run 170 to 300 um on Metal4 or Metal2 to a
``sg13g2_buf_2`` that joins them only through Metal5. The SRAM LEF gives each pin's own internal
Metal2 as ANTENNAMAXAREACAR (44 to 73). OpenROAD's check_antennas leaves that ratio out, so its
ratios stopped at 181 and no diode was added, and sign-off's antenna check passes the layout.

Fix
---

After the first detailed route, every SRAM input whose routed net is longer than the wire that the
rest of the ratio allows (200 less the 20% antenna margin less the pin's own ratio, on the widest
minimum-width routing layer) gets an ``sg13g2_antennanp`` outside the SRAM edge beside the pin. A
net that would then exceed the fanout limit of 8 gets an ``sg13g2_buf_2`` there instead, which
gives the SRAM pin a short net. The changed nets are routed again incrementally.

::

   antenna_diodes: 100 memory pins, 99 diodes, 1 buffers
   antenna_diodes: 1 cells moved, 86 nets left for the router
   route_detail: 0 router violations

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r06
     - This run
   * - strict gate polygons over 200 / over 220
     - 12 / 8
     - 0 / 0
   * - setup / hold at sign-off (ns)
     - +0.445 / +0.106
     - +0.492 / +0.105
   * - placed cells, cell area (um2)
     - 18,943, 309,076
     - 19,042, 309,618
   * - power on the workload (mW)
     - 18.06
     - 18.06
   * - detailed route
     - 24 minutes
     - 30 minutes, the second pass included

The partition's sign-off gave SIGNOFF PASS with 28 checks passed (record wrote its rows of
runs/signoff.csv), DRC 0 and LVS clean.

::

   SIGNOFF PASS mqc_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The rule counts the whole net's wire, which bounds what a layer can join to the gate before the
driver's diffusion, so it adds far more diodes than the six failing pins need. A rule by layer
would need fewer.

The top, rebuilt on the new views with the flow of run r06, routed and took the same ECO edits as
there, with the same slack. Its sign-off gave SIGNOFF PASS with 30 checks passed (setup +0.411 ns,
hold +0.080 ns), and the strict check on its merged GDS now passes: the only gate over 200 is one
of the top's own at 201.4. Flat timing passed in both modes, with setup +0.247 ns and hold
+0.028 ns. The scan shift simulation passed on both levels' final netlists and the TopMetal2
spacing script found no violation.

::

   antenna_strict: 2 gate polygons over the rule, 0 above 220
   antenna_strict: pass
   SIGNOFF PASS brechin_mqc: 30 passed; not applicable: frozen, rebuilt, faults, record
