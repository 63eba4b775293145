r13: release runs at 9293071 and 3bff0cc, stopped in the top's detailed route
=============================================================================

Run r13 was the release driver of run r12 (``make signoff SIGNOFF_FLAGS=--record`` and the hand-off
and release steps) in a fresh clone of commit 9293071, with build/ linked to an empty folder, the
partition at four threads and the top at eight. It ran with the session's whole environment, not
the reduced one of the release runs. Commit 9293071 adds the partition-diode rule of the
specification's floorplan section: a diode within 10 um of every top gate that a partition output
drives (design review row A7).

The partition's layout was the same as run r12's (the change of ``flow/tie_rule.tcl`` adds an
argument that only the top uses), and its sign-off passed with the same figures::

   SIGNOFF PASS mqc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

At the top's global route the rule converged in three legalizations (``flow/top/partition_diodes.tcl``)::

   partition_diodes: 167 gates without a diode within 10.0 um, 167 diodes placed, 29 of them on a site that movable cells held
   partition_diodes: 70 gates without a diode within 10.0 um, 70 diodes placed, 9 of them on a site that movable cells held
   partition_diodes: 1 gates without a diode within 10.0 um, 1 diodes placed, 0 of them on a site that movable cells held
   partition_diodes: 0 gates without a diode within 10.0 um, 0 diodes placed, 0 of them on a site that movable cells held
   route_global: slow setup WNS 0.179 ns TNS 0.000 ns, hold WNS 0.314 ns TNS 0.000 ns
   route_global: fast setup WNS 2.468 ns TNS 0.000 ns, hold WNS 0.101 ns TNS 0.000 ns

The top's detailed route went from 7,498 violations to 2 by its 33rd iteration and held those 2
until it was stopped at its 45th, at two to three minutes an iteration. They were shorts between
partition 0's port nets ``win_pixels[1]``, ``[3]`` and ``[5]`` on Metal4, 0.3 um above the corridor's
mouth (x 745.8 to 746.5 um), whose pins stand on neighbouring tracks. Run r12, with nearly the same
placement there (the same buffers, and the same diodes within a row or 4 um), also sat at 2
violations from its 20th to its 31st iteration and then ended clean.

A copy of run r12's build, with the top's stages from global route done again at 9293071 (working
build t13), gave the same route (1,259,762 um of wire at the same iteration) and held the two
shorts to its 57th iteration. The top's route stage would have run to the router's 64th iteration,
and each antenna round after it again from the same state.

Decided:

* Commit 2804287 routes the nets of the detailed route's leftover violations again in the ECO. A
  release run at that commit (r14) was stopped after 25 minutes, in the partition's flow, since the
  route stage before the ECO was unchanged.
* Commit 3bff0cc stops the top's router at 40 iterations (runs r11 and r12 ended clean at the 34th
  and 31st), and destroys the wires of the nets in its violations and routes them again from new
  guides, two rounds at most, in the route stage and in the ECO (``flow/top/violations.tcl``). On
  run r12's routed top, with r13's three nets named, that ended with 0 violations in about six
  minutes. Run r15, the release driver at 3bff0cc, was started.
* The working build t13 at 3bff0cc's route scripts then showed that this does not cure r13's case:
  the router ended its 40 iterations at 2 violations, and each of the two rounds that routed the
  three nets again ended at 2 as well, the same shorts on the same nets.
* The cause was read from the layout: the TopMetal1 VDD strap at x 750.15 to 756.15 um ends in
  partition 0's fan-out strip and drops a via stack to the rails at y 762.93 to 764.19 um, 4.4 um
  above the partition's edge, beside the corridor's westmost ports, taking about 12 upright tracks
  on Metal2 to Metal5 there. The partition's own grid had met the same fault below its corridor
  (design review row A2). Commit f430556 leaves out every via and pad of the top's grid inside the
  four fan-out strips (168), whose rails feed no cell. Run r15 was stopped in the top's detailed
  route, and run r16 is the release run at f430556.
