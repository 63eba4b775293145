# Brechin-MQC

Brechin-MQC is the lossless text-region mask coder of the host compression chip. It takes text
regions as 48-bit beats of RGB888 pixels with a palette of up to nine colors, maps each pixel to a
palette index, and codes the mask of every non-background color with the MQ arithmetic coder of
ITU-T T.88, Annex E. Eight coder engines in four copies of one hardened partition (`mqc_partition`)
code all eight masks at one pixel per cycle. The top (`brechin_mqc`) holds the input stage, the
line buffer and window broadcast, the chunk merger and output FIFO, and the register port. The
design is implemented on IHP SG13G2 at 115 MHz with 18 two-port 512x32 SRAMs. The withdrawn
two-port 1024x32 appears in no view that the flow reads and in no hand-off view.

![routed top level](doc/images/brechin_mqc_routed.png)

The routed partition: doc/images/mqc_partition_routed.png. Both pictures are of run r10. The
layouts of runs r09, r10 and r11 are the same.

Both levels are signed off. In run r11, `make signoff` from a fresh clone of commit 9d2ba28
(release 1.1) with an empty build folder, `signoff` gave SIGNOFF PASS for `mqc_partition` and for
`brechin_mqc`, and again with `--release`. Every project check passed on that run's layouts,
among them the state loop at 5 cycles (limit 5) on the RTL and on the signed-off netlists, and
every bench test at eight bench seeds and from random start values (`make bench-seeds`, 120 runs).

## Targets and results

Figures come from run r11, `make signoff` from a fresh clone of commit 9d2ba28 with an empty build
folder (runs/index.rst and runs/r11_release.rst), unless the last column names another source.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| core clock | 115 MHz (8.695 ns), slow corner, 260 ps setup uncertainty, 5% OCV | partition +0.504 ns (`g_engine[0].u_engine.code_context[9]` to `coded_first[5]`); top +0.414 ns (`pix_valid` to `u_front.u_input_stage.beat_row[14]`, input budget 3.5 ns); flat across both levels +0.504 ns (the partition's path) | r11 |
| hold | 50 ps uncertainty, slow and fast corners | partition +0.099 ns, top +0.090 ns, flat +0.090 ns (fast) | r11 |
| partition timing models | flat timing across the hierarchy | hold +0.156 against +0.152 ns (fast), +0.595 against +0.587 ns (slow); setup +5.427 against +5.420 ns (slow) | r11 |
| pixel rate | 1 pixel per cycle sustained | `FIGURE pixel_rate 1.000000` (112,789 pixels, 0 bubbles) | r11, sign-off bench |
| state loop | read, update and write-back within 5 cycles | 5 edges at most over 451,156 windows, on the RTL (`make state-loop`) and on both levels' signed-off netlists (`make state-loop-netlist`); proved for one engine by sby | r11, `make formal` |
| partition outline and utilization | 2:1, 56% | 1,491.84 x 745.92 um, 56.1% | r11, `make utilization` |
| die area | at most 1,113,000 um2 (partition), 5,627,000 um2 (top) | 1,112,793 um2, 5,626,546 um2 | r11 |
| top channels | at most 25 um | 24 um | r11 floorplan |
| partition cells | about 13,000 | 13,377 synthesized, 18,958 placed | r11, `make cell-counts` |
| top cells | about 11,000 | 8,029 synthesized, 13,272 placed | r11, `make cell-counts` |
| block cells | about 63,000 placed | 61,537 synthesized, 89,104 placed (four partitions and the top) | r11, `make cell-counts` |
| static IR drop | 3% per rail, 1.5% a level | partition 0.043%, top 0.64% (VSS) on the workload | r11 |
| power | | 85.57 mW on the workload at the typical corner, each partition 18.18 mW | r11 |
| port skew, clock slew | 0.5 ns (with macros), 150 ps | top 0.463 ns, 120 ps; partition 0.123 ns, 52 ps | r11 |
| antennas | ratio 200 | sign-off's check passes; strict check (diode counted on its own net) 0 gates over 200 | r11 |
| TopMetal2 spacing | 5 um where wider than 5 um over 50 um | 0 violations | r11 |
| DRC, LVS | clean | 0 and clean at both levels | r11 |
| sign-off | SIGNOFF PASS at both levels | `mqc_partition` PASS (29 checks, 30 with `--release`), `brechin_mqc` PASS (30 checks, 31 with `--release`) | r11 |

## Cell counts

Counted by `make cell-counts` on run r11's synthesized netlists and final layouts. The whole block
is four partitions and the top. Placed cells are every standard cell of the layout except fill.
Sign-off's `all_levels_cells` figure counts its `logic_cells` instead (the synthesized cells
without buffers): 56,679 in run r11, the top's 7,363 and four times the partition's 12,329.

