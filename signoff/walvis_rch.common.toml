# walvis_rch: sign-off settings shared by the released layout and its ECOs
patience = 4

# modes: the clock muxes' enables, test_mode and scan_en are set by case analysis in each file
[[mode]]
name = "full"
sdc = ["constraints/full.sdc"]

[[mode]]
name = "legacy"
sdc = ["constraints/legacy.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories: the project's behavioural models stand in for the kit's, which print every access
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

# SRAM address and mask pins
# Their views ask for 0.04 ns of transition, which no cell of the kit drives
# at the slow corner. The constraints hold them to the 0.5 ns of every other
# input instead, and the flow works from a copy of the views without it.
[[timing.macro_pin]]
name = ["u_engine*/u_*/u_sram/addr0*", "u_engine*/u_*/u_sram/addr1*", "u_engine*/u_*/u_sram/wmask0*"]
reason = "The kit's SRAM views limit addr and wmask to 0.04 ns of transition, which no sky130_fd_sc_hd driver meets at the slow corner; these pins are held to the constraints' 0.5 ns."

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan replacement after the floorplan and chain stitching after global placement add the scan data paths, which only scan_en selects. The RTL leaves scan_in open and ties scan_out low."

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "A chain that passes from the clk_rc root to the aclk root does so through a negative-level latch (dlxtn) on the launching clock, which holds the shifted bit for half a cycle so that skew between the two roots cannot break shift hold."

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "The AXI4-Lite slave answers only OKAY (0) or SLVERR (2), so bit 0 of each response is always low."

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "The slave ignores the AXI protection bits, and every register is a 32-bit word, so bits 1:0 of the byte address are ignored."

# Rate select
[[crossing]]
scheme = "synchroniser"
from = ["rate_legacy"]
to = ["u_rate_mux.u_en_a_rise", "u_rate_mux.u_en_b_rise"]
reason = "rate_legacy is an asynchronous level from the controller. Each side of the rate mux samples it on a rising-edge flop of its own clock and passes it to a falling-edge flop, so an enable changes only while its clock is low and clk_rc shows whole phases."

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["full", "legacy"]
reason = "rst_n asserts asynchronously and is released to the clk_rc domain through rch_reset_sync on the second clk_rc edge. It also clears both sides of the rate mux directly, so clk_rc stops during reset and restarts on the clock that rate_legacy selects."

[[crossing]]
scheme = "reset"
from = ["aresetn"]
modes = ["full", "legacy"]
reason = "aresetn asserts asynchronously and is released to the AXI slave and the aclk side of the bridge through rch_reset_sync on the second aclk edge."

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "In test mode both reset synchronizers are bypassed so that scan controls every asynchronous reset. The tester holds both resets still while a chain shifts."

# Configuration bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.req", "u_cfg_bridge.ack", "u_cfg_bridge.rc_ready"]
reason = "The bridge is a four-phase handshake of levels. The aclk request, the clk_rc acknowledge and the clk_rc ready flag each cross through an rch_sync pair, and each synchronizer resets to the value that holds off a new transfer."

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.payload_write", "u_cfg_bridge.payload_addr", "u_cfg_bridge.payload_wdata", "u_cfg_bridge.payload_wstrb"]
to = ["u_cfg_bridge.cfg_write", "u_cfg_bridge.cfg_addr", "u_cfg_bridge.cfg_wdata", "u_cfg_bridge.cfg_wstrb"]
reason = "The aclk payload loads only when a transfer starts, after the acknowledge has been seen low, and holds while the request is high. The clk_rc copy loads on the request as seen through its synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.answer_rdata", "u_cfg_bridge.answer_error"]
to = ["u_axi_regs.s_axi_rdata", "u_axi_regs.slave_error"]
reason = "Read data and error load on clk_rc at the edge at which the acknowledge rises, and hold until the next transfer. The AXI slave takes them only once the acknowledge has been seen high through its synchronizer."

