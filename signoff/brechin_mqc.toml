include = "signoff/brechin_mqc.limits.toml"
design = "design.json"

[vars]
views = "build/mqc_partition/views"

[files]
synth = "build/brechin_mqc/synth.v"
odb = "build/brechin_mqc/final.odb"
gds = "build/brechin_mqc/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "mqc_partition"
lef = "$views/mqc_partition.lef"
gds = "$views/mqc_partition.gds"
lib = { slow = "$views/mqc_partition_slow.lib", typical = "$views/mqc_partition_typ.lib", fast = "$views/mqc_partition_fast.lib" }
report = "build/mqc_partition/signoff/report.json"

[[mode]]
name = "func"
sdc = ["flow/sdc/brechin_mqc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/brechin_mqc.shift.sdc"]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in test mode the reset_sync bypass drives the flip-flops' resets straight from the pins, which the tester holds inactive while it shifts"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through a reset_sync in each clock domain that they reach"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.core_request"]
reason = "register port request, two-flop synchronizer into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.core_ack"]
reason = "register port acknowledge, two-flop synchronizer into the register port clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.core_alive"]
reason = "core reset status, two-flop synchronizer into the register port clock"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_we", "u_register_port.hold_addr", "u_register_port.hold_wdata"]
reason = "write enable, address and write data are held stable while the request is up, and the core captures them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.rdata_hold"]
reason = "read data is held stable while the acknowledge is up, and the register side captures it on its synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis, and scan_out is held at 0 in functional mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the ends of the top's scan segments, open while their clock is low"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port takes word addresses, so address bits 1:0 are ignored, and the only writable register (CONTROL) holds bits 1:0, so write data bits 31:2 are unused"

# A state changed in an engine's region r, then left unused, must read as initial in its region
# r + 512, where the 9-bit epoch comes round again. The main bench's regions repeat every 256, so
# they rewrite such a word before it can alias.
[[extra_bench]]
top = "brechin_mqc_wrap_tb"
files = ["tb/mqc_reference_pkg.sv", "tests/brechin_mqc_wrap_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# release 2.0's fixed outline, 3,008.64 x 1,806.90 um
[[goal]]
figure = "die_area_um2"
min = 5436200
max = 5436400

# release 3.0's speed grade, 125 MHz; the SDC sets the period once
[[goal]]
figure = "period_ns"
max = 8.0
