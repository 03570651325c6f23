# POWER
# Sign-off power and IR drop take the sustained full-load window of the workload, which the
# bench prints, not the whole run with its start-up and idle stretches.
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# SCAN PORTS IN FUNCTIONAL MODE
# The pclk chain is timed like the APB, the clk chains like the result stream, with 100 ps less
# outside the block on their inputs, which run straight into a tile.
[[timing.port]]
name = "scan_in[20]"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out[20]"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pstrb[3]"]
reason = "the bridge takes a transfer in its setup cycle and answers with apb_pready, so the access phase needs no apb_penable; accesses are whole words and the protection bits are ignored, as the interface states; no register has a writable bit in byte 3"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_toggle"]
stages = 3
reason = "the APB bridge's request toggle, three flops into clk, so that presetn, which clears the toggle, always reaches the core end first through its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge_toggle"]
reason = "the APB bridge's acknowledge toggle, two flops into pclk"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core_reset_synchronizer.g_synchronous.pin_synchronizer.first_stage"]
reason = "the core reset pin, taken by a plain two-flop synchronizer, so that the core logic sees the reset assert and release at clock edges"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_synchronizer.g_output_copy.output_stages"]
reason = "the core reset pin, asserted asynchronously and released through a synchronizer that gates only the handshake outputs"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_synchronizer.g_asynchronous.stages"]
reason = "the APB reset pin, asserted asynchronously and released through a synchronizer in pclk that resets only the pclk side of the bridge, whose registers it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset_synchronizer.g_asynchronous.stages[1]"]
to = ["u_bridge_reset_synchronizer.g_synchronous.pin_synchronizer.first_stage"]
reason = "the bridge's core end takes the APB reset from the pclk synchronizer through a plain two-flop synchronizer; that output stays low for at least a pclk period, which is five clk periods or more at the interface's lowest clock ratio, so even a presetn pulse shorter than a pclk cycle resets both ends, and the register file sees an access end only at a clock edge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.access_address", "u_apb_bridge.access_strobe", "u_apb_bridge.access_write", "u_apb_bridge.access_write_data"]
reason = "the request is held in pclk registers while its toggle crosses, and the core end reads it only once the synchronized toggle differs from its acknowledge; a presetn clears the write data at the next pclk edge, which at the interface's lowest clock ratio of five comes at least a clk period after the core end has acted"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.core_read_data", "u_apb_bridge.core_error"]
reason = "the answer is held by the core end until its acknowledge toggle has crossed, and the pclk side takes it only then"

[[crossing]]
scheme = "other"
from = ["presetn"]
reason = "presetn's assertion reaches, through the pclk synchronizer's asynchronous clear, the pclk registers of the bridge, which it clears, and apb_pready, so that the port takes no transfer once the reset arrives; the core end takes the reset at a clk edge from a plain synchronizer, and rst_n reaches the core only through the two synchronizers listed above"
