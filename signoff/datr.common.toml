# Zarautz-DATR sign-off settings

patience = 4

# clk_cfg is clk_core divided by 2 in the SoC clock controller, so the two keep
# a fixed phase and their paths are timed both ways
related_clocks = [["clk_cfg", "clk_core"]]

# macros with the project's own simulation models
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/datr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/datr_shift.sdc"]

# scan added by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement; the RTL ties scan_out low"

# cells and ports that the netlist keeps on purpose
[[allow]]
what = "latch"
names = ["scan_lockup_0", "scan_lockup_1", "scan_lockup_2", "scan_lockup_3"]
reason = "DLLx1 lockup latches that the flow puts where a scan chain changes clock domain"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[28]", "cfg_rdata[29]", "cfg_rresp[0]"]
reason = "no register defines read bits 29 and 28, and a read answers OKAY (00) or SLVERR (10), so bit 0 of the response is always 0"

[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]"]
reason = "registers are word-aligned, so the two low address bits are not decoded, and no register defines write bits 30 to 28"

# resets are synchronized in their own domain
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_dec_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by datr_reset_sync in every domain that uses it"

# clk_dec crossings: Gray pointers and handshake levels, each through datr_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_output.frame_abort", "u_output.frame_busy", "u_output.frame_req", "u_output.u_fifo.read_gray", "u_output.u_fifo.write_gray", "u_soft_store.accept_level", "u_soft_store.discard_level", "u_soft_store.u_fifo.read_gray", "u_soft_store.u_fifo.write_gray"]
reason = "FIFO pointers in Gray code and the soft-load and output-frame handshake levels, each bit through its own two-flop datr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_output.frame_length"]
to = ["u_output.frame_beats"]
reason = "the frame length is held stable by clk_core while frame_req is high, and clk_dec takes it only on frame_start, which follows the synchronized frame_req"

# functional ports and resets in shift mode carry the scan budget
[[timing.port]]
name = ["fe_*", "dec_*", "cfg_*", "rst_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan inputs in func mode reach only SI pins, whose checks are disabled, and
# carry a nominal budget
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1]
