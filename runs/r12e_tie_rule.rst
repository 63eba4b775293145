r12e: tie rule from the pins' capacitance, and the partition outline
====================================================================

Partition to detailed placement at four threads, and the top to global route at eight threads on
timing views of the placed partition.

Each tied pin may lie 9.2 um from its tie for each fF of its slow-corner input capacitance (the
specification's floorplan section derives it), with 100 um for a partition pin at the top. At the
outline of 734.16 um the partition's 3,156 tied pins shared 603 ties, the second pass moved six
loads in three rounds, and CI's floorplan check passed::

   share_ties: 603 tie cells in place of 3156, fanout 8, distance 9.2 um a fF of pin capacitance
   tie_reach: 4 loads beyond their distance, 3 to a nearer tie, 1 to new ties, 0 ties left without loads removed
   tie_reach: 2 loads beyond their distance, 2 to a nearer tie, 0 to new ties, 0 ties left without loads removed
   place_detail: utilization 56.1% (257904 um2 of cells, 1062164 um2 of core less 602601 um2 of memories)
   PASS  ties         every load within 9.2 um a fF of its input capacitance, partition pins within 100 um (worst 100% of its limit), 0 beyond

With a tie serving 5.2 pins and release 1.1's buffer allowance of 5%, the outline script derived
732.48 um at 56.2%. At that outline the placement measured 56.5%, but three SRAM inputs in the
crowded corners beside the SRAMs stayed beyond their distance after four rounds (up to 47 um,
against 33 um): the free row sites near them were taken, and the legalizer moved every new tie
away. At 734.16 um the port and repair buffers added 5.4% to the logic. With that allowance the
derivation gives 734.16 um at 56.1%, where the rule holds, and the outline was fixed there.

The top's 1,672 tied pins shared 376 ties, and the second pass moved eight loads (378 ties in the
end, 4.4 pins a tie).

.. list-table::
   :header-rows: 1

   * - Level
     - Tied pins
     - Ties, release 1.1
     - Ties, r12e
     - Tie area saved (um2)
   * - partition
     - 3,156
     - 3,156
     - 604
     - 18,521
   * - top
     - 1,672
     - 1,672
     - 378
     - 9,391
