// Zarautz-DATR four-state simulation

`timescale 1ns/1ps

module xcheck_tb;

  localparam real RESET_NS = 16.0;
  localparam real CORE_PERIOD_NS = 0.925;
  localparam real DEC_PERIOD_NS = 1.0;
  localparam real DRIVE_NS = 0.1;
  localparam real WATCHDOG_NS = 20000.0;
  localparam int  IDLE_CYCLES = 200;

  // Control outputs must be known from this many clk_core cycles after the resets are released.
  localparam int  KNOWN_AFTER_CYCLES = 0;

  // Read EVENTS up to three times once STATUS shows the end of a pass, because PASS_DONE can be raised three clk_core
  // cycles after the pass ends and then take eight more to reach EVENTS. Every read is taken at least two clk_cfg
  // cycles after the one before, so the third comes at least 12 clk_core cycles after the STATUS read.
  localparam int  PASS_DONE_READS = 3;

  localparam logic [7:0] ADDR_CONTROL       = 8'h04;
  localparam logic [7:0] ADDR_STATUS        = 8'h08;
  localparam logic [7:0] ADDR_EVENTS        = 8'h0C;
  localparam logic [7:0] ADDR_SECTOR_LENGTH = 8'h14;
  localparam logic [7:0] ADDR_LOOP_GAINS    = 8'h18;
  localparam logic [7:0] ADDR_SLIP          = 8'h1C;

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

  int  error_count = 0;
  bit  checking = 1'b0;

  logic [31:0] case_cfg [0:7];
  logic [23:0] case_fe [0:10];
  logic [63:0] case_soft [0:1];
  logic [63:0] case_out [0:4];
  logic [63:0] out_beats [$];

  function automatic void note(input string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  function automatic void fail(input string text);
    error_count++;
    $display("[%0.3f ns] XCHECK FAIL %s", $realtime, text);
    if (error_count >= 10) begin
      $display("XCHECK FAIL: stopped after %0d problems", error_count);
      $finish;
    end
  endfunction

  // Clocks, with every clk_cfg rising edge on a clk_core rising edge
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

  initial begin
    scan_clk = 1'b0;
    forever #5.0 scan_clk = !scan_clk;
  end

  // Name every control output that is not 0 or 1
  function automatic string unknown_controls();
    string names;
    names = "";
    if ($isunknown(dec_soft_ready)) names = {names, " dec_soft_ready"};
    if ($isunknown(dec_out_valid)) names = {names, " dec_out_valid"};
    if ($isunknown(cfg_awready)) names = {names, " cfg_awready"};
    if ($isunknown(cfg_wready)) names = {names, " cfg_wready"};
    if ($isunknown(cfg_bvalid)) names = {names, " cfg_bvalid"};
    if ($isunknown(cfg_bresp)) names = {names, " cfg_bresp"};
    if ($isunknown(cfg_arready)) names = {names, " cfg_arready"};
    if ($isunknown(cfg_rvalid)) names = {names, " cfg_rvalid"};
    if ($isunknown(cfg_rresp)) names = {names, " cfg_rresp"};
    if ($isunknown(cfg_irq)) names = {names, " cfg_irq"};
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    if (dec_out_valid === 1'b1 && $isunknown(dec_out_data)) names = {names, " dec_out_data (with dec_out_valid)"};
    if (cfg_rvalid === 1'b1 && $isunknown(cfg_rdata)) names = {names, " cfg_rdata (with cfg_rvalid)"};
    return names;
  endfunction

  // Check after every change, once the change has settled
  wire [95:0] watched = {dec_soft_ready, dec_out_valid, cfg_awready, cfg_wready, cfg_bvalid, cfg_bresp, cfg_arready,
                         cfg_rvalid, cfg_rresp, cfg_irq, scan_out, dec_out_data[31:0], cfg_rdata[31:0]};

  always @(watched or checking) begin
    #0.05;
    if (checking && unknown_controls() != "") fail({"unknown output:", unknown_controls()});
  end

  // Register access on clk_cfg, with the data inputs unknown outside a transfer
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit aw_go;
    bit w_go;
    bit b_go;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    @(posedge clk_cfg);
    #DRIVE_NS;
    for (int cycles = 0; !b_done; cycles++) begin
      cfg_awvalid = !aw_done;
      cfg_awaddr = aw_done ? 'x : address;
      cfg_wvalid = !w_done;
      cfg_wdata = w_done ? 'x : data;
      cfg_wstrb = w_done ? 'x : 4'hF;
      cfg_bready = aw_done && w_done;
      #DRIVE_NS;
      aw_go = cfg_awvalid && cfg_awready === 1'b1;
      w_go = cfg_wvalid && cfg_wready === 1'b1;
      b_go = cfg_bready && cfg_bvalid === 1'b1;
      @(posedge clk_cfg);
      #DRIVE_NS;
      aw_done |= aw_go;
      w_done |= w_go;
      b_done |= b_go;
      if (cycles > 100) begin
        fail($sformatf("write to 0x%02h got no response", address));
        break;
      end
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    bit ar_done;
    bit r_done;
    bit ar_go;
    bit r_go;
    ar_done = 1'b0;
    r_done = 1'b0;
    data = 'x;
    @(posedge clk_cfg);
    #DRIVE_NS;
    for (int cycles = 0; !r_done; cycles++) begin
      cfg_arvalid = !ar_done;
      cfg_araddr = ar_done ? 'x : address;
      cfg_rready = ar_done;
      #DRIVE_NS;
      ar_go = cfg_arvalid && cfg_arready === 1'b1;
      r_go = cfg_rready && cfg_rvalid === 1'b1;
      if (r_go) data = cfg_rdata;
      @(posedge clk_cfg);
      #DRIVE_NS;
      ar_done |= ar_go;
      r_done |= r_go;
      if (cycles > 100) begin
        fail($sformatf("read of 0x%02h got no response", address));
        break;
      end
    end
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string text);
    logic [31:0] status;
    for (int tries = 0; tries < 200; tries++) begin
      axi_read(ADDR_STATUS, status);
      if ((status & mask) == value) return;
    end
    fail($sformatf("%s: STATUS stays 0x%08h", text, status));
  endtask

  // Front-end beats with the markers on the first and the last
  task automatic send_sector();
    for (int i = 0; i < case_cfg[3]; i++) begin
      @(posedge clk_core);
      #DRIVE_NS;
      fe_valid = 1'b1;
      fe_sample = case_fe[i];
      fe_sector_start = (i == 0);
      fe_sector_end = (i == case_cfg[3] - 1);
    end
    @(posedge clk_core);
    #DRIVE_NS;
    fe_valid = 1'b0;
    fe_sample = 'x;
    fe_sector_start = 'x;
    fe_sector_end = 'x;
  endtask

  task automatic send_soft_load();
    bit go;
    @(posedge clk_dec);
    #DRIVE_NS;
    for (int i = 0; i < case_cfg[4]; i++) begin
      dec_soft_valid = 1'b1;
      dec_soft_data = case_soft[i];
      go = 1'b0;
      for (int cycles = 0; !go; cycles++) begin
        #DRIVE_NS;
        go = dec_soft_ready === 1'b1;
        @(posedge clk_dec);
        #DRIVE_NS;
        if (cycles > 400) begin
          fail($sformatf("soft beat %0d not taken", i));
          break;
        end
      end
    end
    dec_soft_valid = 1'b0;
    dec_soft_data = 'x;
  endtask

  // Collect the output stream, each beat taken at the edge after it is seen with ready
  bit          out_go = 1'b0;
  logic [63:0] out_go_data;

  always @(posedge clk_dec) begin
    #DRIVE_NS;
    if (out_go) out_beats.push_back(out_go_data);
    #DRIVE_NS;
    out_go = dec_out_valid === 1'b1 && dec_out_ready === 1'b1;
    out_go_data = dec_out_data;
  end

  initial begin
    #WATCHDOG_NS;
    fail($sformatf("watchdog after %0.0f ns", WATCHDOG_NS));
    $display("XCHECK FAIL: %0d problems", error_count);
    $finish;
  end

  initial begin
    logic [31:0] value;
    logic [7:0]  tag;

    $readmemh("tests/cases/tiny_cfg.hex", case_cfg);
    $readmemh("tests/cases/tiny_fe.hex", case_fe);
    $readmemh("tests/cases/tiny_soft.hex", case_soft);
    $readmemh("tests/cases/tiny_out.hex", case_out);
    if ($isunknown(case_cfg[7]) || case_cfg[0] != 32'd37 || case_cfg[3] != 32'd11 || case_cfg[4] != 32'd2 || case_cfg[5] != 32'd5
        || $isunknown(case_fe[10]) || $isunknown(case_soft[1]) || $isunknown(case_out[4])) begin
      fail("tests/cases/tiny_*.hex do not hold the tiny case");
      $display("XCHECK FAIL: %0d problems", error_count);
      $finish;
    end

    // Hold the control inputs low and leave every data input unknown
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_dec_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 'x;
    fe_valid = 1'b0;
    fe_sample = 'x;
    fe_sector_start = 'x;
    fe_sector_end = 'x;
    dec_soft_valid = 1'b0;
    dec_soft_data = 'x;
    dec_out_ready = 1'b0;
    cfg_awvalid = 1'b0;
    cfg_awaddr = 'x;
    cfg_wvalid = 1'b0;
    cfg_wdata = 'x;
    cfg_wstrb = 'x;
    cfg_bready = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_araddr = 'x;
    cfg_rready = 1'b0;
    note("all three resets asserted from an unknown start, with every clock running");

    // Release the resets after the minimum length
    #RESET_NS;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_dec_n = 1'b1;
    repeat (KNOWN_AFTER_CYCLES) @(posedge clk_core);
    checking = 1'b1;
    note($sformatf("resets released, control outputs checked from %0d clk_core cycles after the release on", KNOWN_AFTER_CYCLES));

    // Stay idle
    repeat (IDLE_CYCLES) @(posedge clk_core);
    note($sformatf("idle for %0d clk_core cycles", IDLE_CYCLES));

    // Capture the tiny sector and freeze it
    axi_write(ADDR_SECTOR_LENGTH, case_cfg[0]);
    axi_write(ADDR_LOOP_GAINS, case_cfg[1]);
    axi_write(ADDR_SLIP, case_cfg[2]);
    send_sector();
    wait_status(32'h7, 32'h2, "capture");
    axi_read(ADDR_STATUS, value);
    tag = value[15:8];
    note($sformatf("sector %0d held", tag));
    axi_write(ADDR_CONTROL, {16'h0, tag, 8'h02});
    wait_status(32'h7, 32'h3, "FREEZE");

    // Load the soft set and run one pass
    dec_out_ready = 1'b1;
    send_soft_load();
    wait_status(32'h8, 32'h8, "soft load");
    note("soft set stored");
    axi_write(ADDR_CONTROL, 32'h4);
    for (int cycles = 0; cycles < 2000 && out_beats.size() < case_cfg[5]; cycles++) @(posedge clk_dec);
    wait_status(32'h27, 32'h3, "end of the pass");

    // Poll EVENTS for PASS_DONE
    for (int reads = 1; reads <= PASS_DONE_READS; reads++) begin
      axi_read(ADDR_EVENTS, value);
      if (value[2]) begin
        note($sformatf("PASS_DONE seen on EVENTS read %0d of %0d", reads, PASS_DONE_READS));
        break;
      end
    end
    if (!value[2]) fail($sformatf("EVENTS 0x%02h without PASS_DONE after %0d reads", value, PASS_DONE_READS));

    // Compare the output beats
    if (out_beats.size() != case_cfg[5]) fail($sformatf("%0d output beats, expected %0d", out_beats.size(), case_cfg[5]));
    for (int i = 0; i < out_beats.size() && i < case_cfg[5]; i++)
      if (out_beats[i] !== case_out[i]) fail($sformatf("output beat %0d is %016h, expected %016h", i, out_beats[i], case_out[i]));
    note($sformatf("pass done with %0d output beats", out_beats.size()));

    // Stay idle again
    repeat (IDLE_CYCLES) @(posedge clk_core);
    if (error_count == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d problems", error_count);
    $finish;
  end

endmodule
