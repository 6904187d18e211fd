[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the layout flow"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["rcl_addr[0]", "rcl_addr[1]", "rcl_addr[2]", "rcl_addr[3]", "rcl_addr[4]", "rcl_addr[5]"]
reason = "a recall names a 64-byte line, so the six offset bits of its address are zero"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the slave treats every transfer alike: bursts as single transfers, no protection levels, SEQ as NONSEQ and BUSY as IDLE"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_toggle"]
reason = "AHB-Lite request toggle, two flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge_toggle"]
reason = "acknowledge toggle back to hclk, two flops on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.hclk_reset_q"]
reason = "hclk-domain reset, registered on hclk, seen by the clk side of the bridge"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.u_stage2"]
reason = "clk-domain reset seen by the hclk side of the bridge, so that transfers during it get ERROR"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_addr", "u_bridge.held_write", "u_bridge.held_wdata"]
reason = "held on hclk until the acknowledge returns, loaded on the clk side after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_error", "u_bridge.held_rdata"]
reason = "held on clk until the next request, taken on the hclk side after the synchronized acknowledge toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously into the two reset synchronizers, released on clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the reset directly"

# POWER
# Full load is the workload's steady window, after the initialization walk and the configuration writes.
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
