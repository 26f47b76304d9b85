# The top's settings that both grades share
# The core and AXI clocks are one source, divided by two outside the block and edge-aligned
# at the pins.
related_clocks = [["clk", "axi_clk"]]

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# The chains do not shift in func, so the scan pins carry nothing that the chip waits for
# within a core cycle there, and get a short outside share.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]

# In shift the tester keeps 4 ns of the 10 ns cycle outside every pin.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]",
         "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and stitched into eight chains after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_7"]
reason = "lockup latch where chain 7 passes from its axi_clk flops to its clk flops"

# Each reset pin passes a two-stage adccal_sync in its own domain and is then used as a
# synchronous reset.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-stage synchronizer in its own clock domain"

# The block is fed at bumps on M9, each rail's 50 um apart and the two rails offset by half
# a step, as the integration notes assume.
[power]
sources.VDD = [
    ["M9", 31.2, 25.0], ["M9", 81.2, 25.0], ["M9", 131.2, 25.0],
    ["M9", 181.2, 25.0], ["M9", 231.2, 25.0], ["M9", 281.2, 25.0],
    ["M9", 331.2, 25.0], ["M9", 381.2, 25.0], ["M9", 431.2, 25.0],
    ["M9", 31.2, 75.0], ["M9", 81.2, 75.0], ["M9", 131.2, 75.0],
    ["M9", 181.2, 75.0], ["M9", 231.2, 75.0], ["M9", 281.2, 75.0],
    ["M9", 331.2, 75.0], ["M9", 381.2, 75.0], ["M9", 431.2, 75.0],
    ["M9", 31.2, 125.0], ["M9", 81.2, 125.0], ["M9", 131.2, 125.0],
    ["M9", 181.2, 125.0], ["M9", 231.2, 125.0], ["M9", 281.2, 125.0],
    ["M9", 331.2, 125.0], ["M9", 381.2, 125.0], ["M9", 431.2, 125.0],
    ["M9", 31.2, 175.0], ["M9", 81.2, 175.0], ["M9", 131.2, 175.0],
    ["M9", 181.2, 175.0], ["M9", 231.2, 175.0], ["M9", 281.2, 175.0],
    ["M9", 331.2, 175.0], ["M9", 381.2, 175.0], ["M9", 431.2, 175.0],
]
sources.VSS = [
    ["M9", 53.0, 50.0], ["M9", 103.0, 50.0], ["M9", 153.0, 50.0],
    ["M9", 203.0, 50.0], ["M9", 253.0, 50.0], ["M9", 303.0, 50.0],
    ["M9", 353.0, 50.0], ["M9", 403.0, 50.0], ["M9", 53.0, 100.0],
    ["M9", 103.0, 100.0], ["M9", 153.0, 100.0], ["M9", 203.0, 100.0],
    ["M9", 253.0, 100.0], ["M9", 303.0, 100.0], ["M9", 353.0, 100.0],
    ["M9", 403.0, 100.0], ["M9", 53.0, 150.0], ["M9", 103.0, 150.0],
    ["M9", 153.0, 150.0], ["M9", 203.0, 150.0], ["M9", 253.0, 150.0],
    ["M9", 303.0, 150.0], ["M9", 353.0, 150.0], ["M9", 403.0, 150.0],
]

# The queue holds corrections between the bank read and the code update. A pop stops only in
# the one core cycle of an AXI code write, which comes at most once per AXI transaction, so
# the queue never reaches its eighth entry (at most four were seen in the collide run).
[[coverage.exclude]]
module = "adccal_lms"
text = ["shift_valid & queue_slot == 4'(DEPTH - 1)"]
reason = "a pop stops only in the single core cycle of an AXI code write, which comes at most once per AXI transaction, so the correction queue never reaches its eighth entry"

# The slave answers only OKAY and SLVERR, so bit 0 of each response is tied low.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY or SLVERR only, whose bit 0 is 0"

# Addresses are word addresses, byte strobes are ignored, and no register has a field in
# these data bits, as the interface chapter states.
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wstrb", "s_axi_wdata[7]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "address bits 1 and 0 and the byte strobes are ignored, and no register has a field in data bits 7, 14, 15 or 22 to 31"
