# Modes, macros, crossings and netlist structure, shared by both revisions

[[mode]]
name = "func"
sdc = ["constraints/meander.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/meander_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_rst_n"]
modes = ["func"]
reason = "outside pins, asserted at once and released through reset_sync. core_rst_n also resets the input FIFO's write side through the adc_clk synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["axil_rst_n"]
modes = ["func"]
reason = "outside pin, taken into core_clk by sync_2ff on both edges so that the AXI4-Lite registers leave reset on a timed edge"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "adc_rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "test_mode takes every reset straight past its synchronizer, so that the tester controls it"

# Input FIFO, adc_clk to core_clk and back
[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.write_gray*", "u_input_fifo.read_gray*", "u_input_fifo.running", "u_input_fifo.stopped"]
reason = "Gray-coded pointers change one bit per write or read, and the restart handshake flags change once per reset"

[[crossing]]
scheme = "qualified"
from = ["u_input_fifo.entries*"]
reason = "the core side reads a FIFO word only after the synchronized write pointer has passed it"

# Scan is stitched in the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL only declares the scan ports and ties scan_out low"

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching puts where a chain passes from one clock gate's branch to another, so that shift hold does not depend on the skew between branches"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "AXI4-Lite is 32 bits wide, but every register and table entry holds 16 bits or fewer, and words are aligned, so the byte offset and the upper data and strobe bits have nothing behind them"