| Level | Stage | Logic | Flip-flops | Clock gates | Lockup latches | Ties | Flow buffers | Clock tree | Hold cells | Diodes | Fill | Placed (no fill) | Placed area (um2) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| partition | synthesized | 10,817 | 2,380 | 178 | 0 | 2 | 0 | 0 | 0 | 0 | 0 | 13,377 | 216,237 |
| partition | final | 9,775 | 2,380 | 178 | 4 | 3,156 | 1,792 | 952 | 538 | 183 | 20,276 | 18,958 | 307,847 |
| top | synthesized | 5,733 | 2,227 | 67 | 0 | 2 | 0 | 0 | 0 | 0 | 0 | 8,029 | 164,951 |
| top | final | 5,069 | 2,227 | 67 | 5 | 1,672 | 1,925 | 974 | 883 | 450 | 29,317 | 13,272 | 278,561 |
| block | synthesized | 49,001 | 11,747 | 779 | 0 | 10 | 0 | 0 | 0 | 0 | 0 | 61,537 | 1,029,899 |
| block | final | 44,169 | 11,747 | 779 | 21 | 14,296 | 9,093 | 4,782 | 3,035 | 1,182 | 110,421 | 89,104 | 1,509,949 |

The synthesized block (61,537) meets the estimate of about 63,000. The placed count is larger
because every flip-flop without a reset needs a tie cell for its reset pin, and the layout adds
repair buffers, the clock trees, hold cells and antenna diodes; taps are not needed on this kit.
Logic cells fall after placement because the mapper's buffers are removed and repaired again.

## Closed and open

Closed: the specification and interface document, with the bound on how long a complete chunk
waits and the first choice of a partition after reset; the reference model with its decoder; the
RTL of both levels (frozen at 03617ab, with the unused re-initialization bits removed at 812f67a on
a coverage report and a proof); the self-checking testbench (ten runs, all passing at bench seeds 1
to 8 and from all ones and random start values; coverage 99.8% of lines and 99.4% of branches on
the top; mutants caught 29 of 30 and 19 of 20 on the top, 29 of 30 and 19 of 20 on the partition); the state loop, measured by the project's own run on
the RTL and the signed-off netlists and seen to fail on a late write-back; the formal proofs; both
levels from an empty folder to GDS with scan chains, clock trees, ECO and sign-off; timing models
that agree with flat timing on the boundary; the hand-off views of both levels with their
manifest, release check and read-back; flat timing; the scan shift simulation on both final
netlists; the reset X-check; the TopMetal2 spacing and strict antenna checks; cell counts and the
port-register clock report; and the CI checks. The SDC sets no limit on clock-path slew, so no own
slew script is needed beside sign-off's clock checks.

The top's `func` constraints hold the partitions' `scan_out` pins at 0, because each partition
gates them with `scan_en` and its timing model cannot show that. `make formal-scan-out-gate`
proves the gate on the signed-off partition netlist. The top's flow leaves the pins free, so that
its repair still buffers the scan nets between partitions (run r10pre, with the pins held in the
flow too, left twelve `scan_in` pins at up to 2.05 ns of slew).

