// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 16;
  localparam int  MAX_BITS = 4096;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real CORE_PERIOD_NS = 0.925;
  localparam real DEC_PERIOD_NS = 1.0;

  logic        clk_core;
  logic        clk_cfg;
  logic        clk_dec;
  logic        scan_clk;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic        rst_dec_n;
  logic [23:0] fe_sample;
  logic        fe_valid;
  logic        fe_sector_start;
  logic        fe_sector_end;
  logic [63:0] dec_soft_data;
  logic        dec_soft_valid;
  logic        dec_soft_ready;
  logic [63:0] dec_out_data;
  logic        dec_out_valid;
  logic        dec_out_ready;
  logic [7:0]  cfg_awaddr;
  logic        cfg_awvalid;
  logic        cfg_awready;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  logic        cfg_wvalid;
  logic        cfg_wready;
  logic [1:0]  cfg_bresp;
  logic        cfg_bvalid;
  logic        cfg_bready;
  logic [7:0]  cfg_araddr;
  logic        cfg_arvalid;
  logic        cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_rvalid;
  logic        cfg_rready;
  logic        cfg_irq;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        scan_en;
  logic        scan_mode;

  datr dut (
    .clk_core        (clk_core),
    .clk_cfg         (clk_cfg),
    .clk_dec         (clk_dec),
    .scan_clk        (scan_clk),
    .rst_core_n      (rst_core_n),
    .rst_cfg_n       (rst_cfg_n),
    .rst_dec_n       (rst_dec_n),
    .fe_sample       (fe_sample),
    .fe_valid        (fe_valid),
    .fe_sector_start (fe_sector_start),
    .fe_sector_end   (fe_sector_end),
    .dec_soft_data   (dec_soft_data),
    .dec_soft_valid  (dec_soft_valid),
    .dec_soft_ready  (dec_soft_ready),
    .dec_out_data    (dec_out_data),
    .dec_out_valid   (dec_out_valid),
    .dec_out_ready   (dec_out_ready),
    .cfg_awaddr      (cfg_awaddr),
    .cfg_awvalid     (cfg_awvalid),
    .cfg_awready     (cfg_awready),
    .cfg_wdata       (cfg_wdata),
    .cfg_wstrb       (cfg_wstrb),
    .cfg_wvalid      (cfg_wvalid),
    .cfg_wready      (cfg_wready),
    .cfg_bresp       (cfg_bresp),
    .cfg_bvalid      (cfg_bvalid),
    .cfg_bready      (cfg_bready),
    .cfg_araddr      (cfg_araddr),
    .cfg_arvalid     (cfg_arvalid),
    .cfg_arready     (cfg_arready),
    .cfg_rdata       (cfg_rdata),
    .cfg_rresp       (cfg_rresp),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rready      (cfg_rready),
    .cfg_irq         (cfg_irq),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode)
  );

  int chain_length [CHAINS];
  int chain_latches [CHAINS];
  int chain_inversions [CHAINS];
  bit chain_read [CHAINS];

  bit   in_bits [CHAINS][MAX_BITS];
  logic out_bits [CHAINS][MAX_BITS];

  int error_count = 0;

  function automatic void note(input string text);
    $display("[%0.1f ns] scan_shift: %s", $realtime, text);
    $fflush();
  endfunction

  function automatic void fail(input string text);
    error_count++;
    $display("[%0.1f ns] SCAN SHIFT FAIL %s", $realtime, text);
  endfunction

  // Keep the functional clocks running, so that a clock mux that passes one shows up
  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 1'b1;
      clk_cfg = !clk_cfg;
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_dec = 1'b0;
    #0.37;
    forever begin
      clk_dec = 1'b1;
      #(DEC_PERIOD_NS / 2.0);
      clk_dec = 1'b0;
      #(DEC_PERIOD_NS / 2.0);
    end
  end

  // Read the expected chains, one line each: chain, flops, lockup latches, inversions
  task automatic read_chains(input string path);
    int file;
    int fields;
    int chain;
    int length;
    int latches;
    int inversions;
    int line;
    line = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open the chain file ", path});
      return;
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %d\n", chain, length, latches, inversions);
      if (fields <= 0 && $feof(file)) break;
      if (fields != 4 || chain < 0 || chain >= CHAINS || length < 1 || 2 * length + 1 > MAX_BITS) begin
        fail($sformatf("unparsed line %0d in %s", line + 1, path));
        break;
      end
      line++;
      if (chain_read[chain]) fail($sformatf("chain %0d listed twice in %s", chain, path));
      chain_read[chain] = 1'b1;
      chain_length[chain] = length;
      chain_latches[chain] = latches;
      chain_inversions[chain] = inversions;
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++)
      if (!chain_read[i]) fail($sformatf("chain %0d missing from %s", i, path));
  endtask

  // Find the shift delay that explains a chain's output, or return -1
  function automatic int find_delay(input int chain, input int cycles, input bit polarity);
    bit matched;
    for (int delay = 1; delay <= cycles / 2; delay++) begin
      matched = 1'b1;
      for (int cycle = delay; cycle <= cycles && matched; cycle++)
        if (out_bits[chain][cycle] !== (in_bits[chain][cycle - delay] ^ polarity)) matched = 1'b0;
      if (matched) return delay;
    end
    return -1;
  endfunction

  initial begin
    string chain_file;
    int    margin;
    int    seed;
    int    random;
    int    longest;
    int    cycles;
    int    first_release;
    int    mismatches;
    int    unknowns;
    int    checked;
    int    first_bad;
    bit    expected;
    logic  observed;
    int    delay;
    int    inverted_delay;

    // Hold shift mode from the start, with every functional input unknown
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_clk = 1'b0;
    scan_in = 'x;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_dec_n = 1'b0;
    fe_sample = 'x;
    fe_valid = 1'bx;
    fe_sector_start = 1'bx;
    fe_sector_end = 1'bx;
    dec_soft_data = 'x;
    dec_soft_valid = 1'bx;
    dec_out_ready = 1'bx;
    cfg_awaddr = 'x;
    cfg_awvalid = 1'bx;
    cfg_wdata = 'x;
    cfg_wstrb = 'x;
    cfg_wvalid = 1'bx;
    cfg_bready = 1'bx;
    cfg_araddr = 'x;
    cfg_arvalid = 1'bx;
    cfg_rready = 1'bx;

    // Read the options and the chains
    if (!$value$plusargs("chains=%s", chain_file)) chain_file = "";
    if (!$value$plusargs("margin=%d", margin)) margin = 64;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (chain_file == "") fail("no +chains= file given");
    else read_chains(chain_file);
    if (error_count != 0) $fatal(0, "SCAN SHIFT FAIL: %0d problems before the shift", error_count);
    longest = 0;
    for (int i = 0; i < CHAINS; i++)
      if (chain_length[i] > longest) longest = chain_length[i];
    cycles = 2 * longest + margin;
    if (cycles + 1 > MAX_BITS) cycles = MAX_BITS - 1;
    first_release = cycles / 2;

    // Draw the pattern for every chain
    random = seed;
    random = $urandom(random);
    for (int i = 0; i < CHAINS; i++)
      for (int cycle = 0; cycle < MAX_BITS; cycle++) begin
        random = $urandom();
        in_bits[i][cycle] = random[17];
      end
    note($sformatf("shifting %0d bits through %0d chains of up to %0d flops at %0.1f ns, seed %0d",
                   cycles, CHAINS, longest, SCAN_PERIOD_NS, seed));
    note($sformatf("resets held asserted for the first %0d cycles and released for the rest", first_release));

    // Shift, reading scan_out after each edge and driving scan_in in the low phase
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      #(SCAN_PERIOD_NS / 10.0);
      for (int i = 0; i < CHAINS; i++) out_bits[i][cycle] = scan_out[i];
      if (cycle == cycles) break;
      if (cycle == first_release) begin
        rst_core_n = 1'b1;
        rst_cfg_n = 1'b1;
        rst_dec_n = 1'b1;
      end
      #(SCAN_PERIOD_NS / 10.0);
      for (int i = 0; i < CHAINS; i++) scan_in[i] = in_bits[i][cycle];
      #(SCAN_PERIOD_NS * 3.0 / 10.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
      if (cycle % 200 == 199) note($sformatf("%0d of %0d cycles shifted", cycle + 1, cycles));
    end

    // Compare every bit that left a flushed chain
    for (int i = 0; i < CHAINS; i++) begin
      mismatches = 0;
      unknowns = 0;
      checked = 0;
      first_bad = -1;
      for (int cycle = chain_length[i]; cycle <= cycles; cycle++) begin
        expected = in_bits[i][cycle - chain_length[i]] ^ chain_inversions[i][0];
        observed = out_bits[i][cycle];
        checked++;
        if ($isunknown(observed)) unknowns++;
        else if (observed !== expected) mismatches++;
        if (observed !== expected && first_bad < 0) first_bad = cycle;
      end
      if (mismatches == 0 && unknowns == 0) begin
        note($sformatf("chain %2d: %0d flops, %0d lockup latches, %0d inversions, %0d bits checked, PASS",
                       i, chain_length[i], chain_latches[i], chain_inversions[i], checked));
      end else begin
        fail($sformatf("chain %2d: %0d flops, %0d lockup latches, %0d inversions, %0d bits checked, %0d wrong, %0d unknown, first at cycle %0d",
                       i, chain_length[i], chain_latches[i], chain_inversions[i], checked, mismatches, unknowns, first_bad));
        delay = find_delay(i, cycles, chain_inversions[i][0]);
        inverted_delay = find_delay(i, cycles, !chain_inversions[i][0]);
        if (delay > 0) note($sformatf("chain %2d: output matches a shift of %0d cycles", i, delay));
        else if (inverted_delay > 0) note($sformatf("chain %2d: output matches a shift of %0d cycles, inverted", i, inverted_delay));
        else note($sformatf("chain %2d: no shift of the pattern matches the output", i));
      end
    end

    if (error_count != 0) $fatal(0, "SCAN SHIFT FAIL: %0d chains wrong", error_count);
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
