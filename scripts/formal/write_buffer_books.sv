// Bookkeeping of the connection update's write buffer, held against ranks of age for each entry.
module write_buffer_books
  import fs_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [WB_DEPTH-1:0]               wb_valid,
  input  logic [WB_DEPTH-1:0][8:0]          wb_id,
  input  logic [WB_DEPTH-1:0][WB_DEPTH-1:0] wb_older,
  input  logic [4:0]                        wb_count,
  input  logic [WB_DEPTH-1:0]               buffer_write,
  input  logic [WB_DEPTH-1:0]               drain,
  input  logic [WB_DEPTH-1:0]               init_match,
  output logic [3:0]                        holds
);

  localparam int DEPTH = WB_DEPTH;

  // AGE RANKS
  // The proof's own count of the valid entries older than each valid entry, over the whole buffer
  // (set 0) and over the entry's bank (sets 1 and 2 for banks 0 and 1), so that the oldest entry of
  // each set is the one of rank 0. An entry that leaves moves every younger entry of its sets up one
  // rank, and a new entry takes the rank after the last of each of its sets.
  logic [DEPTH-1:0]           leaves;
  logic [DEPTH-1:0]           joins;
  logic [2:0][DEPTH-1:0]      member;
  logic [2:0][DEPTH-1:0][3:0] rank;
  logic [2:0][DEPTH-1:0][3:0] rank_next;

  assign leaves = wb_valid & ~buffer_write & (drain | init_match);
  assign joins = buffer_write & ~wb_valid;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      member[0][i] = 1'b1;
      member[1][i] = !wb_id[i][0];
      member[2][i] = wb_id[i][0];
    end
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      logic [4:0] staying;
      staying = 5'($countones(wb_valid & ~leaves & member[s]));
      for (int i = 0; i < DEPTH; i++) begin
        logic [3:0] up;
        up = '0;
        for (int j = 0; j < DEPTH; j++) begin
          if (leaves[j] && member[s][j] && (rank[s][j] < rank[s][i])) begin
            up = up + 4'd1;
          end
        end
        rank_next[s][i] = joins[i] ? staying[3:0] : rank[s][i] - up;
      end
    end
  end

  always_ff @(posedge clk) begin
    rank <= rank_next;
  end

  // PROPERTIES
  // In each set the ranks of valid entries are below the set's count, distinct and in the order of
  // wb_older, and each rank below the count is held.
  logic ranks_ordered;
  logic ranks_held;
  logic distinct_ids;

  always_comb begin
    ranks_ordered = 1'b1;
    ranks_held = 1'b1;
    for (int s = 0; s < 3; s++) begin
      logic [4:0] count;
      count = 5'($countones(wb_valid & member[s]));
      for (int i = 0; i < DEPTH; i++) begin
        if (wb_valid[i] && member[s][i] && (5'(rank[s][i]) >= count)) begin
          ranks_ordered = 1'b0;
        end
        for (int j = 0; j < DEPTH; j++) begin
          if ((i != j) && wb_valid[i] && wb_valid[j] && member[s][i] && member[s][j] &&
              ((rank[s][i] == rank[s][j]) || (wb_older[i][j] != (rank[s][i] < rank[s][j])))) begin
            ranks_ordered = 1'b0;
          end
        end
      end
      for (int r = 0; r < DEPTH; r++) begin
        logic held;
        held = 1'b0;
        for (int i = 0; i < DEPTH; i++) begin
          if (wb_valid[i] && member[s][i] && (rank[s][i] == 4'(r))) begin
            held = 1'b1;
          end
        end
        if ((5'(r) < count) && !held) begin
          ranks_held = 1'b0;
        end
      end
    end
  end

  always_comb begin
    distinct_ids = 1'b1;
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        if (wb_valid[i] && wb_valid[j] && (wb_id[i] == wb_id[j])) begin
          distinct_ids = 1'b0;
        end
      end
    end
  end

  assign holds[0] = (wb_count == 5'($countones(wb_valid)));
  assign holds[1] = distinct_ids;
  assign holds[2] = ranks_ordered;
  assign holds[3] = ranks_held;

endmodule
