# head_raster sign-off
include = "signoff/head_raster.limits.toml"
design = "designs/head_raster.json"

[files]
synth = "build/head_raster/synth.v"
odb = "build/head_raster/final.odb"
gds = "build/head_raster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/head_raster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/head_raster_shift.sdc"]

# macros of the top, for the top's testbench
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "ouzel_pll"
model = ["ip/ouzel_pll/ouzel_pll_model.sv"]

# port budgets of the partition, from the mean clock at its registers
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# at least the head pins' 6.0 ns plus 0.5 ns for the top's buffer and route;
# the constraints give what the top's side measured
[[timing.port]]
name = ["in_valid", "in_data*", "in_header", "in_ready"]
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

# register to register between the levels, at least half a period for the
# top; the constraints give more where the top's side measured more
[[timing.port]]
name = ["rst_n", "lb_*", "cell_*", "band_*", "cfg_*", "low_row*", "idle", "evt_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 6.666]
output_ns = [0.0, 6.666]

[[timing.port]]
name = ["rst_n", "in_*", "lb_*", "cell_*", "band_*", "cfg_*", "low_row*", "idle", "evt_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after synthesis, and functional mode holds scan_en low"

# test pin
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is a static pin, set before the clock starts and held for the whole test"

# unread inputs
[[allow]]
what = "unread_input"
names = ["lb_rdata[29]", "lb_rdata[30]"]
reason = "bits 30:29 of a point are zero in the profile format, so the line buffer stores them and the partition never reads them back"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer to bypass, and its clock gates take scan_en as their test enable; the pin stays for a uniform scan interface across the four heads"
