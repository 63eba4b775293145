# Brechin-MQC

Brechin-MQC is the lossless text-region mask coder of the host compression chip. It takes text
regions as 48-bit beats of RGB888 pixels with a palette of up to nine colors, maps each pixel to a
palette index, and codes the mask of every non-background color with the MQ arithmetic coder of
ITU-T T.88, Annex E. Eight coder engines in four copies of one hardened partition (`mqc_partition`)
code all eight masks at one pixel per cycle. The top (`brechin_mqc`) holds the input stage, the
line buffer and window broadcast, the chunk merger and output FIFO, and the register port. The
design is implemented on IHP SG13G2 at 125 MHz (release 3.1) with 18 two-port 512x32 SRAMs. The
withdrawn two-port 1024x32 appears in no view that the flow reads and in no hand-off view.

![routed top level](doc/images/brechin_mqc_routed.png)

The routed partition: doc/images/mqc_partition_routed.png. Both pictures are of run r23, and equal
run r22's. The SRAM read-data capture registers are yellow and the SRAMs' own clock buffers magenta.

Release 3.1 (125 MHz) is commit d230292, signed off in run r23, its release run from a fresh
clone with an empty build folder and signoff/pending empty. `signoff` gave SIGNOFF PASS at 8.000 ns
for `mqc_partition` and for `brechin_mqc`, also with `--release` and with the goal of a period of
at most 8.0 ns at both levels. All 23 steps of `make signoff` passed, and the hand-off views were
written at 8.000 ns and read back (runs/r23_release.rst). Release 3.1 changes only the top's
constraints: `scan_in[4]` and `scan_out[4]`, the ports of scan chain 4, which shifts the register
port's flip-flops, are timed against `reg_clk` in both modes, so that their hold is checked, and
`make port-domains` holds every top port to the clock of its paths. Release 3.0 (b03ab33, run r22)
timed them against `clk`. Release 2.0 (commit ad29b0a, run r17) stays the 115 MHz release.
The commits after release 3.1 add a testbench of the epoch wrap and its checks, and leave the RTL,
constraints and flow as they are. Run r24, the release driver of 0c5f723 from a fresh clone, gave
SIGNOFF PASS at both levels with that bench in coverage and mutants, also with `--release`, passed
all 25 steps of `make signoff`, and built release 3.1's layouts and figures again
(runs/r24_signoff.rst).

Release 2.0's layouts, timed at 8.000 ns, missed by 0.364 ns in the partition's code cycle and by
0.610 ns on the top's line-buffer SRAM read (runs/r18_budget.rst). Release 3.0 decodes the
bank-word selects one cycle earlier, so that no bank multiplexer precedes the code cycle's
arithmetic (the only RTL change, one flip-flop an engine), clocks each SRAM ahead of its capture
registers' clock gate, and places those registers at the SRAM's data pins. The outlines, pins,
budgets, pipeline and testbench are release 2.0's.

## Targets and results

