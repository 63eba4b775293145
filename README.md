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

The routed partition: doc/images/mqc_partition_routed.png. Both pictures are of run r17.

Release 2.0 (commit ad29b0a, run r17) is signed off. In run r17, the release run of that one
commit from a fresh clone with an empty build folder and signoff/pending empty, `signoff` gave
SIGNOFF PASS for `mqc_partition` and for `brechin_mqc`, also with `--release`, every project check
passed (`make signoff`: 21 of 21 steps, the strict antenna check among them), and the hand-off views
were written and read back (runs/r17_release.rst). On the way from run r12, every top gate that a
partition output drives got a diode within 10 um (`make check-diodes`), the top's grid keeps its via
stacks out of the fan-out strips in front of the partitions' corridors, the top's router stops at
40 iterations and routes the nets of any leftover violation again, and the ECO gives far groups of
clock pins a buffer copy each (runs/r13_diode_rule.rst, runs/r16_release.rst). Release 2.0 takes back area
that served no function: tie cells are shared by nearby pins, the spine has lost the band it kept
below its SRAMs, and both outlines are derived again at the same 56%. The partition's die is 3.1%
smaller and the top's 3.4% smaller than release 1.1's. The RTL and the testbench are release
1.1's.

## Targets and results

Figures come from run r17 (runs/index.rst and runs/r17_release.rst), whose layouts are those of
commit ad29b0a, unless the last column names another source.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| core clock | 115 MHz (8.695 ns), slow corner, 260 ps setup uncertainty, 5% OCV | partition +0.331 ns (`g_engine[1].u_engine.code_context[9]` to `coder_c[25]`); top +0.085 ns (line-buffer SRAM `A_DOUT[7]` to `line2_next[7]`); flat across both levels +0.078 ns (the top's path) | r17 |
| hold | 50 ps uncertainty, slow and fast corners | partition +0.054 ns, top +0.067 ns, flat +0.058 ns (fast) | r17 |
| paths across the partition boundary | flat timing across the hierarchy | flat: setup +2.811 ns (slow, reset recovery), hold +0.157 ns (fast), +0.612 ns (slow); through the partitions' timing models: +2.776, +0.158 and +0.599 ns | r17, `make flat-timing`, `make model-timing` |
| pixel rate | 1 pixel per cycle sustained | `FIGURE pixel_rate 1.000000` (0 bubbles) | r17, sign-off bench |
| state loop | read, update and write-back within 5 cycles | 5 edges at most over 451,156 windows, on the RTL (`make state-loop`) and on both levels' signed-off netlists (`make state-loop-netlist`); proved for one engine by sby | r17, `make formal` |
| partition outline and utilization | 2:1, 56% | 1,468.32 x 734.16 um, 56.1% | r17, `make utilization` |
| die area | at most 1,113,000 um2 (partition), 5,627,000 um2 (top); release 2.0's fixed outlines | 1,077,982 um2, 5,436,312 um2 | r17 |
| top channels | at most 25 um | 24 um (24.36 um south) | r17 floorplan |
| tie cells | fanout 8, 9.2 um per fF of pin capacitance, 100 um to a partition pin | held on every tie net of both final layouts (604 and 379 ties) | r17, `make check-ties` |
| partition diodes | a diode within 10 um of every top gate that a partition output drives | 167 gates, farthest diode 9.6 um | r17, `make check-diodes` |
| partition cells | about 13,000 | 13,377 synthesized, 16,328 placed | r17, sign-off |
| top cells | about 11,000 | 8,029 synthesized, 12,223 placed | r17, sign-off |
| static IR drop | 3% per rail, 1.5% a level | partition 0.033%, top 0.205% on the workload | r17 |
| power | | 85.77 mW on the workload at the typical corner, each partition 18.11 mW | r17 |
| port skew, clock slew | 0.5 ns (with macros), 150 ps | top 0.267 ns (`func`, slow), 98.5 ps (run r16 failed here at 162.42 ps); partition 0.108 ns, 112 ps | r17 |
| antennas | ratio 200 | sign-off's check passes; strict check (diode counted on its own net): 0 gate polygons over the rule (r12: 2 at 243.5 on `data_q[37]/D`, whose diode the legalizer had put 47 um away) | r17, `make antenna-strict` |
| TopMetal2 spacing | 5 um where wider than 5 um over 50 um | 0 violations | r17 |
| DRC, LVS | clean | 0 and clean at both levels | r17 |
| sign-off | SIGNOFF PASS at both levels | `mqc_partition` PASS (29 checks, 30 with `--release`), `brechin_mqc` PASS (30 checks, 31 with `--release`) | r17 |

## Area against release 1.1

Counted by `make cell-counts`, `make utilization` and `signoff` on runs r11 (release 1.1) and r17
(release 2.0). Placed cells are every standard cell of the layout except fill. The whole block is
four partitions and the top.

| Figure | Release 1.1 (r11) | Release 2.0 (r17) |
| --- | --- | --- |
| partition die | 1,491.84 x 745.92 um, 1,112,793 um2 | 1,468.32 x 734.16 um, 1,077,982 um2 (-3.1%) |
| top die | 3,055.68 x 1,841.34 um, 5,626,546 um2 | 3,008.64 x 1,806.90 um, 5,436,312 um2 (-3.4%) |
| spine | 301.14 um (79 rows) | 290.22 um (75 rows) |
| partition utilization (detailed placement) | 56.1% (276,622 um2) | 56.1% (257,904 um2) |
| top cells at placement | 218,613 um2 | 209,881 um2 |
| tie cells, partition and top | 3,156 (22,905 um2) and 1,672 (12,135 um2) | 604 (4,384 um2) and 379 (2,751 um2) |
| partition final, placed cells and area | 18,958, 307,847 um2 | 16,328, 288,334 um2 |
| top final, placed cells and area | 13,272, 278,561 um2 | 12,223, 272,639 um2 |
| block final (four partitions and the top) | 89,104, 1,509,949 um2 | 77,535, 1,425,975 um2 |
| partition hold cells, flow buffers, clock tree, diodes | 538, 1,792, 952, 183 | 497, 1,761, 952, 177 |
| top hold cells, flow buffers, clock tree, diodes | 883, 1,925, 974, 450 | 961, 1,972, 1,053, 490 |
| nets over the top SRAMs on Metal5 (line buffer, FIFO) | 5, 1 | 14, 7 (and 1, 5 on TopMetal1), counted on run r12's layout |
| WNS, hold: partition, top, flat | +0.504, +0.099; +0.414, +0.090; +0.504, +0.090 ns | +0.331, +0.054; +0.085, +0.067; +0.078, +0.058 ns |
| power (typical corner, workload) | 85.57 mW, partition 18.18 mW | 85.77 mW, partition 18.11 mW |
| static IR drop, partition and top | 0.043%, 0.64% | 0.033%, 0.205% |
| detailed routing, partition and top | 1,280 s, 2,022 s | 1,902 s, 656 s (r12: 1,435 s, 2,616 s) |

The placed area by kind of every level and stage is in `make cell-counts` (run r17):

| Level | Logic | Flip-flops | Clock gates | Ties | Flow buffers | Clock tree | Hold cells | Diodes | Placed (um2) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| partition, synthesized | 94,138 | 116,593 | 5,490 | 15 | 0 | 0 | 0 | 0 | 216,237 |
| partition, final | 83,931 | 151,141 | 5,490 | 4,384 | 13,009 | 21,185 | 8,114 | 963 | 288,334 |
| top, synthesized | 53,772 | 109,098 | 2,067 | 15 | 0 | 0 | 0 | 0 | 164,951 |
| top, final | 48,092 | 141,425 | 2,067 | 2,751 | 25,233 | 34,566 | 15,693 | 2,667 | 272,639 |
| block, final | 383,816 | 745,989 | 24,027 | 20,287 | 77,269 | 119,306 | 48,149 | 6,519 | 1,425,975 |

The synthesized block (61,537 cells) meets the estimate of about 63,000. Sign-off's
`all_levels_cells` figure counts the synthesized cells without buffers: 56,679. The flip-flops are
`sg13g2_sdfrbpq`, which has no inverted output, so no flip-flop carries an unused Q_N.

## Hold cells and flow buffers

`make hold-cells` sorts the hold cells of each final layout by the path that they delay, and the
flow buffers by the repair that inserted them (run r17):

| Hold cells by path | Partition | Top |
| --- | --- | --- |
| SRAM inputs | 309 (5,044 um2) | 233 (3,805 um2) |
| scan shift | 127 (2,074 um2) | 568 (9,275 um2) |
| ports | 57 (931 um2) | 48 (784 um2) |
| flip-flop to flip-flop | 4 (65 um2) | 112 (1,829 um2) |

| Flow buffers by repair | Partition | Top |
| --- | --- | --- |
| port buffers (`buffer_ports`) | 93 | 138 |
| `repair_design`, fanout | 440 | 1,030 |
| `repair_design`, wire, slew, capacitance, length | 0 | 794 |
| timing-driven global placement | 1,207 | 0 |
| `repair_timing` | 13 | 2 |
| the flow's own (scan ports, ECO SRAM buffers) | 8 | 8 |

Causes were looked for on run r11's layouts, with trial runs of the clock-tree and repair stages on
copies of its databases, every margin unchanged. No change was made in release 2.0, for the
reasons given:

* Scan shift. Every scan-shift hold cell sits on a hop between flip-flops of different clock-gate
  groups, where the capture clock comes 0.05 to 0.16 ns later in the partition and 0.19 ns at the
  median at the top. Without the cells those hops already had +0.007 to +0.164 ns, so the cells
  serve the repair's 0.1 ns margin. A chain order that keeps each chain within a gate group removed
  about 120 of the partition's and 420 of the top's hold cells in the trial, but doubled the chain wire
  (43 to 93 mm and 44 to 103 mm). A placement-aware order is open.
* SRAM inputs. The SRAM's own hold time is 0.28 to 0.36 ns at the fast corner, and its clock
  arrives after the write-data flip-flops'. Driving the partition's SRAM clock buffers from one
  tree stage higher removed 66 cells in the trial, at 0.28 ns less setup margin into the SRAMs. It
  is open.
* Ports and flip-flop to flip-flop. Skew between gated branches (0.08 to 0.13 ns); no cause that a
  placement change removes was found.
* Flow buffers. The fanout buffers come from Liberty's fanout limit of 8, and the partition's
  global-placement buffers from timing-driven placement. No cause that a placement, chain-order or
  clock-tree change removes was found.

## Closed and open

Closed: the specification and interface document, with the bound on how long a complete chunk
waits and the first choice of a partition after reset; the reference model with its decoder; the
RTL of both levels (frozen at 03617ab, with the unused re-initialization bits removed at 812f67a on
a coverage report and a proof); the self-checking testbench (ten runs, all passing at bench seeds 1
to 8 and from all ones and random start values; coverage 99.8% of lines and 99.4% of branches on
the top; mutants caught 29 of 30 and 19 of 20 on the top, 29 of 30 and 19 of 20 on the partition); the state loop, measured by the project's own run on
the RTL and the signed-off netlists and seen to fail on a late write-back; the formal proofs; both
levels from an empty folder to GDS with scan chains, clock trees, ECO and sign-off; timing models
that agreed with flat timing on the boundary in run r11; the hand-off views of both levels with
their manifest, release check and read-back; flat timing; the scan shift simulation on both final
netlists; the reset X-check; the TopMetal2 spacing check; cell counts with areas, the hold-cell and
flow-buffer tables and the port-register clock report; the shared tie cells and their check; the
partition-diode rule and its check; the boundary comparison of the timing models with flat timing
(`make model-timing`); the release 2.0 outlines; and the CI checks. The SDC sets no limit on clock-path slew, so no own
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
| partition: `u_packer.sending` without reset (release 3.0's draw) | proved from any start state that no chunk word leaves the packer after a reset before the top grants one; the mutant fails that proof |

Open:

| Item | State |
| --- | --- |
| proof assumptions | the partition port's flow control in the clear proof is modeled from the specification, not proved on the top's RTL; the chunk buffer proof assumes its capacity and pop rules; the write-back bound and re-initialization proofs declare the color `anyconst` on a wire, which read_slang ignores, so the color is free in every cycle there (a weaker assumption, so their passes stand) |
| order test's release check | it proves that the region's chunks waited in their partitions only together with the testbench's own hold of `out_ready`; with no hold it would pass as well, and the alternation check would then see the chunks in the order they were made |
| timing model margins | in run r17 setup at the fast corner reads 64 ps worse through the partition models than flat (+2.802 against +2.866 ns), and the reset input's recovery 35 ps (+2.776 against +2.811 ns), both on the safe side (`make model-timing`, `make flat-timing`); each view is written in a session of its own corner; the partition models' input checks are characterized at 0.3 ns of input slew against about 0.15 ns measured; the top's own model keeps its input checks within 28 ps of sign-off and its outputs within 71 ps |
| hold cells and flow buffers | causes found and measured in trials, not changed in release 2.0 (see Hold cells and flow buffers) |
| top setup margin | +0.085 ns at the top in run r17 (release 1.1: +0.414 ns), on the line-buffer SRAM's read data |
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
| `make formal` | the engine's write-back bound, the re-initialization proof, and the proofs for the mutant survivors (input stage, chunk buffer lane, `write_qe[1]`, SRAM read enable, `free1`, the packer's `sending` reset) with the engine's stream rules that the chunk buffer proof assumes; every proof has a bad input that must fail |
| `make formal-scan-out-gate` | with `scan_en` at 0 every partition `scan_out` is 0, on the signed-off partition netlist |
| `make state-loop`, `make state-loop-netlist`, `make state-loop-late` | the sustained workload with the state-loop monitor on the RTL and on both levels' signed-off netlists, and on a copy whose write-back is one edge late, which must fail |
| `make gds-partition`, `make gds-top` | the flow of each level to GDS |
| `make signoff-partition`, `make signoff-top` | the sign-off command at one level (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make flat-timing`, `make scan-sim-partition`, `make scan-sim-top`, `make reset-xcheck`, `make tm2-spacing`, `make antenna-strict`, `make utilization` | the project's own checks |
| `make check-diodes`, `make check-diodes-bad` | every top gate that a partition output drives has a diode within 10 um on the top's final layout, and the same check on a copy with one diode moved 100 um away, which must fail |
| `make model-timing` | the top's signed-off netlist and parasitics timed with the partitions as their timing models, beside `make flat-timing`, for the boundary comparison |
| `make check-ties`, `make check-ties-bad` | every tie net of both final layouts held to the shared-tie rule (fanout 8, 9.2 um per fF of pin capacitance, 100 um to a partition pin), and the same check on a copy of the placed partition that breaks it, which must fail |
| `make path-classes` | the setup endpoints of each final layout within 1.5 ns, in `func` at the slow corner on sign-off's parasitics, by class of path, with the worst path of each class |
| `make cell-counts`, `make hold-cells`, `make port-clock`, `make sram-crossings` | cell counts and areas by kind, hold cells by the path that they delay and flow buffers by the repair that inserted them, the clock at the top's port registers, and the nets with wires over each top SRAM by layer (`COUNT_BUILD` names another run's build folder for the counts, tables and crossings) |

Tools needed: Yosys (with read_slang), OpenROAD with OpenSTA, Verilator, Icarus Verilog,
SymbiYosys and EQY, KLayout, Python 3, GNU make, git, the IHP SG13G2 kit in `$PDK_ROOT` with the
flow platform in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

## Release

| Release | Commit | Run | Result |
| --- | --- | --- | --- |
| 1.0 | 965af7e | r10 | SIGNOFF PASS at both levels, also with `--release`; hand-off views |
| 1.1 | 9d2ba28 | r11 | SIGNOFF PASS at both levels, also with `--release`; hand-off views; `make bench-seeds` 120 of 120 |
| 2.0 | ad29b0a | r17 | SIGNOFF PASS at both levels, also with `--release`; every project check passed (21 of 21 steps, `make bench-seeds` among them); hand-off views; smaller outlines (partition 3.1%, top 3.4%) |

Runs r10 and r11 each built their commit from a fresh clone with an empty build folder: `make
signoff`, `make handoff`, `make handoff-readback` and `make release`, with signoff/pending empty.
No hand-off view names the withdrawn two-port 1024x32. Release 1.1 changes only the testbench, its
documents and make targets, and its layouts are release 1.0's. Release 1.1's layout stays
buildable from commit 9d2ba28. Release 2.0 changes the floorplan, tie, global-route and ECO
scripts of both levels and no RTL or testbench file. Its run r12 did not run through at one commit
(runs/r12_release.rst); run r16 did, and failed one item of the top's sign-off (runs/r16_release.rst);
run r17 did, with signoff/pending empty, and passed. runs/signoff.csv holds run r17's `--record`
figures.

## Documents

| Document | Content |
| --- | --- |
| doc/interface.rst | ports, input and output formats, chunk order, registers, resets |
| doc/specification.rst | units, pipeline, memories, clocks, resets, scan, floorplan, verification |
| doc/memory_map.rst | the map from the withdrawn macros to their banks, with instance names |
| doc/integration.rst | the hand-off views, pins and budgets, clocks, resets, test, power, what chip integration must do |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| runs/index.rst | the table of runs and a record of each decisive run |
