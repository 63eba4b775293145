r12b: the spine at 40% and the top SRAMs at the die edges
==========================================================

Top trials to global route at eight threads on timing views of the placed partition, as in r12a.

A spine sized for its cells at 40% of its rows (75 rows) routed below the SRAMs, but left 36
overflows at the upper partitions' corridors (x 700 to 800 and 2,200 to 2,300 um, y 1,020 to
1,060 um). A second trial that also kept the placer's density at 45% instead of 55% was stopped
after 20 minutes of overflow rounds. The upper corridor's ports were 31 um from the line-buffer
SRAM's inner end, against 60 um in release 1.1, so both SRAMs were moved to the die edges, a halo
from the edge. That left 40 overflows, 11 of them in tiles with no capacity at all::

   srcs: net:ck_data\[70\]   comment: capacity:0 usage:1 overflow:1
   bbox = (763.2000, 1044.0000) - (770.4000, 1051.2000)

The tiles of the router are 7.2 um from the die origin, and the upper partitions' edge lay at
1,044.54 um, 0.54 um into its tile (release 1.1: 5.82 um). The next run aligns the row (r12c).
