[tasks]
proof
other_slot
never_closed

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -sv -formal clock_reset_rules.sv
proof: read_slang --extern-modules clock_gate_cells.v clock_gate.sv reset_sync.sv sync_bit.sv tap_capture.sv async_fifo.sv gate_proof.sv --top gate_proof
other_slot: read_slang --extern-modules -D WATCH_SLOT=3 clock_gate_cells.v clock_gate.sv reset_sync.sv sync_bit.sv tap_capture.sv async_fifo.sv gate_proof.sv --top gate_proof
never_closed: read_slang --extern-modules -D WATCH_TEST_ENABLE=1 clock_gate_cells.v clock_gate.sv reset_sync.sv sync_bit.sv tap_capture.sv async_fifo.sv gate_proof.sv --top gate_proof
prep -top gate_proof

[files]
async_fifo.sv
gate_watch.svh
clock_gate_cells.v
clock_gate.sv
reset_sync.sv
sync_bit.sv
tap_capture.sv
gate_proof.sv
clock_reset_rules.sv