Figures come from run r23 (runs/index.rst and runs/r23_release.rst), whose layouts are those of
commit d230292, unless the last column names another source. Run r23's recorded figures equal run
r22's but for the top's excepted endpoints (226 to 220).

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| core clock | 125 MHz (8.000 ns), slow corner, 260 ps setup uncertainty, 5% OCV | partition +0.386 ns (`g_engine[0].u_engine.bank1_word[29]` to `coder_a[3]`, the epoch check into the interval update); top +0.054 ns (`u_front.pixel_column[2]` to `u_flow_control.window_pixels[9]`); flat across both levels +0.054 ns (the top's path) | r23 |
| hold | 50 ps uncertainty, slow and fast corners | partition +0.098 ns, top +0.038 ns, flat +0.032 ns (fast) | r23 |
| paths across the partition boundary | flat timing across the hierarchy | flat: setup +2.401 ns (slow), hold +0.164 ns (fast); through the partitions' timing models: +2.361 and +0.152 ns | r23, `make flat-timing`, `make model-timing` |
| port budgets | pixel input 3.5 ns, coded output 4.35 ns, register port 9 ns each way, partition ports 40% of the period | met in sign-off at both levels | r23 |
| scan ports | every mode at the slow and fast corners, chain 4's ports on `reg_clk` | `shift`, fast: `scan_in[4]` hold +0.318 ns, `scan_out[4]` +20.393 ns; `make port-domains`: no path through a top port on another clock than its delay's | r23, sign-off's `sta.tsv` |
| pixel rate | 1 pixel per cycle sustained | `FIGURE pixel_rate 1.000000` (0 bubbles) | r23, sign-off bench |
| state loop | read, update and write-back within 5 cycles | 5 edges at most over 451,156 windows, on the RTL (`make state-loop`) and on both levels' signed-off netlists (`make state-loop-netlist`); proved for one engine by sby | r23, `make formal` |
| partition outline and utilization | 2:1, 56% (56.0% to 56.9%) | 1,468.32 x 734.16 um, 56.4% | r23, `make utilization` |
| die area | release 2.0's outlines | 1,077,982 um2, 5,436,312 um2 | r23 |
| top channels | at most 25 um | 24 um (24.36 um south) | r23 floorplan |
| tie cells | fanout 8, 9.2 um per fF of pin capacitance, 100 um to a partition pin | held on every tie net of both final layouts (629 and 415 ties) | r23, `make check-ties` |
| partition diodes | a diode within 10 um of every top gate that a partition output drives | 167 gates, the farthest 9.6 um from its diode (run r21 had one at 13.5 um, which the ECO's legalization had moved after the rule's last pass; commit b03ab33 checks the rule after each legalization) | r23, `make check-diodes` |
| partition cells | about 13,000 | 13,404 synthesized, 16,294 placed | r23, sign-off |
| top cells | about 11,000 | 8,029 synthesized, 11,990 placed | r23, sign-off |
| static IR drop | 3% per rail, 1.5% a level | partition 0.047%, top 0.186% on the workload | r23 |
| power | | 92.95 mW on the workload at 125 MHz at the typical corner, each partition 19.60 mW | r23 |
| port skew, clock slew | 0.5 ns (with macros), 150 ps | top 0.347 ns (`func`, slow), 112.6 ps; partition 0.094 ns, 87.8 ps | r23 |
| antennas | ratio 200 | sign-off's check passes; strict check (diode counted on its own net): 4 gate polygons over the rule at ratios up to 201.7, none above the 220 that may stand | r23, `make antenna-strict` |
| TopMetal2 spacing | 5 um where wider than 5 um over 50 um | 0 violations | r23 |
| DRC, LVS | clean | 0 and clean at both levels | r23 |
| sign-off | SIGNOFF PASS at both levels | `mqc_partition` PASS (29 checks, 30 with `--release`), `brechin_mqc` PASS (30 checks, 31 with `--release`) | r23 |

## Release 3.0 against release 2.0

Release 3.1 has release 3.0's layouts. Run r23 recorded the same figures as run r22, drew the
same pictures, and gave the same tables below in `make cell-counts`, `make hold-cells`,
`make sram-crossings` and `make path-classes`.

Counted by `signoff`, `make cell-counts`, `make hold-cells` and `make path-classes` on runs r17
(release 2.0 at 8.695 ns; its path classes timed at 8.000 ns in run r18) and r22. Placed cells are
every standard cell of the layout except fill.

| Figure | Release 2.0 (r17) | Release 3.0 (r22) |
| --- | --- | --- |
| period | 8.695 ns | 8.000 ns |
| WNS (slow): partition, top, flat | +0.331, +0.085, +0.078 ns | +0.386, +0.054, +0.054 ns |
| TNS (slow): partition, top | 0, 0 | 0, 0 |
| hold (fast): partition, top, flat | +0.054, +0.067, +0.058 ns | +0.098, +0.038, +0.032 ns |
| code cycle (engine state loop) at 8.000 ns | -0.364 ns (r18) | +0.386 ns |
| engine SRAM read data at 8.000 ns | +0.098 ns (r18) | +0.859 ns |
| line-buffer SRAM read data at 8.000 ns | -0.610 ns (r18) | +0.976 ns |
| output FIFO SRAM read data at 8.000 ns | -0.335 ns (r18) | +1.081 ns |
| line buffer and window former at 8.000 ns | -0.460 ns (r18) | +0.312 ns |
| merger and output FIFO at 8.000 ns | -0.356 ns (r18) | +0.344 ns |
| other top paths at 8.000 ns | -0.240 ns (r18) | +0.054 ns |
| input stage, pixel input port at 8.000 ns | -0.195, -0.109 ns (r18) | +0.337, +0.568 ns |
| coded output and `out_ready` at 8.000 ns | +0.043 ns (r18) | +0.418 ns |
| line-buffer SRAM inputs at 8.000 ns | +1.168 ns (r18) | +0.261 ns |
| flip-flops, partition and top | 2,380 and 2,227 | 2,382 and 2,227 (one an engine) |
| partition utilization (detailed placement) | 56.1% | 56.4% |
| partition die, top die | 1,077,982 and 5,436,312 um2 | unchanged |
| partition final, placed cells and area | 16,328, 288,334 um2 | 16,294, 286,093 um2 |
| top final, placed cells and area | 12,223, 272,639 um2 | 11,990, 268,734 um2 |
| block final (four partitions and the top) | 77,535, 1,425,975 um2 | 77,166, 1,413,106 um2 |
| hold cells, partition and top | 497 and 961 | 288 and 699 |
| power (typical corner, workload) | 85.77 mW at 115 MHz, partition 18.11 mW | 92.95 mW at 125 MHz, partition 19.60 mW |
| static IR drop, partition and top | 0.033%, 0.205% | 0.047%, 0.186% |
| clock slew, partition and top | 111.5, 98.5 ps | 87.8, 112.6 ps |
| port skew, partition and top | 0.108, 0.267 ns | 0.094, 0.347 ns |
| nets over the top SRAMs on Metal5 (line buffer, FIFO) | 14, 7 (and 1, 5 on TopMetal1), counted on run r12's layout | 19, 4 (and 4, 1 on TopMetal1) |
| detailed routing, partition and top | 1,902 s, 656 s | 1,421 s, 1,145 s |
| release driver | 101 minutes | 93 minutes |

The placed area by kind of every level and stage is in `make cell-counts` (run r22):

| Level | Logic | Flip-flops | Clock gates | Ties | Flow buffers | Clock tree | Hold cells | Diodes | Placed (um2) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| partition, synthesized | 93,835 | 116,691 | 5,490 | 15 | 0 | 0 | 0 | 0 | 216,032 |
| partition, final | 83,849 | 151,270 | 5,490 | 4,565 | 13,989 | 21,103 | 4,703 | 1,007 | 286,093 |
| top, synthesized | 53,772 | 109,098 | 2,067 | 15 | 0 | 0 | 0 | 0 | 164,951 |
| top, final | 48,125 | 141,427 | 2,067 | 3,012 | 25,222 | 34,441 | 11,400 | 2,896 | 268,734 |
| block, final | 383,521 | 746,507 | 24,027 | 21,272 | 81,178 | 118,853 | 30,212 | 6,924 | 1,413,106 |

The synthesized block (61,645 cells) meets the estimate of about 63,000. Sign-off's
`all_levels_cells` figure counts the synthesized cells without buffers: 56,751. The lockup latches
are counted in the placed totals.

The flip-flops are `sg13g2_sdfrbpq`, which has no inverted output, so no flip-flop carries an
unused Q_N.

## Hold cells and flow buffers

`make hold-cells` sorts the hold cells of each final layout by the path that they delay, and the
flow buffers by the repair that inserted them (run r22):

| Hold cells by path | Partition | Top |
| --- | --- | --- |
| SRAM inputs | 101 (1,649 um2) | 76 (1,241 um2) |
| scan shift | 132 (2,156 um2) | 526 (8,589 um2) |
| ports | 55 (898 um2) | 44 (704 um2) |
| flip-flop to flip-flop | 0 | 53 (865 um2) |

| Flow buffers by repair | Partition | Top |
| --- | --- | --- |
| port buffers (`buffer_ports`) | 93 | 138 |
| `repair_design`, fanout | 457 | 1,027 |
| `repair_design`, wire, slew, capacitance, length | 7 | 761 |
| timing-driven global placement | 1,304 | 0 |
| `repair_timing` | 20 | 3 |
| the flow's own (scan ports, antenna, ECO SRAM buffers) | 10 | 5 |

With each SRAM clocked ahead of its capture registers, the SRAM inputs gain the same amount of hold,
and their hold cells fell from 309 to 101 in the partition and from 233 to 76 at
the top. The other causes were looked for on run r11's layouts and are unchanged:

* Scan shift. Every scan-shift hold cell sits on a hop between flip-flops of different clock-gate
  groups, where the capture clock comes later. A chain order that keeps each chain within a gate
  group removed about 120 of the partition's and 420 of the top's hold cells in a trial, but
  doubled the chain wire. A placement-aware order is open.
* Ports and flip-flop to flip-flop. Skew between gated branches; no cause that a placement change
  removes was found.
* Flow buffers. The fanout buffers come from Liberty's fanout limit of 8, and the partition's
  global-placement buffers from timing-driven placement.

## Closed and open

Closed: the specification and interface document; the reference model with its decoder; the RTL
of both levels (release 3.0's frozen at 80e4800); the self-checking testbench, release 1.1's and
unchanged (ten runs, all passing at bench seeds 1 to 8 and from all ones and random start values;
coverage 99.8% of lines and 99.4% of branches on the top, 99.5% and 99.2% on the partition; mutants caught 28 of 30 and 19 of 20 on the top, 29 of 30 and 19 of 20 on the partition); the epoch-wrap testbench, which sign-off runs as an extra bench and which fails on an engine that leaves bank 0's odd address of the current pair with an old epoch (`make bench-wrap`, `make bench-wrap-bad`); the state loop, measured by the project's own run on the RTL and
the signed-off netlists and seen to fail on a late write-back; the formal proofs; both levels from
an empty folder to GDS with scan chains, clock trees, ECO and sign-off at 8.000 ns; the hand-off
views of both levels with their manifest, release check and read-back; flat timing and the
boundary comparison with the timing models; the scan shift simulation on both final netlists; the
reset X-check; the TopMetal2 spacing check; cell counts with areas, the hold-cell, flow-buffer and
path-class tables and the port-register clock report; the shared tie cells and their check; the
partition-diode rule and its check; the check that every top port is timed on the clock of its
paths; release 2.0's outlines; and the CI checks. Sign-off passed release 3.0's constraints, in
which chain 4's ports were timed against `clk`, since their paths then read as bounded crossings
between the clocks; `make port-domains` holds every top port to the clock of its paths. The SDC sets no
limit on clock-path slew, so no own slew script is needed beside sign-off's clock checks.

The top's `func` constraints hold the partitions' `scan_out` pins at 0, because each partition
gates them with `scan_en` and its timing model cannot show that. `make formal-scan-out-gate`
proves the gate on the signed-off partition netlist. The top's flow leaves the pins free, so that
its repair still buffers the scan nets between partitions (run r10pre, with the pins held in the
flow too, left twelve `scan_in` pins at up to 2.05 ns of slew).

The mutant survivors are answered by a test or a decided proof of the project (`make formal`).
Sign-off still counts the proved ones as survivors, since its own analysis does not read these
proofs: 11, 14 and 109 at the top and 26 and 108 at the partition, within the bars. Release 3.0's RTL
change moved the partition's draw: `write_qe[1]` (27) is no longer drawn, the `free1` term is now
108, and `u_packer.sending` without reset (26) is new.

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
| engine, not in sign-off's draw: `{2{reinit0}} \| reinit_choice0[1:0]` for `&` in `reinit_done`, which leaves bank 0's odd address of the current pair with an old epoch | caught at the top's ports by the epoch-wrap testbench in every run (`make bench-wrap-bad`); the sign-off bench's epoch test repeats its regions every 256, so each changed word is written again before the epoch comes round, and it passes |

Open:

| Item | State |
| --- | --- |
| proof assumptions | the partition port's flow control in the clear proof is modeled from the specification, not proved on the top's RTL; the chunk buffer proof assumes its capacity and pop rules; the write-back bound and re-initialization proofs declare the color `anyconst` on a wire, which read_slang ignores, so the color is free in every cycle there (a weaker assumption, so their passes stand) |
| epoch-wrap testbench | no back-pressure, register access or reset; only mask 1 meets a busy port B of bank 0; a copy of the engine that marks bank 1's odd address settled while its port B is busy passed it in a trial run outside the repository, which the bank 1 argument of the specification's State re-initialization predicts, without a proof |
| order test's release check | it proves that the region's chunks waited in their partitions only together with the testbench's own hold of `out_ready`; with no hold it would pass as well, and the alternation check would then see the chunks in the order they were made |
| timing model margins | in run r22 the models read the boundary's setup 40 ps worse than flat timing (+2.361 against +2.401 ns) and its fast hold 12 ps worse (+0.152 against +0.164 ns), both on the safe side (`make model-timing`, `make flat-timing`); each view is written in a session of its own corner; the partition models' input checks are characterized at 0.3 ns of input slew against about 0.15 ns measured |
| hold cells and flow buffers | scan-shift and port hold cells and the flow buffers: causes found and measured in trials, not changed (see Hold cells and flow buffers) |
| pixel input placement | the beat register stands about 1.2 mm from the west pins (1,702 um of wire on the pixel input's worst path in release 2.0), so the port's budget rests on the repair of that net; in run r20 a hold cell on `pix_data[10]` drove 0.67 pF before the second repair round (runs/r20_release.rst) |
| top setup margin | +0.054 ns at sign-off on the top's flow-control path from `u_front.pixel_column[2]` (1,305 um of wire), where the flow's own final report reads -0.050 ns on the kit's standard-cell views (run r22) |
| line-buffer SRAM inputs | +0.261 ns on `A_MEN` from the window former's step logic, the setup that the SRAM's earlier clock takes from its inputs (review row T2, run r22) |
| flow library revision | the flow builds with the kit's standard-cell views (0.1.4) and sign-off times with the flow platform's (0.1.3), which read the code cycle's worst path 0.26 ns faster (run r18); the flow's own figures are pessimistic by about that much |
| chip integration | metal density and fill, not checked here; the classifier's pixel packing awaits its owner's confirmation (doc/integration.rst) |

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the CI test command: model self-test, formal proofs, `make bench-seeds-bad` and `make bench-seeds`, `make bench-wrap-bad` and `make bench-wrap`, the state-loop run, `signoff run --only lock,design,bench,coverage,mutants` on the top and `lock,design` on the partition, the partition flow through detailed placement with the floorplan check (tie rule included), `make check-ties-bad` and early sign-off, and early sign-off of the top's synthesized netlist |
| `make signoff` | both levels to GDS with the ECO stage, `signoff run` at each level (the partition's beside the top's flow), then the project's own checks; each step's wall time is printed |
| `make release` | `signoff run --release` at both levels |
| `make handoff`, `make handoff-readback` | the hand-off views of both levels with their manifest and release check, and their read-back |
| `make bench-seeds` | every test of the sign-off bench on the RTL at bench seeds 1 to 8, from all ones and from random start values at three seeds (120 runs) |
| `make bench-seeds-bad` | the same check on a copy of the bench with the order test's release 1.0 precondition, which must fail |
| `make bench-wrap`, `make bench-wrap-bad` | the epoch-wrap testbench (`tests/brechin_mqc_wrap_tb.sv`) on the RTL at bench seeds 1 to 8, from all ones and from random start values at three seeds (12 runs), and on a copy of the engine that leaves bank 0's odd address of the current pair unsettled, on which every run must fail |
| `make model` | reference model self-test |
| `make formal` | the engine's write-back bound, the re-initialization proof, and the proofs for the mutant survivors (input stage, chunk buffer lane, `write_qe[1]`, SRAM read enable, `free1`, the packer's `sending` reset) with the engine's stream rules that the chunk buffer proof assumes; every proof has a bad input that must fail |
| `make formal-scan-out-gate` | with `scan_en` at 0 every partition `scan_out` is 0, on the signed-off partition netlist |
| `make state-loop`, `make state-loop-netlist`, `make state-loop-late` | the sustained workload with the state-loop monitor on the RTL and on both levels' signed-off netlists, and on a copy whose write-back is one edge late, which must fail |
| `make gds-partition`, `make gds-top` | the flow of each level to GDS |
| `make signoff-partition`, `make signoff-top` | the sign-off command at one level (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make flat-timing`, `make scan-sim-partition`, `make scan-sim-top`, `make reset-xcheck`, `make tm2-spacing`, `make antenna-strict`, `make utilization` | the project's own checks |
| `make check-diodes`, `make check-diodes-bad` | every top gate that a partition output drives has a diode within 10 um on the top's final layout, and the same check on a copy with one diode moved 100 um away, which must fail |
| `make model-timing` | the top's signed-off netlist and parasitics timed with the partitions as their timing models, beside `make flat-timing`, for the boundary comparison |
| `make port-domains`, `make port-domains-bad` | every timed path through a top port, in each mode on the final netlist, starts and ends on the clock that the port's delay counts from, and the same check on the shift constraints with chain 4's ports also timed against `clk`, which must fail |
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
| 2.0 | ad29b0a | r17 | the 115 MHz release: SIGNOFF PASS at both levels, also with `--release`; every project check passed (21 of 21 steps); hand-off views; smaller outlines (partition 3.1%, top 3.4%) |
| 3.0 | b03ab33 | r22 | the 125 MHz release: SIGNOFF PASS at both levels, also with `--release` and the period goal of 8.0 ns; every project check passed (21 of 21 steps); hand-off views at 8.000 ns; release 2.0's outlines |
| 3.1 | d230292 | r23 | release 3.0 with scan chain 4's ports timed against `reg_clk`: SIGNOFF PASS at both levels, also with `--release` and the period goal of 8.0 ns; every project check passed (23 of 23 steps, `make port-domains` among them); hand-off views at 8.000 ns with the new constraints |

Each release run built its commit from a fresh clone with an empty build folder: `make signoff`,
`make handoff`, `make handoff-readback` and `make release`, with signoff/pending empty. No hand-off
view names the withdrawn two-port 1024x32. Release 1.1 changes only the testbench, its documents
and make targets. Release 2.0 changes the floorplan, tie, global-route and ECO scripts of both
levels and stays buildable from commit ad29b0a at 115 MHz. Release 3.0 changes the period, the
engine's state selection, the SRAM clocks and capture-register placement, the tie and global-route
scripts. Its runs r19 and r20 did not pass (runs/r19_release.rst, runs/r20_release.rst), and run
r21 passed sign-off at both levels and every project check but the partition-diode rule, which
commit b03ab33 fixed in the ECO. Release 3.1 changes the top's constraints for chain 4's ports,
the hand-off read-back's port groups, and adds `make port-domains`; its flow made release 3.0's
layouts again. runs/signoff.csv holds run r23's `--record` figures.

## Documents

| Document | Content |
| --- | --- |
| doc/interface.rst | ports, input and output formats, chunk order, registers, resets |
| doc/specification.rst | units, pipeline, memories, clocks, resets, scan, floorplan, verification |
| doc/memory_map.rst | the map from the withdrawn macros to their banks, with instance names |
| doc/integration.rst | the hand-off views, pins and budgets, clocks, resets, test, power, what chip integration must do |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| runs/index.rst | the table of runs and a record of each decisive run |
