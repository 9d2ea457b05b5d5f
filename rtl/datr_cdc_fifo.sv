// Two-clock FIFO

module datr_cdc_fifo #(
  parameter bit FLUSH = 1'b0
) (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_en,
  input  logic [63:0] write_data,
  output logic [6:0]  write_used,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_en,
  input  logic        read_flush,
  output logic        read_valid,
  output logic [63:0] read_data,
  input  logic        scan_en
);

  logic [6:0] write_ptr;
  logic [6:0] write_gray;
  logic [6:0] read_gray_sync;
  logic [6:0] read_ptr_seen;
  logic [6:0] read_seen_next;
  logic       write_go;
  logic       write_gclk;

  logic [6:0] read_ptr;
  logic [6:0] read_gray;
  logic [6:0] write_gray_sync;
  logic [6:0] write_ptr_seen;
  logic [6:0] read_ptr_next;
  logic       flush;
  logic       empty;
  logic       fetch;
  logic       read_gclk;

  datr_sram_2c u_ram (
    .wclk    (write_clk),
    .wen     (write_go),
    .waddr   (write_ptr[5:0]),
    .wdata   (write_data),
    .rclk    (read_clk),
    .ren     (fetch),
    .raddr   (read_ptr[5:0]),
    .rdata   (read_data),
    .scan_en (scan_en)
  );

  // Synchronize every pointer bit
  for (genvar index = 0; index < 7; index++) begin : g_sync
    datr_sync #(
      .WIDTH (1)
    ) u_read_gray_sync (
      .clk (write_clk),
      .d   (read_gray[index]),
      .q   (read_gray_sync[index])
    );

    datr_sync #(
      .WIDTH (1)
    ) u_write_gray_sync (
      .clk (read_clk),
      .d   (write_gray[index]),
      .q   (write_gray_sync[index])
    );
  end

  // Convert the synchronized pointers to binary
  for (genvar index = 0; index < 7; index++) begin : g_binary
    assign read_seen_next[index] = ^read_gray_sync[6:index];
    assign write_ptr_seen[index] = ^write_gray_sync[6:index];
  end

  // Write side
  assign write_used = write_ptr - read_ptr_seen;
  assign write_go = write_en & ~write_used[6] & write_rst_n;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      read_ptr_seen <= 7'd0;
    end else begin
      read_ptr_seen <= read_seen_next;
    end
  end

  datr_clock_gate u_write_gate (
    .clk         (write_clk),
    .enable      (write_go | ~write_rst_n),
    .test_enable (scan_en),
    .gclk        (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    if (!write_rst_n) begin
      write_ptr <= 7'd0;
      write_gray <= 7'd0;
    end else begin
      write_ptr <= write_ptr + 7'd1;
      write_gray <= (write_ptr + 7'd1) ^ ((write_ptr + 7'd1) >> 1);
    end
  end

  // Read side, showing the head word on the macro output
  // The write side sees the fetch pointer. The head word is already held in the macro output register, so its slot may be rewritten.
  assign flush = FLUSH & read_flush;
  assign empty = read_gray == write_gray_sync;
  assign fetch = ~empty & ~flush & (~read_valid | read_en) & read_rst_n;
  assign read_ptr_next = flush ? write_ptr_seen : read_ptr + 7'd1;

  datr_clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (fetch | flush | ~read_rst_n),
    .test_enable (scan_en),
    .gclk        (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    if (!read_rst_n) begin
      read_ptr <= 7'd0;
      read_gray <= 7'd0;
    end else begin
      read_ptr <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_valid <= 1'b0;
    end else if (fetch) begin
      read_valid <= 1'b1;
    end else if (read_en | flush) begin
      read_valid <= 1'b0;
    end
  end

endmodule
