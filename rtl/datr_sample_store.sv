// Sample store

module datr_sample_store (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         cap_wr_en,
  input  logic [9:0]   cap_wr_addr,
  input  logic [255:0] cap_wr_data,
  input  logic         smp_rd_en,
  input  logic [9:0]   smp_rd_addr,
  output logic         smp_rd_valid,
  output logic [255:0] smp_rd_data
);

  logic         read_en;
  logic [9:0]   read_addr;
  logic         access_valid;
  logic         access_pair;
  logic         access_half;
  logic         pair_valid;
  logic         pair_select;
  logic [255:0] pair_data [2];
  logic [255:0] macro_data [4];
  logic [7:0]   macro_addr;
  logic [3:0]   write_hit;
  logic [3:0]   read_hit;
  logic         address_gclk;
  logic         output_gclk;
  logic [1:0]   pair_gclk;

  // Register the read request
  datr_clock_gate u_address_gate (
    .clk         (clk_core),
    .enable      (smp_rd_en | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (address_gclk)
  );

  always_ff @(posedge address_gclk) begin
    read_addr <= smp_rd_addr;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      read_en <= 1'b0;
    end else begin
      read_en <= smp_rd_en;
    end
  end

  // Share the address pins, with the capture write first
  assign macro_addr = cap_wr_en ? cap_wr_addr[7:0] : read_addr[7:0];

  // Decode the macro from word address bits 9:8
  for (genvar index = 0; index < 4; index++) begin : g_hit
    assign write_hit[index] = cap_wr_en & (cap_wr_addr[9:8] == 2'(index));
    assign read_hit[index] = read_en & ~cap_wr_en & (read_addr[9:8] == 2'(index));
  end

  datr_sram_sp u_ram0 (
    .clk     (clk_core),
    .ce      (write_hit[0] | read_hit[0]),
    .we      (write_hit[0]),
    .addr    (macro_addr),
    .wdata   (cap_wr_data),
    .rdata   (macro_data[0]),
    .scan_en (scan_en)
  );

  datr_sram_sp u_ram1 (
    .clk     (clk_core),
    .ce      (write_hit[1] | read_hit[1]),
    .we      (write_hit[1]),
    .addr    (macro_addr),
    .wdata   (cap_wr_data),
    .rdata   (macro_data[1]),
    .scan_en (scan_en)
  );

  datr_sram_sp u_ram2 (
    .clk     (clk_core),
    .ce      (write_hit[2] | read_hit[2]),
    .we      (write_hit[2]),
    .addr    (macro_addr),
    .wdata   (cap_wr_data),
    .rdata   (macro_data[2]),
    .scan_en (scan_en)
  );

  datr_sram_sp u_ram3 (
    .clk     (clk_core),
    .ce      (write_hit[3] | read_hit[3]),
    .we      (write_hit[3]),
    .addr    (macro_addr),
    .wdata   (cap_wr_data),
    .rdata   (macro_data[3]),
    .scan_en (scan_en)
  );

  // Track the macro access
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      access_valid <= 1'b0;
      access_pair <= 1'b0;
      access_half <= 1'b0;
      pair_valid <= 1'b0;
      pair_select <= 1'b0;
      smp_rd_valid <= 1'b0;
    end else begin
      access_valid <= read_en;
      access_pair <= read_addr[9];
      access_half <= read_addr[8];
      pair_valid <= access_valid;
      pair_select <= access_pair;
      smp_rd_valid <= pair_valid;
    end
  end

  // Register the word in the channel of each facing pair
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    datr_clock_gate u_pair_gate (
      .clk         (clk_core),
      .enable      ((access_valid & (access_pair == 1'(pair))) | ~core_rst_n),
      .test_enable (scan_en),
      .gclk        (pair_gclk[pair])
    );

    logic [255:0] word;

    always_ff @(posedge pair_gclk[pair]) begin
      word <= access_half ? macro_data[2*pair+1] : macro_data[2*pair];
    end

    assign pair_data[pair] = word;
  end

  // Select the pair towards the compute region
  datr_clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      (pair_valid | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (output_gclk)
  );

  always_ff @(posedge output_gclk) begin
    smp_rd_data <= pair_select ? pair_data[1] : pair_data[0];
  end

endmodule
