r05: top clock tree, repair and routing
======================================

The top flow at commit abbc7db with the repair stage of commit 1a122ec, four threads, on the
partition's hand-off views of run r04. Scan chains were stitched after global placement: chains 0
to 3 through the top's own flip-flops and then the four partitions, chain 4 through the ``reg_clk``
flip-flops.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ns)
     - Hold WNS, slow / fast (ns)
     - Other figures
   * - clock tree, before repair
     - -1.240 / -8.066
     - -0.861 / --
     -
   * - repair (slow and fast corners loaded)
     - +0.140 / 0
     - +0.209 / +0.083
     - 466 hold buffers
   * - global route, after repair
     - +0.390 / 0
     - +0.269 / +0.100
     - 125 more hold buffers
   * - detailed route
     - --
     - --
     - 7 router violations left after the stubborn-tile iterations, still running

::

   repair: slow setup WNS 0.140 ns TNS 0.000 ns, hold WNS 0.209 ns TNS 0.000 ns
   repair: fast setup WNS 2.491 ns TNS 0.000 ns, hold WNS 0.083 ns TNS 0.000 ns
   route_global: slow setup WNS 0.390 ns TNS 0.000 ns, hold WNS 0.269 ns TNS 0.000 ns
   route_global: fast setup WNS 2.664 ns TNS 0.000 ns, hold WNS 0.100 ns TNS 0.000 ns

Detailed routing reached 0 markers after 88 minutes, most of them on stubborn tiles with Metal3
shorts at the mouths of the partitions' pin corridors. The first whole top sign-off run on this
layout failed equivalence, crossings, slack, electrical and levels; run r06 gives each failure, its
cause and its fix, on a layout rebuilt from the corrected RTL and stitching.