The mutant survivors of run r09 are answered by a test or a decided proof of the project
(`make formal`). Sign-off still counts the proved ones as survivors, since its own analysis does not
read these proofs: 11, 14 and 109 at the top and 27 and 107 at the partition, within the bars. In
run r11 sign-off proved 14 equivalent itself and counted 11 and 109 at the top, while its
mutant check of the same commit without the layout (CI's) still counted 14.

| Mutant | Answer |
| --- | --- |
| top: SRAM wrapper read enable during a write (`~a_we` held at 1) | the kit's model then writes as before and drives the written word; proved that every bank word register loads the data of a port-A read, never of a clearing write, with no window during the clear, and that the partition's flow control keeps that rule |
| top: chunk buffer lane compare (`fill == lane` held at 1, word 13 lane 3) | proved on one buffer against its mutant copy that every byte the packer sends is equal (k-induction); the buffer's capacity and pop rules are assumed, and of its input rules only the engine's stream rules are proved |
| top: header compare bit (`header_colors[0]` held at 0) | proved equivalent by eqy |
| partition: `write_qe[1]` held at 0 | proved that no estimate written back has bit 1 set |
| partition: `pair_distance[1]` held at 0 in the re-initialization hit compare | caught by `+test=epoch` (sign-off: caught) |
| partition: `last_served` without reset | caught by `+test=order` (sign-off: caught) |
| partition: `~clearing` held at 0 in `free1` | proved that the term changes no re-initialization, with no window during the clear |

Open:

| Item | State |
| --- | --- |
| proof assumptions | the partition port's flow control in the clear proof is modeled from the specification, not proved on the top's RTL; the chunk buffer proof assumes its capacity and pop rules; the write-back bound and re-initialization proofs declare the color `anyconst` on a wire, which read_slang ignores, so the color is free in every cycle there (a weaker assumption, so their passes stand) |
| order test's release check | it proves that the region's chunks waited in their partitions only together with the testbench's own hold of `out_ready`; with no hold it would pass as well, and the alternation check would then see the chunks in the order they were made |
| timing model margins | setup at the fast corner reads 68 ps worse through the partition models than flat, and the reset input's recovery 25 ps, both on the safe side; the partition models' input checks are characterized at 0.3 ns of input slew against about 0.15 ns measured; the top's own model keeps its input checks within 28 ps of sign-off and its outputs within 71 ps |
| chip integration | metal density and fill, not checked here; the classifier's pixel packing awaits its owner's confirmation (doc/integration.rst) |

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the CI test command: model self-test, formal proofs, `make bench-seeds-bad` and `make bench-seeds`, the state-loop run, `signoff run --only lock,design,bench,coverage,mutants` on the top and `lock,design` on the partition, the partition flow through detailed placement with the floorplan check (tie rule included), `make check-ties-bad` and early sign-off, and early sign-off of the top's synthesized netlist |
| `make signoff` | both levels to GDS with the ECO stage, `signoff run` at each level (the partition's beside the top's flow), then the project's own checks; each step's wall time is printed |
| `make release` | `signoff run --release` at both levels |
| `make handoff`, `make handoff-readback` | the hand-off views of both levels with their manifest and release check, and their read-back |
| `make bench-seeds` | every test of the sign-off bench on the RTL at bench seeds 1 to 8, from all ones and from random start values at three seeds (120 runs) |
| `make bench-seeds-bad` | the same check on a copy of the bench with the order test's release 1.0 precondition, which must fail |
| `make model` | reference model self-test |
| `make formal` | the engine's write-back bound, the re-initialization proof, and the proofs for the mutant survivors (input stage, chunk buffer lane, `write_qe[1]`, SRAM read enable, `free1`) with the engine's stream rules that the chunk buffer proof assumes; every proof has a bad input that must fail |
| `make formal-scan-out-gate` | with `scan_en` at 0 every partition `scan_out` is 0, on the signed-off partition netlist |
| `make state-loop`, `make state-loop-netlist`, `make state-loop-late` | the sustained workload with the state-loop monitor on the RTL and on both levels' signed-off netlists, and on a copy whose write-back is one edge late, which must fail |
| `make gds-partition`, `make gds-top` | the flow of each level to GDS |
| `make signoff-partition`, `make signoff-top` | the sign-off command at one level (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make flat-timing`, `make scan-sim-partition`, `make scan-sim-top`, `make reset-xcheck`, `make tm2-spacing`, `make antenna-strict`, `make utilization` | the project's own checks |
| `make check-ties`, `make check-ties-bad` | every tie net of both final layouts held to the shared-tie rule (fanout 8, 9.2 um per fF of pin capacitance, 100 um to a partition pin), and the same check on a copy of the placed partition that breaks it, which must fail |
| `make cell-counts`, `make hold-cells`, `make port-clock`, `make sram-crossings` | cell counts and areas by kind, hold cells by the path that they delay and flow buffers by the repair that inserted them, the clock at the top's port registers, and the nets with wires over each top SRAM by layer (`COUNT_BUILD` names another run's build folder for the counts, tables and crossings) |

Tools needed: Yosys (with read_slang), OpenROAD with OpenSTA, Verilator, Icarus Verilog,
SymbiYosys and EQY, KLayout, Python 3, GNU make, git, the IHP SG13G2 kit in `$PDK_ROOT` with the
flow platform in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

## Release

| Release | Commit | Run | Result |
| --- | --- | --- | --- |
| 1.0 | 965af7e | r10 | SIGNOFF PASS at both levels, also with `--release`; hand-off views |
| 1.1 | 9d2ba28 | r11 | SIGNOFF PASS at both levels, also with `--release`; hand-off views; `make bench-seeds` 120 of 120 |

Each run built its commit from a fresh clone with an empty build folder: `make signoff`,
`make handoff`, `make handoff-readback` and `make release`. signoff/pending holds no row, and no
hand-off view names the withdrawn two-port 1024x32. Release 1.1 changes only the testbench, its
documents and make targets; its RTL and flow are release 1.0's, and its layouts are the same. The
commits after 9d2ba28 change only runs/, doc/ and this README, so they build the same design.

## Documents

| Document | Content |
| --- | --- |
| doc/interface.rst | ports, input and output formats, chunk order, registers, resets |
| doc/specification.rst | units, pipeline, memories, clocks, resets, scan, floorplan, verification |
| doc/memory_map.rst | the map from the withdrawn macros to their banks, with instance names |
| doc/integration.rst | the hand-off views, pins and budgets, clocks, resets, test, power, what chip integration must do |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| runs/index.rst | the table of runs and a record of each decisive run |
