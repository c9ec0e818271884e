include = "signoff/combiner_eco.limits.toml"
design = "designs/combiner_eco.json"

[[mode]]
name = "func"
sdc = ["constraints/combiner_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/combiner_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/combiner_bist.sdc"]

# SRAMs: the kit's views, with the run-time LEF copies that give each input
# pin a gate area for antenna repair
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# the hardened partition, by its abstract and one timing view for each corner
[[macro]]
name = "beam"
lef = "build/flow_beam/abstract/beam.lef"
gds = "build/flow_beam/results/sky130hd/beam/base/6_final.gds"
lib = { slow = "build/flow_beam/abstract/beam_slow.lib", typical = "build/flow_beam/abstract/beam_typical.lib", fast = "build/flow_beam/abstract/beam_fast.lib" }

# port budgets beyond the specification's: scan ports in every mode, and
# the functional ports in shift
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.26]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 3.26]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["samp_*"]
modes = ["shift"]
input_ns = [0.0, 5.9]

[[timing.port]]
name = ["beam_*"]
modes = ["shift"]
output_ns = [0.0, 5.2]

[[timing.port]]
name = ["sym_strobe", "slot_type*"]
modes = ["shift"]
input_ns = [0.0, 5.2]

[[timing.port]]
name = ["ring_in_*"]
modes = ["shift"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["shift"]
output_ns = [0.0, 25.0]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views limit these pins to 0.04 ns, which no standard cell meets; they are held to the SDC's design-wide 1.0 ns"

# Scan ports stand in the RTL, and bits 0 to 23 reach the partitions'
# chains there. The flow swaps in scan flops and stitches the top's own
# chains on bits 24 to 49, whose outputs the RTL ties low.
[[inserted]]
ports = [
    "scan_in[24]", "scan_in[25]", "scan_in[26]", "scan_in[27]", "scan_in[28]", "scan_in[29]",
    "scan_in[30]", "scan_in[31]", "scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]",
    "scan_in[36]", "scan_in[37]", "scan_in[38]", "scan_in[39]", "scan_in[40]", "scan_in[41]",
    "scan_in[42]", "scan_in[43]", "scan_in[44]", "scan_in[45]", "scan_in[46]", "scan_in[47]",
    "scan_in[48]", "scan_in[49]", "scan_out[24]", "scan_out[25]", "scan_out[26]",
    "scan_out[27]", "scan_out[28]", "scan_out[29]", "scan_out[30]", "scan_out[31]",
    "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]", "scan_out[36]",
    "scan_out[37]", "scan_out[38]", "scan_out[39]", "scan_out[40]", "scan_out[41]",
    "scan_out[42]", "scan_out[43]", "scan_out[44]", "scan_out[45]", "scan_out[46]",
    "scan_out[47]", "scan_out[48]", "scan_out[49]"
]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in after floorplanning and the top's chains are stitched after global placement"

# The register ring's bridge between ring_clk and clk: a request and
# acknowledge handshake through two-flop synchronisers, with the payload and
# the read data held still while the other side takes them.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.ack", "u_ring_bridge.active", "u_ring_bridge.request"]
reason = "handshake bits of the ring bridge, each through sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.payload_addr", "u_ring_bridge.payload_wdata", "u_ring_bridge.payload_we"]
reason = "loaded only while the bridge is idle, with no access waiting, acknowledged or active, and held for the whole access; the core takes them under bus_req, which follows the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.bus_rdata", "u_reg_file.bus_err"]
to = ["u_ring_node.read_data", "u_ring_node.read_state", "u_ring_node.write_error"]
reason = "held by the core until the request drops; the ring node takes them when the synchronised acknowledge finishes the access"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan, test_mode bypasses the reset synchronisers and the pins reset the registers directly"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously, released through reset_sync in its own domain; on the ring side exactly one register, the first stage of the synchroniser u_ring_bridge.u_core_reset_seen, takes the core reset's assertion as data, and every other ring register takes only that synchroniser's output; the assertion clears only the ring reset synchroniser of the core reset and the bridge's request bit, whose output goes to the core side alone"