# Interrupt
[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.irq_rc"]
reason = "The interrupt level is formed on clk_rc and reaches irq through a two-stage synchronizer on aclk."

# Scan-mux select
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is set by the tester before a pattern and held through it, and is low in operation. It selects scan_clk at the scan muxes of both roots and of both engine gates, and clears their functional sides."

# Scan outputs
[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["scan_out"]
modes = ["full", "legacy"]
reason = "A chain that ends on a flop of the aclk tree reaches its scan_out pin, which the full and legacy constraints time against the rate clock only to keep the 12.0 ns bound. Nothing outside reads scan_out in those modes. The flops that end the chains change with each stitch, so every register is named and only paths into scan_out are taken."

# IR feed
# The block's supply pins are its met5 straps, and met5 is the kit's top
# layer, so the chip grid can join them only where they leave the core. Each
# strap that reaches the west or east core edge is fed 1.6 um in from that
# end, as the grid was sized. The table below is written by
# scripts/power_sources.tcl from the floorplan database and must be written
# again when the outline changes.
[power.sources]
VDD = [
    ["met5", 2918.48, 18.70],
    ["met5", 7.12, 28.90],
    ["met5", 7.12, 89.76],
    ["met5", 2918.48, 89.76],
    ["met5", 7.12, 198.56],
    ["met5", 2918.48, 198.56],
    ["met5", 7.12, 307.36],
    ["met5", 2918.48, 307.36],
    ["met5", 7.12, 416.16],
    ["met5", 2918.48, 416.16],
    ["met5", 7.12, 524.96],
    ["met5", 2918.48, 524.96],
    ["met5", 7.12, 633.76],
    ["met5", 2918.48, 633.76],
    ["met5", 7.12, 742.56],
    ["met5", 2918.48, 742.56],
    ["met5", 7.12, 851.36],
    ["met5", 2918.48, 851.36],
    ["met5", 7.12, 960.16],
    ["met5", 2918.48, 960.16],
    ["met5", 7.12, 1068.96],
    ["met5", 2918.48, 1068.96],
    ["met5", 7.12, 1177.76],
    ["met5", 2918.48, 1177.76],
    ["met5", 7.12, 1286.56],
    ["met5", 2918.48, 1286.56],
    ["met5", 7.12, 1395.36],
    ["met5", 2918.48, 1395.36],
    ["met5", 7.12, 1504.16],
    ["met5", 2918.48, 1504.16],
    ["met5", 7.12, 1612.96],
    ["met5", 2918.48, 1612.96],
    ["met5", 7.12, 1721.76],
    ["met5", 2918.48, 1721.76],
    ["met5", 7.12, 1807.10],
    ["met5", 2918.48, 1807.10],
]
VSS = [
    ["met5", 7.12, 35.36],
    ["met5", 2918.48, 35.36],
    ["met5", 7.12, 144.16],
    ["met5", 2918.48, 144.16],
    ["met5", 7.12, 252.96],
    ["met5", 2918.48, 252.96],
    ["met5", 7.12, 361.76],
    ["met5", 2918.48, 361.76],
    ["met5", 7.12, 470.56],
    ["met5", 2918.48, 470.56],
    ["met5", 7.12, 579.36],
    ["met5", 2918.48, 579.36],
    ["met5", 7.12, 688.16],
    ["met5", 2918.48, 688.16],
    ["met5", 7.12, 796.96],
    ["met5", 2918.48, 796.96],
    ["met5", 7.12, 905.76],
    ["met5", 2918.48, 905.76],
    ["met5", 7.12, 1014.56],
    ["met5", 2918.48, 1014.56],
    ["met5", 7.12, 1123.36],
    ["met5", 2918.48, 1123.36],
    ["met5", 7.12, 1232.16],
    ["met5", 2918.48, 1232.16],
    ["met5", 7.12, 1340.96],
    ["met5", 2918.48, 1340.96],
    ["met5", 7.12, 1449.76],
    ["met5", 2918.48, 1449.76],
    ["met5", 7.12, 1558.56],
    ["met5", 2918.48, 1558.56],
    ["met5", 7.12, 1667.36],
    ["met5", 2918.48, 1667.36],
    ["met5", 7.12, 1776.16],
    ["met5", 2918.48, 1776.16],
    ["met5", 7.12, 1800.30],
    ["met5", 2918.48, 1800.30],
]
