include = "signoff/mqc_partition.limits.toml"
design = "designs/mqc_partition.json"

[files]
synth = "build/mqc_partition/synth.v"
odb = "build/mqc_partition/final.odb"
gds = "build/mqc_partition/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/mqc_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/mqc_partition.shift.sdc"]

# port budgets: 40% of the clock period belongs to the top at every partition port
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL declares the scan ports and ties the outputs"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the ends of the scan chains, open while clk is low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the port belongs to the partition's test interface; the top re-times the partition's reset, so no cell inside reads test mode"

# A state changed in an engine's region r, then left unused, must read as initial in its region
# r + 512, where the 9-bit epoch comes round again. The main bench's regions repeat every 256, so
# they rewrite such a word before it can alias.
[[extra_bench]]
top = "brechin_mqc_wrap_tb"
files = ["rtl/sync_2ff.v", "rtl/reset_sync.v", "rtl/mqc_input_stage.v", "rtl/mqc_pixel_fifo.v", "rtl/mqc_serializer.v", "rtl/mqc_line_buffer.v", "rtl/mqc_window_former.v", "rtl/mqc_flow_control.v", "rtl/mqc_front.v", "rtl/mqc_output_fifo.v", "rtl/mqc_merger.v", "rtl/mqc_register_block.v", "rtl/mqc_register_port.v", "rtl/brechin_mqc.v", "tb/mqc_reference_pkg.sv", "tests/brechin_mqc_wrap_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# release 2.0's fixed outline, 1,468.32 x 734.16 um
[[goal]]
figure = "die_area_um2"
min = 1077900
max = 1078000

# release 3.0's speed grade, 125 MHz; the SDC sets the period once
[[goal]]
figure = "period_ns"
max = 8.0
