include = "signoff/beam.limits.toml"
design = "designs/beam.json"

[[mode]]
name = "func"
sdc = ["constraints/beam_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beam_shift.sdc"]

# Every port has half the period on each side of the pin, in both modes.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.51]
output_ns = [0.0, 6.51]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in after floorplanning and stitched after global placement"

# The partition's clock is gated at the top and its reset comes synchronised,
# so nothing inside reads test_mode. The port stays in the partition's test
# interface of the plan.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no clock gate or reset synchroniser inside the partition; the port completes the planned test interface"

# rst_n is the top's synchronised core reset, which clears every register
# here. Its release is timed at the top, into the partition's view.
[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "released by the top's reset synchroniser on clk; no synchroniser of its own"

[files]
synth = "build/flow_beam/results/sky130hd/beam/base/1_2_yosys.v"
odb = "build/flow_beam/results/sky130hd/beam/base/6_final.odb"
gds = "build/flow_beam/results/sky130hd/beam/base/6_final.gds"
