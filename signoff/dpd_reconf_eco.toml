include = ["signoff/dpd_reconf.limits.toml", "signoff/dpd_reconf.sources.toml"]
design = "build/eco/src/design.json"
patience = 4

# sources, bench and vectors are the patched copy that make eco-src writes
[files]
synth = "build/eco/src/build/flow/synth/dpd_reconf.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after global placement"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset inputs, each sampled by its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["req_ring", "ack_core", "u_reset_core.rst_stretched"]
reason = "handshake request and acknowledge, and the core's reset state seen by the ring node, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["addr_ring", "u_core_port.wdata_ring", "u_core_port.write_ring", "rdata_core", "status_core"]
reason = "handshake payload, held without reset while the request or the acknowledge is high"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The change is placed and routed on the database of the RTL freeze. Ports, pins and
# outline stay as frozen, and so do the M9 supply straps with their M8 and V8 pads,
# since no signal routes above M7.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "the late change is an ECO on the closed block, whose outline, pins and supply straps are fixed"

# The change synthesizes alone to 564 cells with 28 flops, 267 beside the capture read
# mux and 297 in the register file. Routing grew the frozen block's cells by 12% over
# synthesis, and the bound allows 40% for repair, hold buffers and clock leaves.
[[goal]]
figure = "cells_added"
min = 28
max = 800

# whitespace is reserved for the new cells, so legalization moves at most one
# neighbour for each of them
[[goal]]
figure = "cells_moved"
max = 800

# one net for each added cell, about 100 existing nets that gain or lose a pin (the
# feedback bits, the register file's decode and read data, reset, clock and scan
# leaves), and as many again for neighbours that the detailed router rips up; and the
# unchanged nets whose M1 or M2 wires pass over a new cell, which the router keeps in
# place unless they are routed again too (runs E4 and E5), about 2.5 a cell on the
# frozen block for at most 800 cells
[[goal]]
figure = "nets_rerouted"
max = 3800
