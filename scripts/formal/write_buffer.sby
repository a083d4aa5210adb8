[tasks]
books_count: books_model books_proof books_yices
books_ids: books_model books_proof
books_order: books_model books_proof books_yices
books_transitive: books_model books_proof books_yices
books_oldest: books_model books_proof books_yices
books_cover: books_model
books_bad: books_model
table
table_cover
bound
bad

[options]
books_proof: mode prove
books_proof: depth 1
books_cover: mode cover
books_cover: depth 12
books_bad: mode bmc
books_bad: depth 10
table: mode prove
table: depth 12
table_cover: mode cover
table_cover: depth 24
bound: mode prove
bound: depth 12
bad: mode bmc
bad: depth 16
timeout 1800

[engines]
books_yices: smtbmc yices
books_ids: smtbmc z3
books_cover: smtbmc yices
books_bad: smtbmc yices
table: smtbmc yices
table_cover: smtbmc yices
bound: smtbmc yices
bad: smtbmc yices

[script]
books_proof: read_slang --top update_env --single-unit --ignore-timing --ignore-assertions --unroll-limit 100000 fs_pkg.sv sram_256x128.sv conn_update.sv fakeram_free.sv write_buffer_books.sv update_env.sv
books_cover: read_slang --top update_env --single-unit --ignore-timing --ignore-assertions --unroll-limit 100000 fs_pkg.sv sram_256x128.sv conn_update.sv fakeram_free.sv write_buffer_books.sv update_env.sv
books_bad: read_slang --top update_env --single-unit --ignore-timing --ignore-assertions --unroll-limit 100000 fs_pkg.sv sram_256x128.sv conn_update_drain_kept.sv fakeram_free.sv write_buffer_books.sv update_env.sv
books_model: read_verilog -formal update_check.v
books_count: hierarchy -top update_check -chparam PROPERTY 0
books_bad: hierarchy -top update_check -chparam PROPERTY 0
books_ids: hierarchy -top update_check -chparam PROPERTY 1
books_order: hierarchy -top update_check -chparam PROPERTY 2
books_transitive: hierarchy -top update_check -chparam PROPERTY 3
books_oldest: hierarchy -top update_check -chparam PROPERTY 6
books_cover: hierarchy -top update_check -chparam PROPERTY 7
table: read_slang --top table_env --single-unit --ignore-timing --ignore-assertions --unroll-limit 100000 fs_pkg.sv sram_256x128.sv flow_hash.sv ts_merge.sv key_table.sv conn_update.sv fakeram_free.sv table_env.sv
table_cover: read_slang --top table_env --single-unit --ignore-timing --ignore-assertions --unroll-limit 100000 fs_pkg.sv sram_256x128.sv flow_hash.sv ts_merge.sv key_table.sv conn_update.sv fakeram_free.sv table_env.sv
table: read_verilog -formal table_check.v
table_cover: read_verilog -formal table_check.v
table: hierarchy -top table_check
table_cover: hierarchy -top table_check
bound: read_slang --top merge_update_env --single-unit --ignore-timing --ignore-assertions --unroll-limit 100000 fs_pkg.sv sram_256x128.sv ts_merge.sv conn_update.sv fakeram_free.sv write_buffer_books.sv merge_update_env.sv
bad: read_slang --top merge_update_env --single-unit --ignore-timing --ignore-assertions --unroll-limit 100000 fs_pkg.sv sram_256x128.sv ts_merge.sv conn_update_highest.sv fakeram_free.sv write_buffer_books.sv merge_update_env.sv
bound: read_verilog -formal merge_update_check.v
bad: read_verilog -formal merge_update_check.v
bound: hierarchy -top merge_update_check
bad: hierarchy -top merge_update_check
proc
flatten
table: cutpoint w:env.u_key_table.reset_walk w:env.u_key_table.h1_bucket
table_cover: cutpoint w:env.u_key_table.reset_walk w:env.u_key_table.h1_bucket
table: cutpoint w:env.u_key_table.k2_hit w:env.u_key_table.k2_pending w:env.u_key_table.k2_retry w:env.u_key_table.k2_free
table_cover: cutpoint w:env.u_key_table.k2_hit w:env.u_key_table.k2_pending w:env.u_key_table.k2_retry w:env.u_key_table.k2_free
table: cutpoint w:env.u_key_table.k2_way_id w:env.u_key_table.k2_way_endpoint w:env.u_key_table.k2_way_peer w:env.u_key_table.k2_way_age
table_cover: cutpoint w:env.u_key_table.k2_way_id w:env.u_key_table.k2_way_endpoint w:env.u_key_table.k2_way_peer w:env.u_key_table.k2_way_age
cutpoint w:env.u_conn_update.wb_data w:env.u_conn_update.c4_result w:env.u_conn_update.c3_data w:env.u_conn_update.c2_copy
setundef -undriven -anyseq
opt_clean

[files]
fs_pkg.sv
sram_256x128.sv
flow_hash.sv
ts_merge.sv
key_table.sv
conn_update.sv
bad: conn_update_highest.sv
books_bad: conn_update_drain_kept.sv
fakeram_free.sv
write_buffer_books.sv
update_env.sv
update_check.v
table_env.sv
table_check.v
merge_update_env.sv
merge_update_check.v
