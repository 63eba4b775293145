Integration notes
=================

``brechin_mqc`` is delivered as a hard macro for the chip level, and ``mqc_partition`` with it for
reuse and debug. ``make handoff`` writes both levels' views from the signed-off databases into
``build/handoff/NAME/``, with a manifest that gives each file's view, corner or mode, SHA-256 and
the commit that it came from. ``make handoff-readback`` reads the top's views back in a fresh
OpenROAD session.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - ``NAME.gds``
     - the level's final GDS, the partition's cells and the kit's SRAMs included
   * - abstract
     - ``NAME.lef``
     - every used layer blocked; pins on their layers and edges; the top's TopMetal2 straps as
       ``VDD`` and ``VSS`` pins; the partition's with ``SYMMETRY X Y`` for the mirrored row
   * - timing models
     - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
     - each written in a session with only its own corner loaded, at 8.000 ns, on the standard-cell
       Liberty revision that sign-off reads (0.1.3); input checks carry the 5% OCV of the paths
       inside
   * - netlist
     - ``NAME.v``
     - the final netlist without fill cells
   * - parasitics
     - ``NAME_slow_1p08V_125C.spef``, ``NAME_typ_1p20V_25C.spef``, ``NAME_fast_1p32V_m40C.spef``
     - sign-off's extraction, capacitance 1.12 and 0.88 times nominal at slow and fast
   * - constraints
     - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - resolved by OpenSTA's ``write_sdc``, so the budgets' reference appears as the port register
       nearest the mean clock arrival (``-reference_pin``)

The partition's timing models are the ones that the top was built and signed off with. Their input
pins carry ``max_transition`` 0.3 ns, the slew at which the checks were characterized, and the top's
repair holds every partition input below it. The models of both levels write their checks from an
ideal clock edge, shifted by the cost of the OCV derates and, for the partition, of the clock pin's
slew from the top's tree (0.18, 0.12 and 0.09 ns at slow, typical and fast).

Every hand-off view is checked by ``scripts/release_views.tcl`` for the withdrawn two-port 1024x32
SRAM, and ``make handoff`` fails on a view that names it.

Outline
-------

Release 3.1 changes the top's constraints only: ``scan_in[4]`` and ``scan_out[4]`` count from
``reg_clk`` in both modes, so the chip level must take the new ``func`` and ``shift`` constraint
files and time chain 4's tester paths on ``reg_clk``. Its layout is rebuilt by the same flow and
keeps release 3.0's outlines, pins and pin places.

Release 3.0 runs the core clock at 125 MHz (8.000 ns) and keeps release 2.0's outlines, pins, pin
places, budgets and modes. The chip level needs the new views, whose timing models and constraints
are written at 8.000 ns, and no change of its netlist or floorplan. Release 2.0 stays the 115 MHz
grade.

Release 2.0 has smaller outlines at both levels than release 1.1. The pin names, pin edges, budgets,
modes and the kinds of hand-off views are unchanged, so the chip level needs the new views and a
new place for the macro, and no change of its netlist or constraints.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1
     - Release 2.0
   * - ``brechin_mqc``
     - 3,055.68 x 1,841.34 um
     - 3,008.64 x 1,806.90 um
   * - ``mqc_partition``
     - 1,491.84 x 745.92 um
     - 1,468.32 x 734.16 um

Every pin has moved with the outlines, so the chip level must take the places from the new
abstract. The west and east edge pins lie between the lower partitions and the SRAMs along the
spine's upper edge, now within 60.0 um of edge height (75.1 um in release 1.1). The register port's
three groups stay below the three vertical channels. Inside the partition the ports sit in the
middle of the north edge, from x = 721.92 to 746.40 um (733.92 to 758.40 um in release 1.1). The
partition's TopMetal1 supply straps now come in VDD and VSS pairs on a pitch of 60.065 um.

Pins and budgets
----------------

