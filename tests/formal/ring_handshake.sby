[tasks]
proof_93
proof_97
bad_93
bad_97
reached

[options]
multiclock on
proof_93: mode bmc
proof_97: mode bmc
bad_93: mode bmc
bad_97: mode bmc
reached: mode cover
depth 1
reached: depth 90

[engines]
proof_93: abc bmc3
proof_97: abc bmc3
bad_93: abc bmc3
bad_97: abc bmc3
reached: smtbmc yices

[script]
proof_93: read_slang fs_pkg.sv sync_bit.sv reset_sync.sv control_regs.sv ring_node.sv ring_node_93.sv
proof_97: read_slang fs_pkg.sv sync_bit.sv reset_sync.sv control_regs.sv ring_node.sv ring_node_97.sv
bad_93: read_slang fs_pkg.sv sync_bit.sv reset_sync.sv control_regs.sv ring_node.sv ring_node_93_bad.sv
bad_97: read_slang fs_pkg.sv sync_bit.sv reset_sync.sv control_regs.sv ring_node.sv ring_node_97_bad.sv
reached: read_slang fs_pkg.sv sync_bit.sv reset_sync.sv control_regs.sv ring_node.sv ring_node_97.sv
read_verilog -sv -formal ring_pair.sv
prep -top ring_pair
flatten
setundef -zero -init

[files]
ring_pair.sv
fs_pkg.sv
sync_bit.sv
reset_sync.sv
control_regs.sv
ring_node.sv
ring_node_93.sv
ring_node_97.sv
ring_node_93_bad.sv
ring_node_97_bad.sv
