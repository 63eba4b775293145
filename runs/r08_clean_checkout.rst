r08: first sign-off runs from a clean checkout
==============================================

``make signoff`` was started from fresh clones of main, each with its build folder linked to an
empty folder under /var/cache, four threads at the partition and eight at the top. Run A (commit
b9911be, the design of run r07) was stopped in its partition sign-off once run B had started. Run
B (commit f095d23) carried the removal of the engine's unused re-initialization bits, the new
partition timing models and the ECO's port register set. It failed in three places, each fixed at
its cause before the next run.

Antenna left after the repair round
-----------------------------------

The partition's detailed route repaired five antenna nets once and routed again, which left one:

::

   Net: win_pixels[19]
     Pin:   hold8534/A (sg13g2_dlygate4sd3_1)
       Layer: Metal2
         Cumulative area ratio:  478.47
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

The rerouting after a repair can leave a new long Metal2 wire on a port net, whose driver is
outside the partition. flow/partition/route_detail.tcl now repeats the repair and the route for
up to three rounds while check_antennas finds a violation. Replayed on run B's database, the second
round inserted one diode and ended with none.

Partition outline derived again
-------------------------------

The RTL change shrank the partition's logic by about 2,200 um2 (240,464 against 242,658), and the floorplan, which derived the
outline from the cell area, gave 1,488.48 x 744.24 um instead of the frozen 1,491.84 x 745.92 um.
The top followed with a die of 3,048.96 x 1,837.98 um, and its global route ended with overflow:

::

   Metal3          182754         71702           39.23%             1 /  0 /  9
   Metal4          175623         13600            7.74%             0 /  4 / 11
   Total           769054        166162           21.61%             4 /  6 / 28
   [ERROR GRT-0116] Global routing finished with congestion.

The outline is fixed at RTL freeze, so flow/partition/floorplan.tcl now holds it at 1,491.84 x
745.92 um and keeps the derivation only as a check that the cells still fit (744.24 um is needed).

Gate simulation from a random start
-----------------------------------

Sign-off's gate simulation starts from random states. Every run failed at the partition level with

::

   BENCH FAIL: 2.400 ns, cycle 0: reg_ack 0 reg_rdata 0x321565ca 1 ns after register port reset assertion

A synchronized reset that starts low never falls, and a simulated flip-flop with an asynchronous
reset acts only on the falling edge, so ``reg_rdata`` kept its random value through the power-up
reset. The bench now arms its port checks when the power-up reset ends; every later reset, in the
reset tests among them, is still checked from its assertion. Clocking the design with both resets
high before power-up was tried first and tripped the merger's assertions on random state. With the
change, ``--only gatesim`` on run B's netlists passed 20 of 20, and the top's bench, coverage and
mutants passed on the RTL.

Other findings
--------------

The CI floorplan check failed on run B's partition placement (``chain 0: 595 flops from scan_in[0]
to win_hold``): the chain's last flip-flop is the port register of ``win_hold``, and the check's
tracer stopped at that port. It now follows a register's output to the next scan input or to the
scan output before any other port, and passes on the placements of runs r07 and B.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run B
   * - partition detailed route
     - 0 router violations, 1 antenna net left
   * - partition sign-off
     - 28 passed; gatesim and antenna failed
   * - top global route
     - overflow 28
   * - stages after it
     - not reached
