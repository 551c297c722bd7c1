# The part of the sign-off configuration that both revisions share, before and after the ECO
# `refresh`: modes, the SRAM's model, the crossings, the scan that the flow inserts, the unread
# inputs and the assumed bump sites. Each level's configuration includes it.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "rst_n reaches only the flip-flops of core_reset_sync, ready_reset_sync and the apb domain's core_reset_flag_sync, presetn only those of apb_reset_sync; the ready outputs' paths run through the clear of ready_reset_sync and the ready gates"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan shift, so the resets reach every register of their domain directly and the tester holds them inactive through the shift"

# apb to core handshake
[[crossing]]
scheme = "synchroniser"
from = ["apb_bridge.request"]
reason = "four-phase request, held until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["apb_bridge.request_address", "apb_bridge.request_write", "apb_bridge.request_write_data"]
reason = "held from the rise of the request until the acknowledge, and loaded on the core side only once the synchronized request is seen"

# core to apb handshake
[[crossing]]
scheme = "synchroniser"
from = ["control_registers.acknowledge", "control_registers.core_idle"]
reason = "four-phase acknowledge and the core side's idle status, each a level held for many core cycles"

[[crossing]]
scheme = "qualified"
from = ["control_registers.response_data", "control_registers.response_error"]
reason = "held from before the acknowledge rises until the next request, and loaded on the apb side only once the synchronized acknowledge is seen"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in the scan flip-flops after the floorplan and stitches the chains after global placement, so the synthesized netlist has neither, and scan_out is tied low in the RTL"

# ports that the logic does not read
[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[5]", "req_addr[6]", "req_addr[7]", "req_addr[8]", "req_addr[9]"]
reason = "a request names a quarter of a region, so the byte address below bit 10 is not used"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a whole word, so the byte offset inside it is ignored"

# static drop
[power]
# assumed bump sites in two rows, the rails alternating every 24.576 um along a row and swapped
# between the rows, each on a 2 um M9 strap of its rail; the same sites serve both outlines, since
# all lie west of the revision B edge
sources.VDD = [
  ["M9", 6.152, 30.0], ["M9", 55.304, 30.0], ["M9", 104.456, 30.0], ["M9", 153.608, 30.0],
  ["M9", 30.728, 80.0], ["M9", 79.88, 80.0], ["M9", 129.032, 80.0], ["M9", 178.184, 80.0],
]
sources.VSS = [
  ["M9", 27.656, 30.0], ["M9", 76.808, 30.0], ["M9", 125.96, 30.0], ["M9", 175.112, 30.0],
  ["M9", 3.08, 80.0], ["M9", 52.232, 80.0], ["M9", 101.384, 80.0], ["M9", 150.536, 80.0],
]
