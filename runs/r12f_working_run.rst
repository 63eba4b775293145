r12f: first working run to sign-off, stopped
============================================

``make signoff`` in the working build at commit 35c8d71, the partition at four threads and the top
at eight. The partition's stages from the clock tree on ran again, although their inputs had not
changed: two ``make`` runs had shared the build folder during the trials, and one had written a
stamp while the other read it. Only one ``make`` runs in a build folder since.

The partition routed clean (1,475 s of detailed routing, against 1,280 s in run r11), and the top
on the routed partition's timing views reached global route with no overflow, setup +0.104 ns and
hold +0.100 ns (fast), against +0.268 and +0.100 ns in run r11. The tie rule did not hold on the
partition's final layout::

   FAIL  ties         every load within 9.2 um a fF of its input capacitance, partition pins within 100 um (worst 196% of its limit), 41 beyond

The repairs after the clock tree had moved flip-flops, and with them the ties of SRAM inputs
beside the corridor, where the rows are full. The run was stopped during the partition's sign-off
and the top's detailed routing. The ties are now fixed in place once every load is in reach, and
the reach pass runs again after the repairs at global route. A partition rebuilt from detailed
placement with both changes left no load beyond its distance at global route, with setup +0.11 ns
and hold +0.10 ns after repair. Run r12g repeats the working run.
