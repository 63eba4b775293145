r20: release run at d33152d, stopped in the top's global route
==============================================================

Run r20 was the release driver of run r19 in a fresh clone of commit d33152d, which gives the
partition's electrical repair at global route 20% margins on slew and capacitance, from 15:57 UTC.

The partition passed sign-off, the SRAM address of run r19 among the rest::

   SIGNOFF PASS mqc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=19.596 period_ns=8 setup_slack_ns=0.38629 hold_slack_ns=0.097618 ...

The top, built on the new partition's views, stopped in its global route. The first repair round
left one path at -2.299 ns, the pixel input ``pix_data[10]`` through a hold cell that drove 0.67 pF
towards a beat register 1.16 mm from its pin::

   repaired: slow setup WNS -2.299 ns TNS -4.409 ns, hold WNS 0.235 ns TNS 0.000 ns
        1    0.67    3.94    2.30    9.55 ^ hold4188/X (sg13g2_dlygate4sd3_1)

The second round met it, but the incremental route after the last legalization of ties and diodes
stopped with overflow::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: route_global.tcl, 92 GRT-0116

The stage failed the same way when run again. A full global route of the database that the stage
left had no overflow on any layer, and the placement estimate on it gave +0.136 ns of setup and
+0.202 ns of hold. Commit b06ef7d routes again in full when an incremental route stops with
overflow. The driver then ran on in the same build folder with the stage's new script (working
run r20b, which recorded the layouts of release run r21 ahead of it), and the release run r21
started from a fresh clone of b06ef7d at the same time.

The beat register's distance from the west edge (1,702 um of wire on the pixel input's worst path
in release 2.0, 1.16 mm here) is left as it is. The pixel input's budget then depends on the
repair of that one long net.
