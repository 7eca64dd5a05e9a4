# Project part of the block's configurations, shared by both grades: port budgets beyond the
# specification's, scan, crossings, reserved port bits and the power goal. Each grade's
# configuration includes it beside its own limits, design file and modes.

# Port budgets beyond the specification's, the same absolute figures in both grades: scan data
# 444 ps (40% of the 900 MHz period) in every mode, the other data ports in shift mode at no
# less than the tightest functional budget, and one driver and load for all
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["host_*", "inv_*", "map_*", "ch*", "ring_in*", "ring_out*", "ring_node_id*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into 16 chains after placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "asynchronous resets, each through its own three-flop synchronizer, which acts alone while test_mode is 0 as it is in both modes"

# Shift mode has no entry: sign-off does not search it for crossings, since it only shifts
# the scan chains, and an entry that matches nothing fails. There test_mode is 1, and a plain
# two-input multiplexer behind each synchronizer passes the pin straight to the reset logic,
# because the tester drives the resets.

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "test inputs, held in each mode and changed only between tests"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.ack"]
reason = "four-phase request and acknowledge of the ring bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write", "u_ring.request_addr", "u_ring.request_wdata"]
reason = "request payload, held from before the request rises until the acknowledge is seen, and taken in the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.response_data", "u_ring.response_error"]
reason = "response, held while the acknowledge is high, and taken on the ring side only on the synchronized acknowledge"

# Reserved port bits
[[allow]]
what = "constant_output"
names = ["ch*_cmd[36]", "ch*_cmd[37]", "ch*_cmd[38]", "ch*_cmd[39]", "ch*_cmd[40]", "ch*_cmd[41]", "ch*_cmd[42]", "ch*_cmd[43]", "ch*_cmd[44]", "ch*_cmd[45]", "ch*_cmd[46]", "ch*_cmd[47]"]
reason = "reserved field of the read-back command, driven 0"

[[allow]]
what = "unread_input"
names = ["ch*_cpl[38]", "ch*_cpl[39]", "ch*_cpl[40]", "ch*_cpl[41]", "ch*_cpl[42]", "ch*_cpl[43]", "ch*_cpl[44]", "ch*_cpl[45]", "ch*_cpl[46]", "ch*_cpl[47]", "ch*_cpl[48]", "ch*_cpl[49]", "ch*_cpl[50]", "ch*_cpl[51]", "ch*_cpl[52]", "ch*_cpl[53]", "ch*_cpl[54]", "ch*_cpl[55]", "ch*_cpl[56]", "ch*_cpl[57]", "ch*_cpl[58]", "ch*_cpl[59]", "ch*_cpl[60]", "ch*_cpl[61]", "ch*_cpl[62]"]
reason = "completion bits outside the unit, tag and LBA fields, which the interface leaves unused"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain passes from ring clock flops to core clock flops"

# Power on the sustained window at least 25% below release 1.0's 101.7 mW, the project's own
# goal since the macro clock gates
[[goal]]
figure = "power_mw"
max = 76

# Power from the first sustained window of the workload run, which the bench marks
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
