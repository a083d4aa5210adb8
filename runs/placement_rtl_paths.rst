Placement runs P1 and P2: RTL paths into the record queue, the walk and the merge
=================================================================================

P1 was the first placement of the whole RTL at the real clock (commit 80e2da9, FIFO depth 8). It
missed by 68.7 ps with 223 failing endpoints. The groups, worst first, from the placed timing:

::

   128   -68.6  rec_ready -> u_record_out/rec_data[*]
    78   -21.0  rec_ready -> u_record_out/store[*]
     6   -46.3  rec_ready -> queue_count, store_count, write_index, read_index
     1   -31.9  u_key_table/u_way0/u_macro/rd_out -> u_key_table/u_way0/u_macro/ce_in
     1   -28.7  u_control_regs/idle_timeout -> u_merge/cm_inflight
     7   -10.3  u_key_table/hit_id -> u_conn_update bank address and wb_count

The cause was the RTL in each case, not the layout. ``rec_ready`` arrives 520 ps into the 941 ps
period and went through the load enable and the 16-entry store select, about nine levels. The
background walk of the key table decided its write from the read data in the cycle after the read,
so an SRAM output reached the same SRAM's inputs within one cycle. The merge compared the head's
age with the configured timeout on the path into its admit decision, and the connection search
started from the key table's last register.

The fixes (commit 6d7bfa8): the record queue prepares its next head and counts from registers, so
``rec_ready`` only selects between hold and advance. The walk registers what it read and writes in
any later free port cycle, and drops the bucket if another write reaches it first. This also ends a
weakness found by reasoning, in which traffic on every other cycle starved the walk. The merge
registers its age window a cycle ahead, and the connection search runs on the K2 values. All twelve
testbench runs pass before and after.

P2 placed the new RTL with the same scripts.

==============================  ==========  ==========
Figure                          P1          P2
==============================  ==========  ==========
Setup WNS                       -68.7 ps    -18.6 ps
Setup TNS                       -7,075.9    -24.5
Failing endpoints               223         2
Synthesized cells               44,037      45,793
Placed cells                    49,304 (1)  51,905
==============================  ==========  ==========

The two endpoints left in P2 are scan chain tails to ``scan_out``, which carry a 400 ps bound in
func mode. Run P4 (``placement_fifo_depth.rst``) deals with them.

(1) As counted by the early sign-off run on the P1 DEF; the other placed counts leave out taps and
macros.
