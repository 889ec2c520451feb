# ouzel_hmr sign-off
include = "signoff/ouzel_hmr.limits.toml"
design = "designs/ouzel_hmr.json"

# the partition's views, as its own flow writes them
[vars]
partition_views = "build/head_raster"

[files]
synth = "build/ouzel_hmr/synth.v"
odb = "build/ouzel_hmr/final.odb"
gds = "build/ouzel_hmr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ouzel_hmr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ouzel_hmr_shift.sdc"]

# macros
[[macro]]
name = "ouzel_pll"
lef = "ip/ouzel_pll/ouzel_pll.lef"
lib = { ss_100C_1v60 = "ip/ouzel_pll/ouzel_pll_ss_100C_1v60.lib", tt_025C_1v80 = "ip/ouzel_pll/ouzel_pll_tt_025C_1v80.lib", ff_n40C_1v95 = "ip/ouzel_pll/ouzel_pll_ff_n40C_1v95.lib" }
model = ["ip/ouzel_pll/ouzel_pll_model.sv"]

# the kit's view with antenna gate areas added, as the flow places it
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/ouzel_hmr/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# the partition's abstract with antenna gate areas added, as the flow places it
[[macro]]
name = "head_raster"
lef = "build/ouzel_hmr/views/head_raster.lef"
gds = "$partition_views/final.gds"
lib = { ss_100C_1v60 = "$partition_views/head_raster_ss_100C_1v60.lib", tt_025C_1v80 = "$partition_views/head_raster_tt_025C_1v80.lib", ff_n40C_1v95 = "$partition_views/head_raster_ff_n40C_1v95.lib" }

# SRAM input slew
[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns, beyond its own table and below any driver at the end of a channel route; the SDC holds them to 0.75 ns"

# budgets of the ports that the specification leaves open
# Scan ports in functional mode and functional ports in shift mode carry no
# data that anything samples, but their flops still drive them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.333]
output_ns = [0.0, 5.333]

[[timing.port]]
name = ["head*", "row_*", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*", "apb_prdata*", "apb_pready", "apb_pslverr"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted at once and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "APB reset pin, asserted at once and released through the APB reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.lock_ref_reg"]
modes = ["func"]
reason = "the synchronized lock reaches the core domain only at the clear of the core reset synchronizer, whose output rises only at core clock edges"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_core_reset.stage2_q", "u_clock_reset.u_apb_reset.stage2_q"]
modes = ["func"]
reason = "each domain's reset reaches the other domain only at the clear of a catch pair, and a two-stage synchronizer without reset samples that pair, so every flop that uses the reset there sees it change at an edge of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll.lock"]
reason = "the PLL's lock is asynchronous to every clock and is taken by a two-stage synchronizer in the reference and APB domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_req_sync.d_reg", "u_regs.u_ack_sync.d_reg"]
reason = "request and acknowledge of the four-phase APB handshake, one level each, from the launching flop of each synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_word", "u_regs.hold_write", "u_regs.hold_wdata"]
reason = "loaded only while both ends of the handshake are idle and held until the acknowledge returns; the core reads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data_q"]
reason = "loaded before the acknowledge rises and held until the request falls; the APB side reads it on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["test_mode"]
modes = ["func"]
reason = "test_mode is a static pin, set before the clocks start and held for the whole test"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after synthesis, and functional mode holds scan_en low"

# power
[power]
mode = "func"
workload = "test=workload"

# unread inputs
[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register is wider than 16 bits, so a write ignores bits 31:16"
