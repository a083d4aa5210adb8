// Bookkeeping of the connection update's write buffer, stated on its own registers.
module write_buffer_books
  import fs_pkg::*;
(
  input  logic [WB_DEPTH-1:0]               wb_valid,
  input  logic [WB_DEPTH-1:0][8:0]          wb_id,
  input  logic [WB_DEPTH-1:0][WB_DEPTH-1:0] wb_older,
  input  logic [4:0]                        wb_count,
  input  logic [2:0][WB_DEPTH-1:0]          oldest,   // oldest of the buffer, bank 0 and bank 1
  input  logic [WB_DEPTH-1:0]               drain,
  input  logic                              drain_any,
  output logic [5:0]                        holds,
  output logic [2:0][WB_DEPTH-2:0]          tree_holds
);

  localparam int DEPTH = WB_DEPTH;
  localparam int LEVELS = $clog2(WB_DEPTH);

  // SETS
  logic [2:0][DEPTH-1:0] member;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      member[0][i] = wb_valid[i];
      member[1][i] = wb_valid[i] && !wb_id[i][0];
      member[2][i] = wb_valid[i] && wb_id[i][0];
    end
  end

  // PROPERTIES
  logic distinct_ids;
  logic ordered;
  logic transitive;
  logic oldest_found;

  always_comb begin
    distinct_ids = 1'b1;
    ordered = 1'b1;
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        if (wb_valid[i] && wb_valid[j]) begin
          if (wb_id[i] == wb_id[j]) begin
            distinct_ids = 1'b0;
          end
          if (wb_older[i][j] == wb_older[j][i]) begin
            ordered = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    transitive = 1'b1;
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        for (int k = 0; k < DEPTH; k++) begin
          if ((i != j) && (j != k) && (i != k) && wb_valid[i] && wb_valid[j] && wb_valid[k] &&
              wb_older[i][j] && wb_older[j][k] && !wb_older[i][k]) begin
            transitive = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    oldest_found = 1'b1;
    for (int s = 0; s < 3; s++) begin
      if ((|member[s]) != (|oldest[s])) begin
        oldest_found = 1'b0;
      end
    end
  end

  assign holds[0] = (wb_count == 5'($countones(wb_valid)));
  assign holds[1] = distinct_ids;
  assign holds[2] = ordered;
  assign holds[3] = transitive;
  assign holds[4] = oldest_found;
  assign holds[5] = ($countones(drain) <= 1) && (drain_any == (|drain));

  // OLDEST BY TOURNAMENT
  // A solver does not find the oldest of sixteen entries from the order alone, so the proof names it.
  // Each node of a binary tree keeps the older of its two children's winners, and each node's winner
  // is older than every other member below it. The root is then the oldest of the set.
  logic [2:0][LEVELS:0][DEPTH-1:0][LEVELS-1:0] winner;
  logic [2:0][LEVELS:0][DEPTH-1:0]             present;

  always_comb begin
    winner = '0;
    present = '0;
    for (int s = 0; s < 3; s++) begin
      for (int n = 0; n < DEPTH; n++) begin
        winner[s][0][n] = LEVELS'(n);
        present[s][0][n] = member[s][n];
      end
      for (int l = 1; l <= LEVELS; l++) begin
        for (int n = 0; n < (DEPTH >> l); n++) begin
          logic [LEVELS-1:0] left;
          logic [LEVELS-1:0] right;
          left = winner[s][l-1][2*n];
          right = winner[s][l-1][2*n+1];
          present[s][l][n] = present[s][l-1][2*n] || present[s][l-1][2*n+1];
          if (present[s][l-1][2*n] && (!present[s][l-1][2*n+1] || wb_older[left][right])) begin
            winner[s][l][n] = left;
          end else begin
            winner[s][l][n] = right;
          end
        end
      end
    end
  end

  always_comb begin
    tree_holds = '0;
    for (int s = 0; s < 3; s++) begin
      int node;
      node = 0;
      for (int l = 1; l <= LEVELS; l++) begin
        for (int n = 0; n < (DEPTH >> l); n++) begin
          logic [LEVELS-1:0] top;
          logic       node_holds;
          top = winner[s][l][n];
          node_holds = !present[s][l][n] || member[s][top];
          for (int j = n << l; j < (n + 1) << l; j++) begin
            if (member[s][j] && (LEVELS'(j) != top) && !wb_older[top][j]) begin
              node_holds = 1'b0;
            end
          end
          tree_holds[s][node] = node_holds;
          node = node + 1;
        end
      end
    end
  end

endmodule
