# Brechin-MQC

Brechin-MQC is the lossless text-region mask coder of the host compression chip. It takes text
regions as 48-bit beats of RGB888 pixels with a palette of up to nine colors, maps each pixel to a
palette index, and codes the mask of every non-background color with the MQ arithmetic coder of
ITU-T T.88, Annex E. Eight coder engines in four copies of one hardened partition (`mqc_partition`)
code all eight masks at one pixel per cycle. The top (`brechin_mqc`) holds the input stage, the
line buffer and window broadcast, the chunk merger and output FIFO, and the register port. The
design is implemented on IHP SG13G2 at 115 MHz with 18 two-port 512x32 SRAMs. The withdrawn
two-port 1024x32 appears in no view that the flow reads.

![routed top level](doc/images/brechin_mqc_routed.png)

The routed partition: doc/images/mqc_partition_routed.png.

Both levels are signed off: `signoff` gives SIGNOFF PASS for `mqc_partition` (28 checks) and for
`brechin_mqc` (30 checks), run r07, and the project's own checks pass on the final layouts.

The RTL is frozen at commit 03617ab. Every later RTL change cites a report, a review finding or a
failing test.

## Targets and results

Figures come from the runs named in the last column (see runs/index.rst) at the commits given
there.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core clock | 115 MHz (8.695 ns), slow corner, 260 ps setup uncertainty, 5% OCV | partition +0.492 ns, top +0.411 ns, flat across both levels +0.247 ns | r07 |
| hold | 50 ps uncertainty, slow and fast corners | partition +0.105 ns, top +0.080 ns, flat +0.028 ns (fast) | r07 |
| pixel rate | 1 pixel per cycle sustained | `FIGURE pixel_rate 1.000000` (112,789 pixels, 0 bubbles) | bench `test=workload` |
| state loop | read, update and write-back within 5 cycles | written back 5 edges after capture, proved by sby | `make formal` |
| partition utilization | 56%, 2:1 outline | 56.5%, 1,491.84 x 745.92 um | r02 |
| top channels | at most 25 um | 24 um | r03 |
| placed standard-cell area | outline at 56% of core less SRAM | partition 278,995 um2 (56.5%, 1,495.02 x 747.51 um at 56%); top 214,682 um2 (24.6%: its outline is set by the partitions and SRAMs, 2,919.79 x 1,759.45 um at 56%) | r06, `make utilization` |
| partition cells | about 13,000 | 13,516 (12,448 without buffers) | r01 |
| top cells | about 11,000 | 8,029 synthesized, 12,973 placed; 57,131 over all levels | r06 |
| static IR drop | 3% per rail, 1.5% a level | partition 0.045%, top 0.62% (VSS) on the workload | r07, r06 |
| power | | 85.05 mW on the workload, the partitions at 18.06 mW each | r06 |
| antennas | ratio 200 | sign-off's check passes; strict check (diode counted on its own net) 201.4 at worst, within its 220 | r07 |
| sign-off | SIGNOFF PASS at both levels | PASS at both levels | r07 |

## Closed and open

Closed: the specification and interface document, the reference model with its decoder, the RTL of
both levels (frozen), the self-checking testbench (nine runs, all passing, coverage 98.97% of lines
and 98.86% of branches, mutants 28 of 30 and 18 of 20 on the top), the write-back bound proof, both
levels from synthesis to GDS with scan chains, clock trees, ECO and sign-off, the hand-off views of
the partition (one corner a session), flat timing across the levels, the scan shift simulation on
both levels' final netlists, the TopMetal2 spacing check, the strict antenna check with diodes at
the partition's SRAM inputs, and the CI checks. The SDC sets no limit
on clock-path slew, so no own slew script is needed beside sign-off's clock checks.

Open, each with its reason in signoff/pending:

| Item | State |
| --- | --- |
| mutant survivors | within the bars, still without a test that kills them: the chunk packer's `~last_served` held at 1 (free order between masks), a chunk-buffer lane compare (`fill == lane` held at 1), the SRAM wrapper's read enable during a write (`~a_we` held at 1), and a header check bit (`header_colors[0]` held at 0 in `<= 9`, equivalent by inspection, not proved); the bank-1 re-initialization queue lines of `mqc_engine` are not reached from the ports |
| locked cell counts | the locked limits double the specification's cell estimates |
| classifier packing | continuous raster packing awaits the classifier owner's confirmation |

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the CI test command: model self-test, formal proof, `signoff run --only lock,design,bench,coverage,mutants` on the top and `lock,design` on the partition, the partition flow through detailed placement with the floorplan check and early sign-off, and early sign-off of the top's synthesized netlist |
| `make signoff` | both levels to GDS, `signoff run` at each level, then the project's own checks |
| `make model` | reference model self-test |
| `make formal` | the engine's write-back bound proof and its cover trace |
| `make gds-partition`, `make gds-top` | the flow of each level to GDS |
| `make signoff-partition`, `make signoff-top` | the sign-off command at one level (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make flat-timing`, `make scan-sim-partition`, `make scan-sim-top`, `make reset-xcheck`, `make tm2-spacing`, `make antenna-strict`, `make utilization` | the project's own checks |

Tools needed: Yosys (with read_slang), OpenROAD with OpenSTA, Verilator, Icarus Verilog,
SymbiYosys, KLayout, Python 3, GNU make, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off.

## Documents

| Document | Content |
| --- | --- |
| doc/interface.rst | ports, input and output formats, registers, resets |
| doc/specification.rst | units, pipeline, memories and the map from the withdrawn macros, clocks, resets, scan |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| runs/index.rst | the table of runs and a record of each decisive run |
