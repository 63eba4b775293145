r12g: working run at af299d7, stopped at the top's global route
===============================================================

``make signoff`` in the working build, and the release driver in a fresh clone (the first start of
run r12), both at commit af299d7 and with the same thread counts, gave the same layouts. The
partition routed clean (1,435 s of detailed routing), every tie net of its final layout met the
rule, and its sign-off passed in the clone::

   PASS  ties         every load within 9.2 um a fF of its input capacitance, partition pins within 100 um (worst 100% of its limit), 0 beyond
   SIGNOFF PASS mqc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's global route stage ended 1.95 ns short::

   estimate: slow setup WNS -1.333 ns TNS -4.803 ns, hold WNS -1.019 ns TNS -1.649 ns
   estimate: fast setup WNS -0.263 ns TNS -0.748 ns, hold WNS -1.230 ns TNS -2.825 ns
   route_global: slow setup WNS -1.947 ns TNS -44.878 ns, hold WNS 0.295 ns TNS 0.000 ns

The worst path ran from the output FIFO's read pointer to ``out_data[9]`` through a repair buffer
(``fanout2119``, ``sg13g2_buf_1``) that drove 0.70 pF with a 4.27 ns slew. Its net's route guides
reached from x = 1,512 to 2,995 um and down to y = 21.6 um: the route went round partition 1
through the middle and south channels. Before the routed estimate the same path had slack. The
hold repair had put 158 buffers beside the FIFO's registers (hold -1.23 ns at the fast corner on
``u_merger.u_fifo.queue_0[8]``), and the incremental route after it sent the net round. No repair
followed that route. A second setup repair in functional mode after the hold repair, with the
route kept up to date, gave on the same database::

   repaired: slow setup WNS -2.005 ns TNS -47.315 ns, hold WNS 0.295 ns TNS 0.000 ns
   route_global: slow setup WNS 0.131 ns TNS 0.000 ns, hold WNS 0.295 ns TNS 0.000 ns
   route_global: fast setup WNS 2.513 ns TNS 0.000 ns, hold WNS 0.101 ns TNS 0.000 ns

Both runs were stopped in the top's detailed routing. The change is commit 9ca11b4, and run r12
continued from it.
