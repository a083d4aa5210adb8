// Per-lane reorder buffer of 256 descriptors in SRAM, with two head registers.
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
  logic [7:0]   read_address;       // next entry to go into the heads
  logic [8:0]   stored;             // entries in the SRAM not yet in the heads
  logic         read_pending;       // a read started in the last cycle
  logic [7:0]   pending_address;
  logic         head0_valid;
  logic         head1_valid;
  logic [191:0] head0;
  logic [191:0] head1;

  // PORT
  // A FIFO write takes the port first. A read starts when a head is free for it,
  // and also behind a read in flight while one head is free, because a pop in the
  // next cycle then makes room. Data that finds both heads full is dropped and read
  // again, and so is the read behind it. The merge's pop only steers the heads, to
  // keep it off the SRAM and counter paths.
  logic [1:0]   slots_used;
  logic         available;
  logic         write;
  logic         read;
  logic [7:0]   read_target;
  logic         ram_ce;
  logic [7:0]   ram_address;
  logic [127:0] ram_low_wdata;
  logic [63:0]  ram_high_wdata;
  logic [127:0] ram_low_rdata;
  logic [63:0]  ram_high_rdata;
  logic [191:0] ram_desc;

  assign slots_used = {1'b0, head0_valid} + {1'b0, head1_valid} + {1'b0, read_pending};
  assign available = (stored != 9'd0) && !((stored == 9'd1) && read_pending);
  assign read_target = read_pending ? pending_address + 8'd1 : read_address;

  assign write = fifo_valid && !stored[8];
  assign read = !write && available && ((slots_used < 2'd2) || ((slots_used == 2'd2) && read_pending));
  assign fifo_pop = write;

  assign ram_ce = write || read;
  assign ram_address = write ? write_address : read_target;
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

  // READ RETURN
  logic accept;

  assign accept = read_pending && (pending_address == read_address) && !head1_valid;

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
      if (accept) begin
        read_address <= read_address + 8'd1;
      end
      stored <= stored + {8'd0, write} - {8'd0, accept};
      read_pending <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      pending_address <= read_target;
    end
  end

  // HEADS
  // An accepted read goes behind the heads that stay. Head 1 is always free for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head0_valid <= 1'b0;
      head1_valid <= 1'b0;
    end else if (head_pop) begin
      head0_valid <= head1_valid || accept;
      head1_valid <= 1'b0;
    end else if (accept) begin
      head0_valid <= 1'b1;
      head1_valid <= head0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop && head1_valid) begin
      head0 <= head1;
    end else if (accept && (head_pop || !head0_valid)) begin
      head0 <= ram_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !head_pop && head0_valid) begin
      head1 <= ram_desc;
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
  assert property (@(posedge clk) disable iff (!rst_n) stored <= 9'd256);

endmodule
