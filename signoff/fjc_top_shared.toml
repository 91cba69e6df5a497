# HARDENED TILE
[[macro]]
name = "fjc_tile"
lef = "$tile/fjc_tile.lef"
gds = "$tile_gds"
report = "$tile_report"
lib = { slow = "$tile/fjc_tile_ss.lib", typical = "$tile/fjc_tile_tt.lib", fast = "$tile/fjc_tile_ff.lib" }

# JITTER TABLE MACRO
# The kit's model has other ports than its Liberty view, so the project's own
# model stands in. The view is typical only.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.v"]

# SCAN PORT BUDGETS
# The tester shifts at 100 MHz and keeps 30 % of the shift period for its pads
# and wires.
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

# In functional mode the tester holds the scan inputs still and does not
# sample the scan outputs, so these ports keep only 100 ps outside the block.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]

# CROSSINGS
# Registers are named as synthesis names their flops, with the cell's suffix.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode takes each reset pin past its synchronizer to the registers of its domain, so that scan controls the resets"

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
modes = ["func"]
reason = "both are held low in functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.config_request*", "u_apb.clear_request*", "u_apb_reset.second_stage*"]
reason = "the configuration request, the flag clear requests and the APB reset state cross into the core clock as levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.config_ack*", "u_core_regs.clear_ack*", "u_core_regs.status_flags*", "u_core_reset.second_stage*"]
reason = "the acknowledges, the sticky flags and the core reset state cross into the APB clock as levels"

[[crossing]]
scheme = "qualified"
from = ["u_apb.config_hold*"]
reason = "the holding register is loaded only while the crossing is idle and stays still until the acknowledge returns; the core takes it when the synchronized request rises"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched by location after a first placement"
