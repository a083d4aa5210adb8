// Per-lane reorder buffer of 256 descriptors in SRAM, with three head registers.
module reorder_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   now_eighths,     // arrival time written into bits 7:0

  // FIFO read side
  input  logic         fifo_valid,
  input  logic [191:8] fifo_desc,
  output logic         fifo_pop,

  // head to the merge
  output logic         head_valid,
  output logic [191:0] head_desc,
  output logic         full,
  output logic         waiting,         // a descriptor is in the SRAM or the heads
  input  logic         head_pop
);

  // STATE
  logic [7:0]   write_address;
  logic [7:0]   read_address;       // next entry to read
  logic [8:0]   stored;             // entries in the SRAM not yet in the heads
  logic         read_pending;       // a read started in the last cycle
  logic         head0_valid;
  logic         head1_valid;
  logic         head2_valid;
  logic [191:0] head0;
  logic [191:0] head1;
  logic [191:0] head2;

  // PORT
  // A FIFO write takes the port first. A read starts only while the heads and the
  // read in flight leave a head free for it whatever the merge pops, so every read
  // is taken in the next cycle. A lane popped on every cycle then holds one head and
  // one read in flight. The merge's pop only steers the heads, to keep it off the
  // SRAM and counter paths.
  // A descriptor that finds the SRAM empty and a head free skips the SRAM. The lane
  // then counts as waiting only while it offers a head, and the merge does not hold
  // the other lane for the two cycles of an SRAM round trip.
  logic         available;
  logic         room;
  logic         bypass;
  logic         write;
  logic         read;
  logic         ram_ce;
  logic [7:0]   ram_address;
  logic [127:0] ram_low_wdata;
  logic [63:0]  ram_high_wdata;
  logic [127:0] ram_low_rdata;
  logic [63:0]  ram_high_rdata;
  logic [191:0] ram_desc;

  assign available = (stored != 9'd0) && !((stored == 9'd1) && read_pending);
  assign room = !head2_valid && !(head1_valid && read_pending);

  assign bypass = fifo_valid && (stored == 9'd0) && !read_pending && !head2_valid;
  assign write = fifo_valid && !stored[8] && !bypass;
  assign read = !write && available && room;
  assign fifo_pop = write || bypass;

  assign ram_ce = write || read;
  assign ram_address = write ? write_address : read_address;
  assign ram_low_wdata = {fifo_desc[127:8], now_eighths};
  assign ram_high_wdata = fifo_desc[191:128];
  assign ram_desc = {ram_high_rdata, ram_low_rdata};

  sram_256x128 u_ram_low (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (write),
    .addr  (ram_address),
    .wdata (ram_low_wdata),
    .rdata (ram_low_rdata)
  );

  sram_256x64 u_ram_high (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (write),
    .addr  (ram_address),
    .wdata (ram_high_wdata),
    .rdata (ram_high_rdata)
  );

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= '0;
      stored <= '0;
      read_pending <= 1'b0;
    end else begin
      if (write) begin
        write_address <= write_address + 8'd1;
      end
      if (read) begin
        read_address <= read_address + 8'd1;
      end
      stored <= stored + {8'd0, write} - {8'd0, read_pending};
      read_pending <= read;
    end
  end

  // HEADS
  // A returning read or a bypass goes behind the heads that stay. The pop comes late
  // from the merge, so it only picks between the shifted and the loaded value.
  logic         incoming;
  logic [191:0] incoming_desc;
  logic [191:0] head0_shift;
  logic [191:0] head1_shift;

  assign incoming = read_pending || bypass;
  assign incoming_desc = bypass ? {fifo_desc[191:8], now_eighths} : ram_desc;
  assign head0_shift = head1_valid ? head1 : incoming_desc;
  assign head1_shift = head2_valid ? head2 : incoming_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head0_valid <= 1'b0;
      head1_valid <= 1'b0;
      head2_valid <= 1'b0;
    end else if (head_pop) begin
      head0_valid <= head1_valid || incoming;
      head1_valid <= head2_valid || (head1_valid && incoming);
      head2_valid <= 1'b0;
    end else begin
      head0_valid <= head0_valid || incoming;
      head1_valid <= head1_valid || (head0_valid && incoming);
      head2_valid <= head2_valid || (head1_valid && incoming);
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop ? (head1_valid || incoming) : (!head0_valid && incoming)) begin
      head0 <= head_pop ? head0_shift : incoming_desc;
    end
    if (head_pop ? (head2_valid || incoming) : (!head1_valid && incoming)) begin
      head1 <= head_pop ? head1_shift : incoming_desc;
    end
    if (!head_pop && head1_valid && incoming) begin
      head2 <= incoming_desc;
    end
  end

  assign head_valid = head0_valid;
  assign head_desc = head0;
  assign full = stored[8];

  // The head can be empty for a cycle or two while the SRAM still holds descriptors.
  assign waiting = head0_valid || (stored != 9'd0);

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) head_pop |-> head0_valid);
  assert property (@(posedge clk) disable iff (!rst_n) head1_valid |-> head0_valid);
  assert property (@(posedge clk) disable iff (!rst_n) head2_valid |-> head1_valid);
  assert property (@(posedge clk) disable iff (!rst_n) incoming |-> !head2_valid);
  assert property (@(posedge clk) disable iff (!rst_n) bypass |-> ((stored == 9'd0) && !read_pending && !read));
  assert property (@(posedge clk) disable iff (!rst_n) stored <= 9'd256);

endmodule
