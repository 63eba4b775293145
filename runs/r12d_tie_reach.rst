r12d: tie distance after legalization
=====================================

Partition trials to detailed placement at four threads.

With the distance set by pin class (45 um for flip-flop reset pins, 30 um for SRAM inputs) and
nothing applied after the grouping, CI's new tie check failed on the placed partition::

   FAIL  ties         every load within 30.0 um of its tie (worst 59.0 um), 27 beyond

The detailed placement that follows the grouping moves cells in the crowded coding loops by up
to 236 um. A second pass after detailed placement was added: a load beyond its distance moves
to the nearest tie of its kind with a free load within reach, or gets a new tie. The new ties first
went to the load's own place and were legalized away again (18 of 27 still beyond), so a new
tie now stands on the nearest free row site, and a group's tie never stands inside a keep-out or a
macro. SRAM pins lie on the SRAM's edge behind a 6 um keep-out, so their ties first went 8 um out
to the channel. The pass runs in up to four rounds.

The design review then showed that the smallest tied pin is 2.62 fF, not 3.1 fF, and that a
``part_id`` tie at the top cannot stand within 30 um of its pin. The rule became the per-pin one
of r12e.
