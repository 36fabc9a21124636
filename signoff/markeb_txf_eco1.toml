include = "signoff/markeb_txf.limits.toml"
design = "build/eco1/src/design.json"
patience = 3

[files]
synth = "build/eco1/flow/1_synth.v"
odb = "build/eco1/flow/6_final.odb"
gds = "build/eco1/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/markeb_txf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/markeb_txf_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement"

# Reserved descriptor and resync fields
[[allow]]
what = "unread_input"
names = ["desc_data[9]", "desc_data[10]", "desc_data[11]", "desc_data[12]", "desc_data[13]", "desc_data[14]", "desc_data[15]", "desc_data[31]"]
reason = "reserved descriptor bits, ignored by the block (interface specification, Descriptor port)"

[[allow]]
what = "constant_output"
names = ["resync_data[10]", "resync_data[11]", "resync_data[12]", "resync_data[13]", "resync_data[14]", "resync_data[15]", "resync_data[16]", "resync_data[17]", "resync_data[18]", "resync_data[19]", "resync_data[20]", "resync_data[21]", "resync_data[22]", "resync_data[23]", "resync_data[24]", "resync_data[25]", "resync_data[26]", "resync_data[27]", "resync_data[28]", "resync_data[29]", "resync_data[30]", "resync_data[31]"]
reason = "resync descriptor bits 31 to 10 are zero by the format (interface specification, Resync port)"

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port.cross_req"]
reason = "request level of the register port's four-phase handshake, into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.cross_ack"]
reason = "acknowledge level of the four-phase handshake, back to the register clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.cross_we", "u_regs.u_port.cross_addr", "u_regs.u_port.cross_wdata"]
reason = "held stable from before the request level rises until the acknowledge is seen; the core captures them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.cross_rdata"]
reason = "held stable from before the acknowledge level rises until the request falls; the register side captures it on the synchronized acknowledge"

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset inputs, asserted at once and released through each domain's reset synchronizer"

# Hand-off views of the ECO: its abstract equals release 1.1's, its timing models are its own
[[rebuilt]]
committed = "views/markeb_txf.lef"
built = "build/eco1/handoff/markeb_txf.lef"

[[rebuilt]]
committed = "views/eco1/markeb_txf_*.lib"
built = "build/eco1/handoff/markeb_txf_*.lib"

# Release 1.1's final database as the start of the ECO
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "V8", "M9"]
except = ["_101672_", "_101673_", "_101679_", "_101680_", "_101681_"]
reason = "a functional ECO on the signed-off database of release 1.1, which keeps its ports, pins, outline, clock tree, cell places and power grid; the five gates of the old DESC_TIMEOUT bit 10 and bit 12 next-state logic are removed, since the new cells replace them and they drive nothing"

# Targets of the ECO, set before its run
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 200
