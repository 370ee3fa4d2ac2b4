[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "$build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM Liberty sets 0.04 ns on address and mask pins, below any cell's output slew; the SDC's 0.5 ns holds there"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan twins after the floorplan and are stitched into 16 chains after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset is synchronized, assertion and release, by mde_reset_sync, two flip-flops without asynchronous clear in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan, so the reset ports drive the flops directly; the tester holds them steady while the clocks run"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the register block decodes addr[11:2] of its byte address and ignores addr[1:0]"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "bits [31:28] of a sample beat and of a descriptor beat are ignored by the stream format"

[[fault]]
name = "revision_tie"
build = "python3 tests/faults/revision_tie.py build/flow/route/route.def build/flow/eco/eco.def"
fails = "gatesim"

[[fault]]
patch = "tests/faults/recip_real_pivot.patch"
fails = "bench"
