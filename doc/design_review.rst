Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, and again later
from the same documents. Each finding gives the failing case, its severity, the fix now in the
design, and the test or run that covers it. Bench runs are named by their plusargs (``test=...``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - serious
     - A nine-color header takes six beats. With only a beat register and the serializer ahead of
       the coder, the next region's first window comes two or three cycles after the last one,
       with header data waiting, so back-to-back regions fall below one pixel per cycle.
     - The header parser sits ahead of an eight-beat pixel FIFO, with double-buffered palette and
       geometry, so the header beats limit only regions of fewer than 12 pixels. The chunk merger
       takes a chunk of ``w`` words in ``w + 2`` cycles, so a run of regions of ``N`` colors needs at
       least ``4 (N - 1)`` pixels a region, 32 for nine colors, as the interface document states.
     - ``test=workload`` (``FIGURE pixel_rate``), ``test=widths``
   * - R2
     - serious
     - The 256-cycle state clear counted as bubbles, and a clear at every epoch wrap stalled the
       input every 512 regions.
     - Performance counters start at the first window after the clear. No clear at the wrap: each
       bank re-initializes two addresses a region in free write slots.
     - ``test=workload``, ``test=epoch`` (over 1,100 regions)
   * - R3
     - serious
     - Pixel ``m - 3`` of the previous region writes context X at the edge at which pixel ``m``
       reads X. The bypass rejected ``m - 3`` on its epoch and the undefined collided word was
       used.
     - A collision is detected on valid, bank and address alone. The initial state replaces the
       word when the epochs differ. An engine assertion flags any use of a collided word.
     - ``test=contexts``, assertion armed in every run
   * - R4
     - serious
     - Pixel ``m - 1`` crosses a byte boundary with B = 0xFF, and pixel ``m`` crosses the next one
       in the following cycle. With carry and 0xFF resolved after the code cycle, pixel ``m`` used
       CT = 8.
     - B, the carry into B and the 0xFF test stay in the code cycle. Only byte emission is
       pipelined.
     - ``test=contexts``, placed timing of the code loop
   * - R5
     - serious
     - A row of eight pixels is written to the line buffer at the edge after its last pixel, and the
       next row needs it in the next cycle. Narrow rows outrun the SRAM.
     - Rows of 16 pixels or fewer are held in the window former's flip-flops.
     - ``test=widths``
   * - R6
     - serious
     - A core reset after the core raised its acknowledge, while the register side holds it, lets
       the register side capture cleared data. A register port reset while the core samples the
       held address and data tears a write.
     - The core's read-data register has no reset. The held address, data and enable have no
       reset. No ``reg_clk`` flip-flop is cleared by the core reset (see S2). The interface
       document states every outcome.
     - ``test=resets``
   * - R7
     - serious
     - A nine-color region followed by a two-color region gates the engines for colors 3 to 8 from
       the next window, so their flush, write-backs and last chunks never leave.
     - Clock-gate enables include pending write-back, flush and chunk. The flush does not wait for
       a valid window.
     - ``test=finish``
   * - R8
     - serious
     - 81 register port wires climb one 20 um channel with about 56 usable tracks.
     - Register port pins in three groups of at most 30 below the western, middle and eastern
       channels, all channels 24 um, a track budget per channel in the floorplan script.
     - top global route, CI floorplan check of pin sides
   * - R9
     - minor
     - The die height did not add up.
     - Recomputed in the top floorplan script from the partition outline.
     - top floorplan run record
   * - R10
     - minor
     - Tie and hold cells on the SRAM inputs (700 to 1,000 a partition) were missing from the cell
       budget.
     - Counted in the unit budget and in the utilization.
     - cell counts at synthesis and placement in the run records
   * - R11
     - minor
     - About 100 partition pins in a 40 um corridor at two-track spacing need more slots than the
       corridor has.
     - Pins at one-track spacing on Metal2 and Metal4, with no SRAM halo in the corridor.
     - partition floorplan, CI floorplan check
   * - S1
     - serious
     - Address X is changed in region ``r``. In region ``r + 256`` a window uses X before its
       re-initialization with a state that does not change, so nothing is written, and the
       re-initialization is skipped as used. In region ``r + 512`` the 9-bit epoch equals ``r``
       again and the stale state is taken as current.
     - A window that uses one of the region's due re-initialization addresses is always written
       back with the current epoch, even when its state is unchanged.
     - ``test=epoch``
   * - S2
     - serious
     - The core reset asynchronously clears ``reg_clk`` flip-flops (read-data capture and
       acknowledge synchronizer) just before the host samples them, giving a torn word and a
       metastable control state.
     - No ``reg_clk`` flip-flop is reset by ``rst_n``. A request pending across a core reset is
       served after it, and read data is captured once from a register that has no reset.
     - ``test=resets`` (core reset at every offset of a transfer)
   * - S3
     - serious
     - A one-pixel region right after region ``r`` starts its flush one cycle after ``r``'s flush,
       and the flushes overlap.
     - The top never issues two end-of-region windows less than four cycles apart.
     - ``test=finish`` (regions of one to six pixels back to back)
   * - S4
     - serious
     - Pixel packing at odd widths was not defined, so the block and the classifier could frame
       regions differently.
     - Continuous raster packing across rows, with the upper pixel of the last beat ignored when
       the pixel count is odd. This must be confirmed with the classifier's owner.
     - ``test=widths``

Release 2.0 changed the floorplan at both levels and the tie cells. The change plan was reviewed
in the same way from the requirements and the specification's floorplan and power sections, with
the plan's figures recomputed and the plan's own trial layouts routed again. A1 to A5 came from
that review, and A6 to A8 from the runs that followed it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - A1
     - serious
     - The partition's strips between the outer SRAMs and the core edge narrow from about 38 to
       26 um, just over the 24 um at which a strip is blocked whole. They keep 21.9 um of rows,
       which the placer fills to 50-55% (release 1.1: 0 to 28%), and a TopMetal1 strap pair takes
       8 um of their upright tracks. Global route gave 1,158 overflows (Metal5 660, Metal4 321).
     - Global placement fills the strips to 30% at most (a partial placement blockage). Blocking
       them whole also routed, at 0.3 ns worse setup before repair.
     - run r12a, global route of the partition
   * - A2
     - serious
     - The middle TopMetal1 pair runs under the 103 ports at the corridor's mouth (x 721.92 to
       746.40 um), and its via stacks to the rails take upright tracks that the port wires need:
       two overflows at y 504 to 511 um in every partition variant.
     - The middle pair's via stacks within 20 um below the corridor are left out. The rails there
       belong to full-width rows that the other straps feed.
     - run r12a, 0 overflows; ``signoff`` power grid check
   * - A3
     - serious
     - A spine at 45% of its rows (70 rows, 267.12 um) overflowed 149 times at global route, 87 of
       them below the line buffer, where the rows are 40 um tall (73 um in release 1.1) and also
       serve the west edge pins. At 40% (75 rows) 36 overflows remained at the upper partitions'
       corridors, 36 um from the line-buffer SRAM (48 um in release 1.1).
     - The spine is sized for its cells at 40%. The top SRAMs stand at the die edges, and the upper
       row is aligned to the router's tiles (A6).
     - runs r12a, r12b and r12c, global route of the top
   * - A4
     - minor
     - Nothing held the tie distance after legalization. Loads ended up to 113 um from their tie
       in the partition and 45 um at the top, against 30 um. A ``part_id`` tie cannot stand within
       30 um of its pin, since the fan-out strip in front of the corridor is 30 um deep.
     - A second pass after detailed placement moves each load beyond its distance to a nearer tie
       with a free load, or gives it a new tie on the nearest free site, in up to four rounds.
       Partition pins have a distance of their own (100 um). CI's floorplan check and
       ``make check-ties`` check every tie net.
     - run r12e; ``make check-ties``, ``make check-ties-bad``
   * - A5
     - minor
     - The plan derived one distance from a smallest tied pin of 3.1 fF. The slow-corner Liberty
       gives 2.62 fF for ``B_BIST_BM`` and 2.85 fF for a flip-flop's D pin at the top, and Metal3
       (0.183 fF/um) is worse than Metal2.
     - The distance is derived per pin from its Liberty capacitance and Metal3's wire capacitance:
       9.2 um per fF.
     - run r12e; ``make check-ties``
   * - A6
     - serious
     - The upper partitions' port edge fell 0.54 um into a 7.2 um routing tile (release 1.1: 5.82
       um), which left the tile no track outside the partition. The ports there drew 22 to 40
       overflows, and still 22 with the edge 2.64 um in.
     - The upper row moves up a track at a time until its edge lies 4.5 um into its tile.
     - runs r12b and r12c, global route of the top with 0 overflows
   * - A7
     - serious
     - The diode beside each top gate that a partition output drives was placed at the gate and
       then legalized, which moved 30 of the 167 more than 10 um away and up to 49 um. The diode of
       ``data_q[37]/D``, 47 um away, joined the gate only through Metal4 and Metal5, after the
       partition's own Metal4 corridor wire, and the strict antenna check read 243.5 against 220.
     - Each such diode takes a free row site within 10 um of its gate's pin, or a site that only
       movable cells hold and is fixed there; placement, the repairs at global route and the ECO
       keep the rule, and ``make check-diodes`` checks it on the top's final layout.
     - run r12 (the miss), run r13; ``make check-diodes``, ``make check-diodes-bad``,
       ``make antenna-strict``
   * - A8
     - serious
     - A2's fault at the top: a TopMetal1 strap of the top's grid ended in partition 0's fan-out
       strip and dropped a via stack (5.6 um wide, Metal1 to TopMetal1) 4.4 um above the corridor's
       westmost ports. The router kept two shorts between three of those port nets through 40
       iterations and two reroutes of the nets from new guides.
     - No via or pad of the top's grid inside the fan-out strips, whose rails feed no cell.
     - run r13 (the shorts), run r16
   * - T1
     - minor
     - Release 3.0's plan worked its bank-change case as pixels m, m + 1 and m + 2 of one context
       with m + 1 in the other bank, which cannot occur, since context bit 9 is the bank. With all
       three in one context, edge m + 5 registers ``select_write``, not ``select_past1``.
     - The specification's code-cycle derivation takes m and m + 2 in one context and m + 1 in
       the other bank, and gives the distance-1 and distance-3 cases.
     - side-by-side simulation of the engine against release 2.0's over 552,598 code cycles with
       no mismatch (outside the repository); ``make state-loop``, ``make formal``
   * - T2
     - minor
     - The plan counted the SRAM clock's advance over its capture registers as the gate and the
       gated branch (0.63 to 0.66 ns in working build t31) and left out the SRAM's own clock
       buffer (0.106 ns), so the advance is 0.52 to 0.55 ns. It also took every SRAM input path to
       have several nanoseconds to spare, but the line-buffer SRAM's ``A_MEN`` and ``A_ADDR`` come
       from the window former's step logic, +1.25 and +1.19 ns at 8.000 ns on release 2.0's
       layout and +1.14 and +1.15 ns in t31, and the advance comes out of them.
     - The specification states the advance net of the SRAM's buffer and the SRAM input figures,
       and ``make path-classes`` reports the SRAM inputs as classes of their own.
     - run r18a (t31); ``make path-classes`` on every release run
   * - T3
     - minor
     - The plan under review still named ``make state-loop`` at 8.695 ns, and its class table gave
       wire lengths from a first table that counted no wire on instance names with brackets (210,
       66 and 1,695 um for 422, 404 and 1,702 um).
     - Both taken from the corrected run r18 and the state-loop run at 8.000 ns.
     - run r18

