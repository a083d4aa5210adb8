[tasks]
proof
reached
write_first
read_twice

[options]
proof: mode prove
write_first: mode bmc
read_twice: mode bmc
reached: mode cover
reached: depth 12
write_first: depth 12
read_twice: depth 12
proof: depth 4

[engines]
proof: smtbmc yices
write_first: smtbmc yices
read_twice: smtbmc yices
reached: smtbmc yices

[script]
proof: read_verilog -sv -formal reorder_buffer.sv
reached: read_verilog -sv -formal reorder_buffer.sv
write_first: read_verilog -sv -formal -D EVERY_WRITE_FIRST=1 reorder_buffer.sv
read_twice: read_verilog -sv -formal reorder_buffer_read_twice.sv
read_verilog -sv -formal sram_256x64.sv sram_256x128.sv sram_stub.sv reorder_proof.sv
prep -top reorder_proof

[files]
reorder_buffer.sv
reorder_buffer_read_twice.sv
reorder_watch.svh
sram_256x64.sv
sram_256x128.sv
sram_stub.sv
reorder_proof.sv
