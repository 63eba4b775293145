r12c: the upper partition row on the router's tiles
===================================================

Top trials to global route at eight threads on timing views of the placed partition.

The top floorplan script moves the upper row up a track at a time until its edge lies far enough
into its 7.2 um routing tile. At 2.5 um (edge 2.64 um in) 22 overflows were left at the upper
corridors, again in tiles of no capacity. At 4.5 um (edge 4.74 um in, like the lower row's 4.68 um
above its edge) the global route finished clean::

   Total           727612        175700           24.15%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1557583 um

The spine is then 290.22 um tall and the die 3,008.64 x 1,806.90 um. Timing on these views is
not the top's: the placed partition's views carry no clock tree, and the top's tree balanced against
them gave a recovery path of -9.5 ns. The top is judged again on the routed partition's views
(r12f).