# The grid is fed at both ends of each met5 strap, on the west and east die
# edges. Written by flow/combiner/power_sources.tcl from the floorplan.
[power]
sources.VDD = [["met5", 1.0, 1708.16], ["met5", 3499.0, 1708.16], ["met5", 1.0, 1680.96], ["met5", 3499.0, 1680.96], ["met5", 1.0, 1653.76], ["met5", 3499.0, 1653.76], ["met5", 1.0, 1626.56], ["met5", 3499.0, 1626.56], ["met5", 1.0, 1599.36], ["met5", 3499.0, 1599.36], ["met5", 1.0, 1572.16], ["met5", 3499.0, 1572.16], ["met5", 1.0, 1544.96], ["met5", 3499.0, 1544.96], ["met5", 1.0, 1517.76], ["met5", 3499.0, 1517.76], ["met5", 1.0, 1490.56], ["met5", 3499.0, 1490.56], ["met5", 1.0, 1463.36], ["met5", 3499.0, 1463.36], ["met5", 1.0, 1436.16], ["met5", 3499.0, 1436.16], ["met5", 1.0, 1408.96], ["met5", 3499.0, 1408.96], ["met5", 1.0, 1381.76], ["met5", 3499.0, 1381.76], ["met5", 1.0, 1354.56], ["met5", 3499.0, 1354.56], ["met5", 1.0, 1327.36], ["met5", 3499.0, 1327.36], ["met5", 1.0, 1300.16], ["met5", 3499.0, 1300.16], ["met5", 1.0, 1272.96], ["met5", 3499.0, 1272.96], ["met5", 1.0, 1245.76], ["met5", 3499.0, 1245.76], ["met5", 1.0, 1218.56], ["met5", 3499.0, 1218.56], ["met5", 1.0, 1191.36], ["met5", 3499.0, 1191.36], ["met5", 1.0, 1164.16], ["met5", 3499.0, 1164.16], ["met5", 1.0, 1136.96], ["met5", 3499.0, 1136.96], ["met5", 1.0, 1109.76], ["met5", 3499.0, 1109.76], ["met5", 1.0, 1082.56], ["met5", 3499.0, 1082.56], ["met5", 1.0, 1055.36], ["met5", 3499.0, 1055.36], ["met5", 1.0, 1028.16], ["met5", 3499.0, 1028.16], ["met5", 1.0, 1000.96], ["met5", 3499.0, 1000.96], ["met5", 1.0, 973.76], ["met5", 3499.0, 973.76], ["met5", 1.0, 946.56], ["met5", 3499.0, 946.56], ["met5", 1.0, 919.36], ["met5", 3499.0, 919.36], ["met5", 1.0, 892.16], ["met5", 3499.0, 892.16], ["met5", 1.0, 864.96], ["met5", 3499.0, 864.96], ["met5", 1.0, 837.76], ["met5", 3499.0, 837.76], ["met5", 1.0, 810.56], ["met5", 3499.0, 810.56], ["met5", 1.0, 783.36], ["met5", 3499.0, 783.36], ["met5", 1.0, 756.16], ["met5", 3499.0, 756.16], ["met5", 1.0, 728.96], ["met5", 3499.0, 728.96], ["met5", 1.0, 701.76], ["met5", 3499.0, 701.76], ["met5", 1.0, 674.56], ["met5", 3499.0, 674.56], ["met5", 1.0, 647.36], ["met5", 3499.0, 647.36], ["met5", 1.0, 620.16], ["met5", 3499.0, 620.16], ["met5", 1.0, 592.96], ["met5", 3499.0, 592.96], ["met5", 1.0, 565.76], ["met5", 3499.0, 565.76], ["met5", 1.0, 538.56], ["met5", 3499.0, 538.56], ["met5", 1.0, 511.36], ["met5", 3499.0, 511.36], ["met5", 1.0, 484.16], ["met5", 3499.0, 484.16], ["met5", 1.0, 456.96], ["met5", 3499.0, 456.96], ["met5", 1.0, 429.76], ["met5", 3499.0, 429.76], ["met5", 1.0, 402.56], ["met5", 3499.0, 402.56], ["met5", 1.0, 375.36], ["met5", 3499.0, 375.36], ["met5", 1.0, 348.16], ["met5", 3499.0, 348.16], ["met5", 1.0, 320.96], ["met5", 3499.0, 320.96], ["met5", 1.0, 293.76], ["met5", 3499.0, 293.76], ["met5", 1.0, 266.56], ["met5", 3499.0, 266.56], ["met5", 1.0, 239.36], ["met5", 3499.0, 239.36], ["met5", 1.0, 212.16], ["met5", 3499.0, 212.16], ["met5", 1.0, 184.96], ["met5", 3499.0, 184.96], ["met5", 1.0, 157.76], ["met5", 3499.0, 157.76], ["met5", 1.0, 130.56], ["met5", 3499.0, 130.56], ["met5", 1.0, 103.36], ["met5", 3499.0, 103.36], ["met5", 1.0, 76.16], ["met5", 3499.0, 76.16], ["met5", 1.0, 48.96], ["met5", 3499.0, 48.96]]
sources.VSS = [["met5", 1.0, 1721.76], ["met5", 3499.0, 1721.76], ["met5", 1.0, 1694.56], ["met5", 3499.0, 1694.56], ["met5", 1.0, 1667.36], ["met5", 3499.0, 1667.36], ["met5", 1.0, 1640.16], ["met5", 3499.0, 1640.16], ["met5", 1.0, 1612.96], ["met5", 3499.0, 1612.96], ["met5", 1.0, 1585.76], ["met5", 3499.0, 1585.76], ["met5", 1.0, 1558.56], ["met5", 3499.0, 1558.56], ["met5", 1.0, 1531.36], ["met5", 3499.0, 1531.36], ["met5", 1.0, 1504.16], ["met5", 3499.0, 1504.16], ["met5", 1.0, 1476.96], ["met5", 3499.0, 1476.96], ["met5", 1.0, 1449.76], ["met5", 3499.0, 1449.76], ["met5", 1.0, 1422.56], ["met5", 3499.0, 1422.56], ["met5", 1.0, 1395.36], ["met5", 3499.0, 1395.36], ["met5", 1.0, 1368.16], ["met5", 3499.0, 1368.16], ["met5", 1.0, 1340.96], ["met5", 3499.0, 1340.96], ["met5", 1.0, 1313.76], ["met5", 3499.0, 1313.76], ["met5", 1.0, 1286.56], ["met5", 3499.0, 1286.56], ["met5", 1.0, 1259.36], ["met5", 3499.0, 1259.36], ["met5", 1.0, 1232.16], ["met5", 3499.0, 1232.16], ["met5", 1.0, 1204.96], ["met5", 3499.0, 1204.96], ["met5", 1.0, 1177.76], ["met5", 3499.0, 1177.76], ["met5", 1.0, 1150.56], ["met5", 3499.0, 1150.56], ["met5", 1.0, 1123.36], ["met5", 3499.0, 1123.36], ["met5", 1.0, 1096.16], ["met5", 3499.0, 1096.16], ["met5", 1.0, 1068.96], ["met5", 3499.0, 1068.96], ["met5", 1.0, 1041.76], ["met5", 3499.0, 1041.76], ["met5", 1.0, 1014.56], ["met5", 3499.0, 1014.56], ["met5", 1.0, 987.36], ["met5", 3499.0, 987.36], ["met5", 1.0, 960.16], ["met5", 3499.0, 960.16], ["met5", 1.0, 932.96], ["met5", 3499.0, 932.96], ["met5", 1.0, 905.76], ["met5", 3499.0, 905.76], ["met5", 1.0, 878.56], ["met5", 3499.0, 878.56], ["met5", 1.0, 851.36], ["met5", 3499.0, 851.36], ["met5", 1.0, 824.16], ["met5", 3499.0, 824.16], ["met5", 1.0, 796.96], ["met5", 3499.0, 796.96], ["met5", 1.0, 769.76], ["met5", 3499.0, 769.76], ["met5", 1.0, 742.56], ["met5", 3499.0, 742.56], ["met5", 1.0, 715.36], ["met5", 3499.0, 715.36], ["met5", 1.0, 688.16], ["met5", 3499.0, 688.16], ["met5", 1.0, 660.96], ["met5", 3499.0, 660.96], ["met5", 1.0, 633.76], ["met5", 3499.0, 633.76], ["met5", 1.0, 606.56], ["met5", 3499.0, 606.56], ["met5", 1.0, 579.36], ["met5", 3499.0, 579.36], ["met5", 1.0, 552.16], ["met5", 3499.0, 552.16], ["met5", 1.0, 524.96], ["met5", 3499.0, 524.96], ["met5", 1.0, 497.76], ["met5", 3499.0, 497.76], ["met5", 1.0, 470.56], ["met5", 3499.0, 470.56], ["met5", 1.0, 443.36], ["met5", 3499.0, 443.36], ["met5", 1.0, 416.16], ["met5", 3499.0, 416.16], ["met5", 1.0, 388.96], ["met5", 3499.0, 388.96], ["met5", 1.0, 361.76], ["met5", 3499.0, 361.76], ["met5", 1.0, 334.56], ["met5", 3499.0, 334.56], ["met5", 1.0, 307.36], ["met5", 3499.0, 307.36], ["met5", 1.0, 280.16], ["met5", 3499.0, 280.16], ["met5", 1.0, 252.96], ["met5", 3499.0, 252.96], ["met5", 1.0, 225.76], ["met5", 3499.0, 225.76], ["met5", 1.0, 198.56], ["met5", 3499.0, 198.56], ["met5", 1.0, 171.36], ["met5", 3499.0, 171.36], ["met5", 1.0, 144.16], ["met5", 3499.0, 144.16], ["met5", 1.0, 116.96], ["met5", 3499.0, 116.96], ["met5", 1.0, 89.76], ["met5", 3499.0, 89.76], ["met5", 1.0, 62.56], ["met5", 3499.0, 62.56], ["met5", 1.0, 35.36], ["met5", 3499.0, 35.36]]