The budgets are the specification's, counted from the mean clock arrival at the port registers,
with inputs driven by ``sg13g2_buf_4``. In ``shift`` mode every port is held to 10 ns against its
own clock at 40 ns. ``scan_in[4]`` and ``scan_out[4]`` belong to chain 4, which shifts the register
port's flip-flops, and count from ``reg_clk`` in both modes. The other scan pins count from ``clk``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Budget outside the block (``func``)
     - Load
   * - west
     - ``clk``, ``rst_n``, ``pix_valid``, ``pix_ready``, ``pix_data[47:0]``, ``scan_en``,
       ``test_mode``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - Metal3, Metal5
     - 3.5 ns for the pixel input and the scan pins (chain 4's on ``reg_clk``), to the classifier
       beside the block
     - 10 fF
   * - east
     - ``out_valid``, ``out_ready``, ``out_data[31:0]``
     - Metal3, Metal5
     - 4.35 ns, to the packetizer across the die
     - 20 fF
   * - south, three groups below the western, middle and eastern channels
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[11:0]``,
       ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
     - Metal2, Metal4
     - 9.0 ns each way, on ``reg_clk``
     - 20 fF

``out_ready`` reaches the output register's enable and ``out_valid`` inside the same cycle, so it
must arrive within its budget like any other input. The edge pins lie within the spine's height,
which the SRAMs at both ends of the spine leave clear below them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Insertion delay at the port registers (slow, typical, fast)
     - Skew over the port registers (slow, typical, fast)
   * - ``clk``
     - 125 MHz in ``func``, 25 MHz in ``shift``
     - 3.26, 2.05, 1.38 ns (mean)
     - 0.44, 0.27, 0.18 ns
   * - ``reg_clk``
     - 50 MHz, asynchronous to ``clk``; 25 MHz in ``shift``
     - 1.69, 1.07, 0.72 ns (mean)
     - 0.20, 0.14, 0.08 ns

The figures are measured on the final layout with sign-off's parasitics by ``make port-clock``
(``scripts/port_clock.tcl``), over the flip-flops on the timed port paths of ``func`` mode,
in run r23. The chip's clock tree must deliver both clocks to the pins with these insertion
delays in mind, since the budgets count from the mean arrival at the port registers.

Worst paths
-----------

At the slow corner in ``func`` mode the block's worst setup path lies in the top's flow control, and
the partition's worst path is in its code cycle. Sign-off times the top with the partitions' models,
flat timing links both levels' netlists.

.. list-table::
   :header-rows: 1

   * - Path (run r23, 8.000 ns)
     - Sign-off
     - Flat timing
   * - ``u_front.pixel_column[2]`` to ``u_front.u_flow_control.window_pixels[9]``
     - +0.054 ns
     - +0.054 ns
   * - ``g_engine[0].u_engine.bank1_word[29]`` to ``coder_a[3]`` in a partition
     - +0.386 ns (partition sign-off)
     - above the top's path (flat timing reports its worst path only)
   * - ``pix_valid`` to ``u_front.u_input_stage.beat_row[14]``
     - +0.568 ns (``make path-classes``)
     -
   * - line-buffer SRAM ``A_DOUT`` to ``line1_next``
     - +0.976 ns (``make path-classes``)
     -

Across the boundary flat timing reads +2.401 ns of setup (slow) and +0.164 ns of hold (fast), and
the timing models +2.361 and +0.152 ns (``make flat-timing``, ``make model-timing``). The top's
sign-off figure comes from its per-path table (``timing/func/slow_1p08V_125C``).

Resets
------

``rst_n`` and ``reg_rst_n`` are active low and asserted asynchronously, and each must be held for at
least 100 ns. Either may be applied alone, in any order, and they may overlap. The block re-times
each reset in its own domain. After a core reset the block clears its state memories for at most
300 cycles with ``pix_ready`` low, and every register returns to its reset value. Software that
needs ``INPUT_ENABLE`` at 0 must write it again after each core reset.

Test
----

``scan_en`` and ``test_mode`` must be 0 in functional operation. In shift mode both are 1 and both
clocks run at 25 MHz. ``scan_out`` is 0 while ``scan_en`` is 0.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length
     - Path
   * - 0 to 3
     - ``clk``
     - 2,927, 2,927, 2,927 and 2,919
     - the top's segment, then chain ``k`` of partitions 0 to 3, each ending in a lockup latch
   * - 4
     - ``reg_clk``
     - 55
     - the register port's ``reg_clk`` flip-flops

The chain lengths are those that ``make scan-sim-top`` shifted through the final netlist in run r23, each chain in shift mode at 25 MHz.
Each partition ANDs every ``scan_out`` with ``scan_en`` behind its lockup latch, so the pins are 0 in
``func`` mode. The partitions' timing models cannot apply ``scan_en`` and keep the clock to
``scan_out`` arcs for the shift mode, so the top's ``func`` constraints hold the sixteen partition
pins at 0 by case analysis. ``make formal-scan-out-gate`` proves the gate on the signed-off
partition netlist (``scan_out`` is 0 from any state while ``scan_en`` is 0), and the same proof
fails on a copy whose gate has its enable tied high. A chip that times the block by its own
timing model must likewise hold the block's ``scan_out`` at 0 in functional mode.

Power
-----

The supplies are ``VDD`` and ``VSS`` at 1.2 V nominal. The chip grid connects to the block's
TopMetal2 horizontal straps, which carry power only: 10 um wide, VDD and VSS 5 um apart in pairs,
on a 100 um pitch across the whole die. Below them, TopMetal1 straps (6 um wide, 4 um apart in
pairs) run upright through the spine and every channel, and each partition's TopMetal1 supply pins
join the TopMetal2 straps by vias.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (run r23, sustained workload at 125 MHz, typical corner)
   * - power of the block
     - 92.95 mW, each partition 19.60 mW of it
   * - static IR drop at the top
     - 0.186%, within its 1.5%
   * - static IR drop in a partition
     - 0.047%, within its 1.5%

The specification's static IR-drop limit of 3% per rail is shared between the levels, 1.5% inside
each partition and 1.5% at the top, because their drops add. The drop of the chip grid to the
block's straps comes on top and is the chip level's own budget.

Open at chip integration
------------------------

* Metal density and fill. The block is not filled with metal, and the kit's density rules are not
  checked here. The chip level must fill the block's area and check density.
* Pixel packing of the classifier. The block expects pixels packed continuously across rows, with
  the upper pixel of a region's last beat ignored when its pixel count is odd, as the interface
  document states. The classifier's owner must confirm that convention.
