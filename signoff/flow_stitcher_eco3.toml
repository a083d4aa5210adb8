include = "signoff/flow_stitcher.limits.toml"
name = "flow_stitcher_eco3"

# ECO 1's patched copy with the record sequence bit and ID 0x46530003, which make builds in
# build/eco3/src.
design = "build/eco3/src/design.json"

# The clock check of the routed layout ran past its 60-minute limit once.
patience = 3

[vars]
eco = "build/eco3"
frozen = "build/eco2"

[files]
synth = "$eco/synth/flow_stitcher.v"
def = "$eco/final/flow_stitcher.def"
gds = "$eco/final/flow_stitcher.gds"

# RELEASE 1.2 AS THE START

[frozen]
start = "$frozen/final/flow_stitcher.def"
keep = ["pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_30_flop0"]
reason = "the fix flop of the record sequence bit is a spare of release 1.2 that now hangs on the core_clk leaf of the record output's rec_data flops, which the clock-tree item counts as a new sink; it has not moved, as the placement and base_layers items show"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The trial run E3-1 rerouted 19 nets: the 18 whose pins the stage changed and one neighbour. A few
# more neighbours are allowed; more would mean that the router tore up more of release 1.2 than the
# change needs.
[[goal]]
figure = "nets_rerouted"
max = 24

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# CLOCKS

[[timing.offset]]
name = ["u_tapa_capture/capture_*", "u_tapb_capture/capture_*"]
reason = "the lane capture flops hang on a one-level tree beside their pins, behind a delay at the pin, and are clocked about 105 ps after the forwarded clock's pin; their window is held against the pin, not against the domain's mean arrival"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tapa_rst_n", "tapb_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_tapa_fifo.wr_gray", "u_tapb_fifo.wr_gray", "u_tapa_fifo.rd_gray", "u_tapb_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, which change one bit per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_tapa_fifo.drop_gray", "u_tapb_fifo.drop_gray", "u_tapa_fifo.seq_error_gray", "u_tapb_fifo.seq_error_gray"]
reason = "Gray-coded drop and sequence-error counts of each lane, which change one bit per event"

[[crossing]]
scheme = "synchroniser"
from = ["u_tapa_fifo.core_clear", "u_tapb_fifo.core_clear", "u_tapa_fifo.tap_ack", "u_tapb_fifo.tap_ack", "u_tapa_fifo.tap_in_reset", "u_tapb_fifo.tap_in_reset"]
reason = "levels of the four-phase FIFO reset handshake between each lane and the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req", "u_control_regs.ring_ack", "u_core_reset_sync.rst_n_sync", "u_ring_reset_sync.rst_n_sync"]
reason = "levels of the four-phase ring access handshake, and the reset state of each side, which the other side reads as a level"

[[crossing]]
scheme = "qualified"
from = ["u_tapa_fifo.g_entry[*].entry", "u_tapb_fifo.g_entry[*].entry"]
reason = "FIFO words, read only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_write", "u_ring_node.req_wdata", "u_ring_node.req_address"]
reason = "the access is held while the request is high and is taken by the core once its synchronizer sees the request"

[[crossing]]
scheme = "qualified"
from = ["u_control_regs.ring_rdata"]
reason = "the answer is held from before the acknowledge rises until the request falls, and the ring node takes it once its synchronizer sees the acknowledge"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