[files]
synth = "build/flow_combiner_eco/results/sky130hd/combiner/base/1_2_yosys.v"
odb = "build/flow_combiner_eco/results/sky130hd/combiner/base/6_final.odb"
gds = "build/flow_combiner_eco/results/sky130hd/combiner/base/6_final.gds"

# Release 1.2 is release 1.0's routed top with the changes of eco/ put in
# by the ECO stage (flow/combiner_eco/eco.tcl): four registers, the new
# logic and its repeaters, the released cells whose pins move (among them
# the scan neighbours of the new registers and the driver whose net the
# new copy request drives), and antenna diodes.
[frozen]
start = "build/flow_combiner/results/sky130hd/combiner/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
except = [
    "u_snapshot.snap_en_vector*",
    "u_ring_bridge.u_core_reset_seen.*",
    "u_qr.copy_held*",
    "eco_*",
    "wire29418",
    "wire29419",
    "wire29420",
    "wire29421",
    "wire29422",
    "wire29423",
    "wire29424",
    "wire29425",
    "wire29426",
    "wire29427",
    "wire29428",
    "wire29429",
    "wire29430",
    "wire29431",
    "max_length29432",
    "wire29433",
    "wire29434",
    "wire29435",
    "wire29436",
    "load_slew29437",
    "wire29443",
    "wire29444",
    "wire29445",
    "wire29446",
    "wire29447",
    "wire29448",
    "wire29449",
    "wire29450",
    "wire29451",
    "wire29452",
    "wire29453",
    "_066311_",
    "_066426_",
    "_072468_",
    "_072473_",
    "_093472_",
    "_110260_",
    "_113206_",
    "_113216_",
    "_121967_",
    "_122431_",
    "place20263",
    "place20272",
    "place20292",
    "place20293",
    "u_qr.copy_done$_DFF_PN0_",
    "u_qr.copy_wait$_DFF_PN0_",
    "u_qr.init_pending$_DFFE_PN1P_",
    "u_ring_bridge.request$_DFFE_PN0P_",
    "u_ring_bridge.u_ack_sync.sync_q1$_DFF_PN0_",
    "u_ring_bridge.u_ack_sync.sync_q2$_DFF_PN0_",
    "u_ring_bridge.u_active_sync.sync_q1$_DFF_PN0_",
    "u_ring_bridge.u_active_sync.sync_q2$_DFF_PN0_",
    "u_ring_bridge.waiting$_DFFE_PN0P_",
    "u_ring_node.after_idle$_DFF_PN0_",
    "u_ring_node.core_access$_DFFE_PN0P_",
    "u_ring_node.read_state[1]$_DFF_PN0_",
    "u_ring_node.read_state[2]$_DFF_PN0_",
    "u_ring_node.ring_out_data[3]$_DFF_PN0_",
    "u_ring_node.write_error$_DFF_PN0_",
    "u_snapshot.win_addr[1]$_DFFE_PN0P_",
    "u_timing.complete[0]$_DFF_PN0_",
    "u_timing.complete[1]$_DFF_PN0_",
    "u_timing.complete[2]$_DFF_PN0_",
    "u_timing.complete[3]$_DFF_PN0_",
    "u_timing.swap_due$_DFFE_PN0P_"
]
reason = "the registers, cells, repeaters and timing-repair cells of the ECO are new, and the listed released cells take new nets on some pins; flow/combiner_eco/eco.tcl prints both lists"

# The planned change: the patch's 4 registers and 59 cells, 9 repeaters on
# released nets that feed new cells from 100 um or more, 36 cells of the
# new logic's timing repair (31 buffers and 5 delay cells) and 25 antenna
# diodes on the new wires that break the rule; no released cell moves; and
# the 187 nets whose pins the patch and its repair change and the 5 that
# the diodes join are routed again.
[[goal]]
figure = "cells_added"
max = 133

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 192
