// Zarautz-DATR top-level testbench

`timescale 1ns/1ps

module datr_tb;

  // Register map
  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CONTROL       = 8'h04;
  localparam logic [7:0] ADDR_STATUS        = 8'h08;
  localparam logic [7:0] ADDR_EVENTS        = 8'h0C;
  localparam logic [7:0] ADDR_IRQ_ENABLE    = 8'h10;
  localparam logic [7:0] ADDR_SECTOR_LENGTH = 8'h14;
  localparam logic [7:0] ADDR_LOOP_GAINS    = 8'h18;
  localparam logic [7:0] ADDR_SLIP          = 8'h1C;
  localparam logic [7:0] ADDR_PASS_CYCLES   = 8'h20;
  localparam logic [7:0] ADDR_LANES         = 8'h24;
  localparam logic [7:0] ADDR_CAPTURED      = 8'h28;
  localparam logic [7:0] ADDR_SLIPS         = 8'h2C;

  // Commands
  localparam logic [3:0] CMD_RELEASE = 4'h1;
  localparam logic [3:0] CMD_FREEZE  = 4'h2;
  localparam logic [3:0] CMD_START   = 4'h4;
  localparam logic [3:0] CMD_ABORT   = 4'h8;

  // Events
  localparam logic [6:0] EV_CAPTURE_DONE  = 7'h01;
  localparam logic [6:0] EV_CAPTURE_ERROR = 7'h02;
  localparam logic [6:0] EV_PASS_DONE     = 7'h04;
  localparam logic [6:0] EV_PASS_ABORTED  = 7'h08;
  localparam logic [6:0] EV_CMD_REJECTED  = 7'h10;
  localparam logic [6:0] EV_LOAD_DONE     = 7'h20;
  localparam logic [6:0] EV_LOAD_ERROR    = 7'h40;

  // Sequencer states
  localparam int ARMED   = 0;
  localparam int CAPTURE = 1;
  localparam int HELD    = 2;
  localparam int FROZEN  = 3;
  localparam int PASS    = 4;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int FULL_LENGTH  = 36864;
  localparam int PASS_FILL_CYCLES = 22;
  localparam int NOMINAL_STEP = 73728;
  localparam int SLIP_COUNT_LIMIT = 255;
  localparam real RESET_MIN_NS = 16.0;

  // An ABORT or clk_core reset reaches the clk_dec side well within this many clk_core cycles.
  localparam int ABORT_MARGIN_CYCLES = 24;

  // Inputs change this long after a rising edge, and outputs are read this long after that.
  localparam real DRIVE_NS  = 0.1;
  localparam real SAMPLE_NS = 0.1;

  // Decoder ready patterns
  localparam int READY_ALWAYS    = 0;
  localparam int READY_RANDOM    = 1;
  localparam int READY_STALLS    = 2;
  localparam int READY_LOW       = 3;
  localparam int READY_ALTERNATE = 4;

  // What a pass leaves in SLIPS
  localparam int SLIPS_KEPT   = 0;
  localparam int SLIPS_NEW    = 1;
  localparam int SLIPS_EITHER = 2;

  // Case buffers
  localparam int FE_DEPTH   = 16384;
  localparam int SOFT_DEPTH = 2048;
  localparam int OUT_DEPTH  = 4608;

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

  // Run settings
  string       test_name;
  int unsigned seed;
  real         period_ns;
  bit          keep_going;
  int          error_count;
  int          check_count;
  int          lanes;
  real         watchdog_ns;

  int unsigned rng_main;
  int unsigned rng_front_end;
  int unsigned rng_soft;
  int unsigned rng_out;
  int unsigned rng_axi;

  // Edge counts, and edges spent in and after each reset
  longint core_cycle;
  longint cfg_cycle;
  longint dec_cycle;
  int     cfg_edges_in_cfg_reset;
  int     cfg_edges_after_cfg_reset;
  int     dec_edges_in_dec_reset;
  int     dec_edges_after_dec_reset;
  int     dec_edges_in_core_reset;
  int     dec_edges_after_core_reset;

  // Bench view of the block
  int         last_tag;
  int         stored_tag;
  logic [6:0] irq_enable;
  int         command_count [4];

  // Current case
  string       case_name;
  int          case_length;
  logic [31:0] case_gains;
  logic [31:0] case_slip;
  int          case_beats;
  int          case_soft_beats;
  int          case_out_beats;
  int          case_samples;
  logic [32:0] case_cfg  [0:7];
  logic [24:0] case_fe   [0:FE_DEPTH-1];
  logic [64:0] case_soft [0:SOFT_DEPTH-1];
  logic [64:0] case_out  [0:OUT_DEPTH-1];
  int          coefficient [0:31][0:7];
  logic [7:0]  model_outputs [0:FULL_LENGTH-1];
  int          model_corrections [0:FULL_LENGTH-1];
  int          model_slips;
  int          model_deleted;
  int          model_inserted;
  int          model_last_slip_group;

  // SLIPS as the block must hold it now
  logic [15:0] slips_now;

  // Front-end stream
  logic [25:0] fe_queue [$];
  bit          fe_gaps;
  longint      fe_sent;

  // Soft stream
  logic [63:0] soft_queue [$];
  bit          soft_gaps;
  bit          soft_flush;
  int          soft_taken;
  bit          soft_go;
  realtime     soft_last_take_ns;

  // Output stream
  logic [63:0] out_beats [$];
  longint      out_present [$];
  int          ready_mode;
  int          stall_left;
  bit          out_go;
  logic [63:0] out_go_data;
  bit          out_held;
  logic [63:0] out_held_data;
  longint      out_present_cycle;
  realtime     out_first_present_ns;

  // AXI bookkeeping
  logic [7:0] stream_address [$];
  longint axi_write_core_cycle;
  longint axi_b_core_cycle;
  longint axi_write_cfg_edge;
  longint axi_read_cfg_edge;
  realtime axi_b_time_ns;
  bit     b_outstanding;
  bit     r_outstanding;
  bit     axi_abandoned;
  event   write_taken;
  realtime write_edge_ns;
  bit     sweep_reset_done;

  // Scan mode
  bit     functional_clocks_held;
  bit     scan_watch;

  // ---------------------------------------------------------------------
  // Reporting

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random(rng_main) % limit);
  endfunction

  // String literals of unequal length in a ?: are padded, so choose through string arguments.
  function automatic string choose(input bit condition, input string when_true, input string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic void note(input string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  function automatic void fail(input string text);
    error_count++;
    $display("[%0.3f ns] BENCH FAIL %s: %s", $realtime, test_name, text);
    if (!keep_going || error_count >= 20) $finish;
  endfunction

  function automatic void check(input bit condition, input string text);
    check_count++;
    if (condition) $display("[%0.3f ns] ok %s", $realtime, text);
    else fail(text);
  endfunction

  // ---------------------------------------------------------------------
  // Clocks

  // Both clocks come from one loop, so every clk_cfg rising edge lands on a clk_core rising edge.
  task automatic drive_core_and_cfg_clocks();
    int period_ps;
    int high_ps;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      if (functional_clocks_held && !clk_cfg) wait (!functional_clocks_held);
      clk_core = 1'b1;
      core_cycle++;
      clk_cfg = !clk_cfg;
      if (clk_cfg) begin
        cfg_cycle++;
        if (rst_cfg_n) begin
          cfg_edges_in_cfg_reset = 0;
          cfg_edges_after_cfg_reset++;
        end else begin
          cfg_edges_in_cfg_reset++;
          cfg_edges_after_cfg_reset = 0;
        end
      end
      #(high_ps * 0.001);
      clk_core = 1'b0;
      #((period_ps - high_ps) * 0.001);
    end
  endtask

  // The clk_dec phase follows the seed, so runs see different crossings.
  task automatic drive_dec_clock();
    #((100 + (seed * 397) % 800) * 0.001);
    forever begin
      if (functional_clocks_held) wait (!functional_clocks_held);
      clk_dec = 1'b1;
      dec_cycle++;
      if (rst_dec_n) begin
        dec_edges_in_dec_reset = 0;
        dec_edges_after_dec_reset++;
      end else begin
        dec_edges_in_dec_reset++;
        dec_edges_after_dec_reset = 0;
      end
      if (rst_core_n) begin
        dec_edges_in_core_reset = 0;
        dec_edges_after_core_reset++;
      end else begin
        dec_edges_in_core_reset++;
        dec_edges_after_core_reset = 0;
      end
      #0.5;
      clk_dec = 1'b0;
      #0.5;
    end
  endtask

  task automatic drive_scan_clock();
    forever begin
      #5.0;
      scan_clk = !scan_clk;
    end
  endtask

  function automatic logic [123:0] output_snapshot();
    return {dec_soft_ready, dec_out_data, dec_out_valid, cfg_awready, cfg_wready, cfg_bresp, cfg_bvalid,
            cfg_arready, cfg_rdata, cfg_rresp, cfg_rvalid, cfg_irq, scan_out};
  endfunction

  // In scan mode every register runs on scan_clk, so no output may change between its rising edges.
  task automatic watch_scan_outputs();
    logic [123:0] after_edge;
    forever begin
      @(posedge scan_clk);
      #(DRIVE_NS + SAMPLE_NS);
      after_edge = output_snapshot();
      #9.6;
      if (scan_watch && output_snapshot() !== after_edge)
        fail($sformatf("an output changed between scan_clk edges in scan mode (%031h, then %031h)", after_edge, output_snapshot()));
    end
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #DRIVE_NS;
  endtask

  task automatic cfg_wait(input int cycles);
    repeat (cycles) @(posedge clk_cfg);
    #DRIVE_NS;
  endtask

  task automatic dec_wait(input int cycles);
    repeat (cycles) @(posedge clk_dec);
    #DRIVE_NS;
  endtask

  // Ports must not take a transfer from the fifth edge of a reset to the fourth edge after it. The edges are those of the
  // functional clocks, so scan mode has its own check.
  function automatic bit soft_port_blocked();
    return !scan_mode && (dec_edges_in_dec_reset >= 5
        || (dec_edges_after_dec_reset >= 1 && dec_edges_after_dec_reset <= 4)
        || dec_edges_in_core_reset >= 5
        || (dec_edges_after_core_reset >= 1 && dec_edges_after_core_reset <= 4));
  endfunction

  function automatic bit cfg_port_blocked();
    return !scan_mode && (cfg_edges_in_cfg_reset >= 5
        || (cfg_edges_after_cfg_reset >= 1 && cfg_edges_after_cfg_reset <= 4));
  endfunction

  // ---------------------------------------------------------------------
  // Front end

  task automatic drive_front_end();
    forever begin
      @(posedge clk_core);
      #DRIVE_NS;

      // Leave the port to the scan-mode steps
      if (scan_mode) continue;
      if (fe_queue.size() > 0 && !(fe_gaps && next_random(rng_front_end) % 4 == 0)) begin
        {fe_sector_end, fe_sector_start, fe_sample} = fe_queue.pop_front();
        fe_valid = 1'b1;
        fe_sent++;
      end else begin
        // Markers and data change while fe_valid is low, and must be ignored.
        {fe_sector_end, fe_sector_start, fe_sample} = 26'(next_random(rng_front_end));
        fe_valid = 1'b0;
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Decoder soft stream

  task automatic drive_soft_stream();
    forever begin
      @(posedge clk_dec);
      #DRIVE_NS;
      if (scan_mode) continue;

      // Count the beat taken at this edge
      if (soft_go) begin
        if (soft_port_blocked()) fail("a soft beat was taken while the soft port must be in reset");
        if (soft_queue.size() > 0) void'(soft_queue.pop_front());
        soft_last_take_ns = $realtime - DRIVE_NS;
        soft_taken++;
      end

      // Drop the load when the decoder side restarts
      if (soft_flush) begin
        soft_queue.delete();
        dec_soft_valid = 1'b0;
        soft_flush = 1'b0;
      end else if (!(dec_soft_valid && !soft_go)) begin
        if (soft_queue.size() > 0 && !(soft_gaps && next_random(rng_soft) % 3 == 0)) begin
          dec_soft_valid = 1'b1;
          dec_soft_data = soft_queue[0];
        end else begin
          dec_soft_valid = 1'b0;
          dec_soft_data = {next_random(rng_soft), next_random(rng_soft)};
        end
      end

      #SAMPLE_NS;
      if (dec_soft_ready && soft_port_blocked()) fail("dec_soft_ready is high during or just after a reset");
      soft_go = dec_soft_valid && dec_soft_ready;
    end
  endtask

  // ---------------------------------------------------------------------
  // Decoder output stream

  function automatic bit next_ready();
    int unsigned value;
    value = next_random(rng_out);
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return value[3];
      READY_LOW: return 1'b0;
      READY_ALTERNATE: return dec_cycle[0];
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if (value % 40 == 0) begin
          stall_left = 20 + int'((value >> 8) % 300);
          return 1'b0;
        end
        return 1'b1;
      end
    endcase
  endfunction

  task automatic watch_output_stream();
    forever begin
      @(posedge clk_dec);
      #DRIVE_NS;
      if (scan_mode) continue;

      // Record the beat taken at this edge
      if (out_go) begin
        out_beats.push_back(out_go_data);
        out_present.push_back(out_present_cycle);
      end

      // Check the frame drop in rst_dec_n
      if (!scan_mode && dec_edges_in_dec_reset >= 4 && dec_out_valid)
        fail("dec_out_valid is high while rst_dec_n is asserted");

      // Check that a presented beat holds
      if (out_held && dec_edges_in_dec_reset == 0 && !(dec_out_valid && dec_out_data == out_held_data))
        fail($sformatf("a presented output beat changed or was withdrawn before it was taken (was %016h, now valid %0b data %016h)",
                       out_held_data, dec_out_valid, dec_out_data));

      if (dec_out_valid && !out_held) begin
        out_present_cycle = core_cycle;
        out_first_present_ns = $realtime;
      end

      dec_out_ready = next_ready();
      #SAMPLE_NS;
      out_go = dec_out_valid && dec_out_ready;
      out_go_data = dec_out_data;
      out_held = dec_out_valid && !dec_out_ready;
      out_held_data = dec_out_data;
    end
  endtask

  // ---------------------------------------------------------------------
  // Resets

  task automatic pulse_resets(input bit core, input bit cfg, input bit dec, input real length_ns);
    if (core) rst_core_n = 1'b0;
    if (cfg) rst_cfg_n = 1'b0;
    if (dec) rst_dec_n = 1'b0;
    #(length_ns);
    if (core) rst_core_n = 1'b1;
    if (cfg) rst_cfg_n = 1'b1;
    if (dec) rst_dec_n = 1'b1;
  endtask

  task automatic start_resets(input bit core, input bit cfg, input bit dec, input real length_ns);
    fork
      pulse_resets(core, cfg, dec, length_ns);
    join_none
    #0;
  endtask

  task automatic wait_resets_released();
    while (!(rst_core_n && rst_cfg_n && rst_dec_n)) #0.05;
  endtask

  // Bench bookkeeping that a reset changes
  function automatic void after_core_reset();
    last_tag = 0;
    stored_tag = 0;
    slips_now = 16'h0000;
  endfunction

  function automatic void after_cfg_reset();
    irq_enable = 7'h00;
    b_outstanding = 1'b0;
    r_outstanding = 1'b0;
    for (int i = 0; i < 4; i++) command_count[i] = 0;
  endfunction

  // ---------------------------------------------------------------------
  // AXI4-Lite master

  function automatic void idle_axi();
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_rready = 1'b0;
    cfg_awaddr = 8'(next_random(rng_axi));
    cfg_araddr = 8'(next_random(rng_axi));
    cfg_wdata = next_random(rng_axi);
    cfg_wstrb = 4'(next_random(rng_axi));
  endfunction

  // One write, one read, or both at once, each channel with its own delay in clk_cfg cycles.
  task automatic axi_engine(
      input  bit          do_write,
      input  logic [7:0]  write_address,
      input  logic [31:0] write_data,
      input  logic [3:0]  write_strobe,
      input  bit          do_read,
      input  logic [7:0]  read_address,
      input  int          aw_delay,
      input  int          w_delay,
      input  int          ar_delay,
      input  int          b_delay,
      input  int          r_delay,
      input  bit          wait_responses,
      output logic [1:0]  bresp,
      output logic [1:0]  rresp,
      output logic [31:0] rdata);
    bit          aw_done;
    bit          w_done;
    bit          ar_done;
    bit          b_done;
    bit          r_done;
    bit          aw_go;
    bit          w_go;
    bit          ar_go;
    bit          b_go;
    bit          r_go;
    bit          b_hold;
    bit          r_hold;
    logic [1:0]  b_hold_resp;
    logic [1:0]  r_hold_resp;
    logic [31:0] r_hold_data;
    logic [1:0]  b_go_resp;
    logic [1:0]  r_go_resp;
    logic [31:0] r_go_data;
    int          b_seen;
    int          r_seen;
    int          cycles;

    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write || !wait_responses;
    ar_done = !do_read;
    r_done = !do_read || !wait_responses;
    b_hold = 1'b0;
    r_hold = 1'b0;
    b_hold_resp = OKAY;
    r_hold_resp = OKAY;
    r_hold_data = '0;
    b_seen = 0;
    r_seen = 0;
    cycles = 0;
    bresp = OKAY;
    rresp = OKAY;
    rdata = '0;

    @(posedge clk_cfg);
    #DRIVE_NS;
    forever begin
      // Drive the channels
      cfg_awvalid = !aw_done && cycles >= aw_delay;
      cfg_awaddr = cfg_awvalid ? write_address : 8'(next_random(rng_axi));
      cfg_wvalid = !w_done && cycles >= w_delay;
      cfg_wdata = cfg_wvalid ? write_data : next_random(rng_axi);
      cfg_wstrb = cfg_wvalid ? write_strobe : 4'(next_random(rng_axi));
      cfg_arvalid = !ar_done && cycles >= ar_delay;
      cfg_araddr = cfg_arvalid ? read_address : 8'(next_random(rng_axi));
      cfg_bready = do_write && wait_responses && !b_done && b_seen >= b_delay;
      cfg_rready = do_read && wait_responses && !r_done && r_seen >= r_delay;

      // Sample what the next edge will take
      #SAMPLE_NS;
      if (b_hold && cfg_edges_in_cfg_reset == 0 && !(cfg_bvalid && cfg_bresp == b_hold_resp))
        fail("a B response changed or was withdrawn before it was taken");
      if (r_hold && cfg_edges_in_cfg_reset == 0 && !(cfg_rvalid && cfg_rresp == r_hold_resp && cfg_rdata == r_hold_data))
        fail("an R response changed or was withdrawn before it was taken");
      if (cfg_bvalid && !b_outstanding && !(do_write && aw_done && w_done))
        fail("a B response came before its write was taken");
      if (cfg_rvalid && !r_outstanding && !(do_read && ar_done))
        fail("an R response came before its read was taken");
      aw_go = cfg_awvalid && cfg_awready;
      w_go = cfg_wvalid && cfg_wready;
      ar_go = cfg_arvalid && cfg_arready;
      b_go = cfg_bvalid && cfg_bready;
      r_go = cfg_rvalid && cfg_rready;
      b_go_resp = cfg_bresp;
      r_go_resp = cfg_rresp;
      r_go_data = cfg_rdata;
      b_hold = cfg_bvalid && !cfg_bready && do_write && aw_done && w_done;
      b_hold_resp = cfg_bresp;
      r_hold = cfg_rvalid && !cfg_rready && do_read && ar_done;
      r_hold_resp = cfg_rresp;
      r_hold_data = cfg_rdata;
      if (do_write && !(aw_done && w_done) && (aw_done || aw_go) && (w_done || w_go)) begin
        write_edge_ns = $realtime - DRIVE_NS - SAMPLE_NS + 2.0 * period_ns;
        -> write_taken;
      end
      if (cfg_bvalid && do_write && aw_done && w_done) b_seen++;
      if (cfg_rvalid && do_read && ar_done) r_seen++;

      // Apply the handshakes of this edge
      @(posedge clk_cfg);
      #DRIVE_NS;
      if ((aw_go || w_go || ar_go) && cfg_port_blocked())
        fail("the register file took a request during or just after rst_cfg_n");
      if (aw_go) aw_done = 1'b1;
      if (w_go) w_done = 1'b1;
      if ((aw_go || w_go) && aw_done && w_done) begin
        axi_write_cfg_edge = cfg_cycle;
        axi_write_core_cycle = core_cycle;
      end
      if (ar_go) begin
        ar_done = 1'b1;
        axi_read_cfg_edge = cfg_cycle;
      end
      if (b_go) begin
        b_done = 1'b1;
        bresp = b_go_resp;
        axi_b_core_cycle = core_cycle;
        axi_b_time_ns = $realtime - DRIVE_NS;
      end
      if (r_go) begin
        r_done = 1'b1;
        rresp = r_go_resp;
        rdata = r_go_data;
      end
      cycles++;
      if (aw_done && w_done && ar_done && b_done && r_done) break;

      // A response that rst_cfg_n drops is not waited for
      if (cfg_edges_in_cfg_reset > 0 && aw_done && w_done && ar_done) begin
        axi_abandoned = 1'b1;
        if (!b_done) bresp = 2'bxx;
        if (!r_done) rresp = 2'bxx;
        break;
      end
      if (cycles > 2000) begin
        fail($sformatf("AXI access (write %0b at 0x%02h, read %0b at 0x%02h) got no answer in 2000 clk_cfg cycles",
                       do_write, write_address, do_read, read_address));
        break;
      end
    end
    idle_axi();
    if (!wait_responses) begin
      b_outstanding = do_write;
      r_outstanding = do_read;
    end
  endtask

  // Every access goes through one master process, so the engine is built once.
  bit          request_pending;
  bit          request_write;
  logic [7:0]  request_write_address;
  logic [31:0] request_write_data;
  logic [3:0]  request_write_strobe;
  bit          request_read;
  logic [7:0]  request_read_address;
  int          request_delay [5];
  bit          request_wait_responses;
  logic [1:0]  answer_bresp;
  logic [1:0]  answer_rresp;
  logic [31:0] answer_rdata;

  task automatic serve_axi();
    forever begin
      wait (request_pending);
      axi_engine(request_write, request_write_address, request_write_data, request_write_strobe,
                 request_read, request_read_address, request_delay[0], request_delay[1], request_delay[2],
                 request_delay[3], request_delay[4], request_wait_responses, answer_bresp, answer_rresp, answer_rdata);
      request_pending = 1'b0;
    end
  endtask

  task automatic axi_access(
      input  bit          do_write,
      input  logic [7:0]  write_address,
      input  logic [31:0] write_data,
      input  logic [3:0]  write_strobe,
      input  bit          do_read,
      input  logic [7:0]  read_address,
      input  int          aw_delay,
      input  int          w_delay,
      input  int          ar_delay,
      input  int          b_delay,
      input  int          r_delay,
      input  bit          wait_responses,
      output logic [1:0]  bresp,
      output logic [1:0]  rresp,
      output logic [31:0] rdata);
    request_write = do_write;
    request_write_address = write_address;
    request_write_data = write_data;
    request_write_strobe = write_strobe;
    request_read = do_read;
    request_read_address = read_address;
    request_delay[0] = aw_delay;
    request_delay[1] = w_delay;
    request_delay[2] = ar_delay;
    request_delay[3] = b_delay;
    request_delay[4] = r_delay;
    request_wait_responses = wait_responses;
    request_pending = 1'b1;
    wait (!request_pending);
    bresp = answer_bresp;
    rresp = answer_rresp;
    rdata = answer_rdata;
  endtask

  function automatic string register_name(input logic [7:0] address);
    case (address)
      ADDR_ID: return "ID";
      ADDR_CONTROL: return "CONTROL";
      ADDR_STATUS: return "STATUS";
      ADDR_EVENTS: return "EVENTS";
      ADDR_IRQ_ENABLE: return "IRQ_ENABLE";
      ADDR_SECTOR_LENGTH: return "SECTOR_LENGTH";
      ADDR_LOOP_GAINS: return "LOOP_GAINS";
      ADDR_SLIP: return "SLIP";
      ADDR_PASS_CYCLES: return "PASS_CYCLES";
      ADDR_LANES: return "LANES";
      ADDR_CAPTURED: return "CAPTURED";
      ADDR_SLIPS: return "SLIPS";
      default: return $sformatf("0x%02h", address);
    endcase
  endfunction

  function automatic string response_name(input logic [1:0] response);
    case (response)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      default: return $sformatf("%0d", response);
    endcase
  endfunction

  task automatic write_register(input logic [7:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF, input logic [1:0] expected = OKAY);
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    axi_access(1'b1, address, data, strobe, 1'b0, 8'h00, 0, 0, 0, 0, 0, 1'b1, bresp, rresp, rdata);
    if (address == ADDR_CONTROL && bresp == OKAY)
      for (int i = 0; i < 4; i++) if (strobe[0] && data[i]) command_count[i]++;
    if (bresp !== expected)
      fail($sformatf("write of 0x%08h (strobe %04b) to %s answered %s, expected %s",
                     data, strobe, register_name(address), response_name(bresp), response_name(expected)));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] bresp;
    logic [1:0] rresp;
    axi_access(1'b0, 8'h00, 32'h0, 4'h0, 1'b1, address, 0, 0, 0, 0, 0, 1'b1, bresp, rresp, data);
    if (rresp !== expected)
      fail($sformatf("read of %s answered %s, expected %s", register_name(address), response_name(rresp), response_name(expected)));
    if (rresp == SLVERR && data != 0)
      fail($sformatf("read of %s answered SLVERR with data 0x%08h, expected zero", register_name(address), data));
  endtask

  task automatic do_expect_register(input logic [7:0] address, input logic [31:0] expected, input string text = "");
    logic [31:0] value;
    read_register(address, value);
    check(value == expected, $sformatf("%s reads 0x%08h, expected 0x%08h %s", register_name(address), value, expected, text));
  endtask

  task automatic do_expect_write_response(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                       input logic [1:0] expected, input string text);
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    axi_access(1'b1, address, data, strobe, 1'b0, 8'h00, 0, 0, 0, 0, 0, 1'b1, bresp, rresp, rdata);
    if (address == ADDR_CONTROL && bresp == OKAY)
      for (int i = 0; i < 4; i++) if (strobe[0] && data[i]) command_count[i]++;
    check(bresp == expected, $sformatf("write 0x%08h strobe %04b to %s answered %s, expected %s %s",
                                       data, strobe, register_name(address), response_name(bresp), response_name(expected), text));
  endtask

  task automatic do_expect_read_response(input logic [7:0] address, input logic [1:0] expected, input string text);
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    axi_access(1'b0, 8'h00, 32'h0, 4'h0, 1'b1, address, 0, 0, 0, 0, 0, 1'b1, bresp, rresp, rdata);
    check(rresp == expected && (rresp == OKAY || rdata == 0),
          $sformatf("read of %s answered %s with 0x%08h, expected %s %s",
                    register_name(address), response_name(rresp), rdata, response_name(expected), text));
  endtask

  // One register access with every clock tree on scan_clk
  task automatic scan_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [1:0] response, output logic [31:0] read_data);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit aw_go;
    bit w_go;
    bit ar_go;
    bit done;
    int cycles;
    aw_done = !write;
    w_done = !write;
    ar_done = write;
    done = 1'b0;
    response = 2'bxx;
    read_data = '0;
    cycles = 0;
    @(posedge scan_clk);
    #DRIVE_NS;
    while (!done && cycles < 200) begin
      cfg_awvalid = !aw_done;
      cfg_awaddr = address;
      cfg_wvalid = !w_done;
      cfg_wdata = data;
      cfg_wstrb = 4'hF;
      cfg_arvalid = !ar_done;
      cfg_araddr = address;
      cfg_bready = write && aw_done && w_done;
      cfg_rready = !write && ar_done;
      #SAMPLE_NS;
      aw_go = cfg_awvalid && cfg_awready;
      w_go = cfg_wvalid && cfg_wready;
      ar_go = cfg_arvalid && cfg_arready;
      if (write ? (cfg_bvalid && cfg_bready) : (cfg_rvalid && cfg_rready)) begin
        done = 1'b1;
        response = write ? cfg_bresp : cfg_rresp;
        read_data = cfg_rdata;
      end
      @(posedge scan_clk);
      #DRIVE_NS;
      aw_done |= aw_go;
      w_done |= w_go;
      ar_done |= ar_go;
      cycles++;
    end
    idle_axi();
    if (!done) fail($sformatf("%s of %s in scan mode got no answer in 200 scan_clk cycles", choose(write, "write", "read"),
                              register_name(address)));
  endtask

  // ---------------------------------------------------------------------
  // Commands, status and events

  // A command reaches the sequencer within four clk_core cycles of B, and STATUS lags by four more.
  task automatic do_command(input logic [3:0] bits, input int tag, input logic [1:0] expected = OKAY, input bit settle = 1'b1);
    write_register(ADDR_CONTROL, {16'h0, 8'(tag), 4'h0, bits}, 4'hF, expected);
    if (settle) core_wait(12);
  endtask

  function automatic string state_name(input int state);
    case (state)
      ARMED: return "ARMED";
      CAPTURE: return "CAPTURE";
      HELD: return "HELD";
      FROZEN: return "FROZEN";
      PASS: return "PASS";
      default: return $sformatf("state %0d", state);
    endcase
  endfunction

  task automatic do_read_status(output logic [31:0] status);
    read_register(ADDR_STATUS, status);
  endtask

  // STORED_TAG is only compared while a sector is held.
  task automatic do_expect_status(input string text, input int state, input bit soft_full = 1'b0,
                               input bit start_pending = 1'b0, input bit out_busy = 1'b0, input bit load_active = 1'b0);
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] mask;
    string       meaning;
    do_read_status(status);
    expected = {8'h00, 8'(last_tag), 8'(stored_tag), load_active, 1'b0, out_busy, start_pending, soft_full, 3'(state)};
    mask = (state == ARMED || state == CAPTURE) ? 32'hFFFF00FF : 32'hFFFFFFFF;
    meaning = state_name(state);
    if (soft_full) meaning = {meaning, ", soft set"};
    if (start_pending) meaning = {meaning, ", START pending"};
    if (out_busy) meaning = {meaning, ", output busy"};
    if (load_active) meaning = {meaning, ", load active"};
    check((status & mask) == (expected & mask),
          $sformatf("STATUS %s: 0x%08h, expected 0x%08h (%s, stored tag %0d, last tag %0d)", text, status, expected & mask,
                    meaning, stored_tag, last_tag));
  endtask

  task automatic do_wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit_cycles, input string text);
    logic [31:0] status;
    longint deadline;
    deadline = core_cycle + limit_cycles;
    forever begin
      do_read_status(status);
      if ((status & mask) == value) break;
      if (core_cycle > deadline) begin
        fail($sformatf("%s: STATUS stays 0x%08h after %0d clk_core cycles", text, status, limit_cycles));
        break;
      end
    end
  endtask

  task automatic do_wait_state(input int state, input int limit_cycles, input string text);
    do_wait_status(32'h7, 32'(state), limit_cycles, text);
  endtask

  task automatic do_wait_events(input logic [6:0] mask, input int limit_cycles, input string text);
    logic [31:0] events;
    longint deadline;
    deadline = core_cycle + limit_cycles;
    forever begin
      read_register(ADDR_EVENTS, events);
      if ((events[6:0] & mask) == mask) break;
      if (core_cycle > deadline) begin
        fail($sformatf("%s: EVENTS stays 0x%02h after %0d clk_core cycles, waiting for 0x%02h", text, events, limit_cycles, mask));
        break;
      end
    end
  endtask

  // Events take up to eight clk_core cycles, so settle before the exact compare, then clear what was read.
  task automatic do_expect_events(input logic [6:0] expected, input string text, input logic [6:0] optional = 7'h00,
                               input bit check_irq = 1'b1);
    logic [31:0] events;
    core_wait(12);
    read_register(ADDR_EVENTS, events);
    check(events[31:7] == 0 && (events[6:0] & ~optional) == (expected & ~optional),
          $sformatf("EVENTS %s: 0x%02h, expected 0x%02h%s", text, events, expected,
                    choose(optional != 0, $sformatf(" (0x%02h optional)", optional), "")));
    if (check_irq) begin
      cfg_wait(2);
      check(cfg_irq == |(events[6:0] & irq_enable),
            $sformatf("cfg_irq is %0b with EVENTS 0x%02h and IRQ_ENABLE 0x%02h", cfg_irq, events[6:0], irq_enable));
    end
    if (events[6:0] != 0) write_register(ADDR_EVENTS, events);
    if (check_irq) begin
      cfg_wait(3);
      check(!cfg_irq, "cfg_irq falls once EVENTS is cleared");
    end
  endtask

  // Write SLIP for the next pass and follow it in the bench model
  task automatic use_slip_setting(input logic [31:0] value);
    case_slip = value;
    write_register(ADDR_SLIP, value);
    model_case_frame();
    note($sformatf("SLIP 0x%08h for the next pass of %s, which would leave SLIPS %s", value, case_name,
                   slips_text(32'(model_slips_value()))));
  endtask

  task automatic do_set_irq_enable(input logic [6:0] value);
    write_register(ADDR_IRQ_ENABLE, {25'h0, value});
    irq_enable = value;
  endtask

  task automatic do_expect_slips(input string text);
    logic [31:0] value;
    read_register(ADDR_SLIPS, value);
    check(value == {16'h0, slips_now}, $sformatf("SLIPS %s %s, expected %s", text, slips_text(value), slips_text({16'h0, slips_now})));
  endtask

  // Update the expected SLIPS for the end of a pass and compare. A pass whose end the bench cannot tell may leave either
  // the old or the new value, but never anything else, and what it left becomes the expected value.
  task automatic do_settle_slips(input string text, input int outcome);
    logic [31:0] value;
    logic [15:0] fresh;
    fresh = model_slips_value();
    case (outcome)
      SLIPS_KEPT: do_expect_slips({text, " (kept)"});
      SLIPS_NEW: begin
        slips_now = fresh;
        do_expect_slips({text, " (new counts)"});
      end
      default: begin
        read_register(ADDR_SLIPS, value);
        check(value == {16'h0, slips_now} || value == {16'h0, fresh},
              $sformatf("SLIPS %s %s, either the old %s or the new %s", text, slips_text(value),
                        slips_text({16'h0, slips_now}), slips_text({16'h0, fresh})));
        slips_now = value[15:0];
      end
    endcase
  endtask

  // ---------------------------------------------------------------------
  // Cases and the interpolation model

  function automatic void load_case(input string name);
    string base;
    base = {"tests/cases/", name};
    for (int i = 0; i < 8; i++) case_cfg[i] = 33'h1_0000_0000;
    for (int i = 0; i < FE_DEPTH; i++) case_fe[i] = 25'h100_0000;
    for (int i = 0; i < SOFT_DEPTH; i++) case_soft[i] = {1'b1, 64'h0};
    for (int i = 0; i < OUT_DEPTH; i++) case_out[i] = {1'b1, 64'h0};
    $readmemh({base, "_cfg.hex"}, case_cfg);
    $readmemh({base, "_fe.hex"}, case_fe);
    $readmemh({base, "_soft.hex"}, case_soft);
    $readmemh({base, "_out.hex"}, case_out);

    // Check the files against their own counts
    for (int i = 0; i < 8; i++)
      if (case_cfg[i][32]) fail($sformatf("case %s: %s_cfg.hex has fewer than eight words", name, name));
    case_name = name;
    case_length = int'(case_cfg[0][31:0]);
    case_gains = case_cfg[1][31:0];
    case_slip = case_cfg[2][31:0];
    case_beats = int'(case_cfg[3][31:0]);
    case_soft_beats = int'(case_cfg[4][31:0]);
    case_out_beats = int'(case_cfg[5][31:0]);
    case_samples = int'(case_cfg[6][31:0]);
    if (case_length < 1 || case_length > FULL_LENGTH || case_beats < 1 || case_beats >= FE_DEPTH
        || case_soft_beats != (case_length + 20) / 21 || case_out_beats != (case_length + 7) / 8
        || case_samples != 4 * case_beats)
      fail($sformatf("case %s: inconsistent configuration words", name));
    if (case_fe[case_beats - 1][24] || !case_fe[case_beats][24])
      fail($sformatf("case %s: %s_fe.hex does not hold exactly %0d beats", name, name, case_beats));
    if (case_soft[case_soft_beats - 1][64] || !case_soft[case_soft_beats][64])
      fail($sformatf("case %s: %s_soft.hex does not hold exactly %0d beats", name, name, case_soft_beats));
    if (case_out[case_out_beats - 1][64] || (case_out_beats < OUT_DEPTH && !case_out[case_out_beats][64]))
      fail($sformatf("case %s: %s_out.hex does not hold exactly %0d beats", name, name, case_out_beats));
    for (int i = 0; i < case_soft_beats; i++)
      if (case_soft[i][63] != (i == case_soft_beats - 1))
        fail($sformatf("case %s: soft beat %0d has the last mark %0b", name, i, case_soft[i][63]));
    note($sformatf("case %s: L %0d, %0d front-end beats, %0d soft beats, %0d output beats, LOOP_GAINS 0x%08h, SLIP 0x%08h, SLIPS %s",
                   name, case_length, case_beats, case_soft_beats, case_out_beats, case_gains, case_slip, slips_text(case_cfg[7][31:0])));
    check_model_against_case();
  endfunction

  // Coefficients by the windowed-sinc rule, with the rounding remainder on the largest tap.
  function automatic void build_coefficients();
    real pi;
    real distance;
    real taps [0:7];
    real total;
    real scaled;
    int  sum;
    int  largest;
    pi = 3.14159265358979323846;
    for (int phase = 0; phase < 32; phase++) begin
      total = 0.0;
      for (int t = 0; t < 8; t++) begin
        distance = real'(t) - 3.0 - real'(phase) / 32.0;
        taps[t] = (distance == 0.0) ? 1.0 : $sin(pi * distance) / (pi * distance);
        taps[t] = taps[t] * (0.5 + 0.5 * $cos(pi * distance / 4.5));
        total += taps[t];
      end
      sum = 0;
      largest = 0;
      for (int t = 0; t < 8; t++) begin
        scaled = 128.0 * taps[t] / total;
        coefficient[phase][t] = scaled >= 0.0 ? int'($floor(scaled + 0.5)) : -int'($floor(0.5 - scaled));
        sum += coefficient[phase][t];
        if (taps[t] > taps[largest]) largest = t;
      end
      coefficient[phase][largest] += 128 - sum;
    end
  endfunction

  function automatic int sample_at(input longint index);
    logic [5:0] bits;
    if (index < 0 || index >= case_samples) return 0;
    bits = case_fe[index / 4][6 * (index % 4) +: 6];
    return int'($signed(bits));
  endfunction

  function automatic int clamp_to(input longint value, input int low, input int high);
    if (value < longint'(low)) return low;
    if (value > longint'(high)) return high;
    return int'(value);
  endfunction

  // Soft value j of the case, as the decision h ? -r : r
  function automatic int decision_at(input int j);
    logic [2:0] value;
    value = case_soft[j / 21][3 * (j % 21) +: 3];
    return value[2] ? -int'(value[1:0]) : int'(value[1:0]);
  endfunction

  // One whole pass of the case: interpolation, error detector, loop filter, slip detector and accumulator.
  function automatic void model_pass();
    longint acc;
    longint position;
    longint index;
    int     phase;
    int     sum;
    int     y;
    int     d;
    int     j;
    int     groups;
    int     error_sum;
    int     previous_y;
    int     previous_d;
    int     integ;
    int     prop;
    int     corr;
    int     slip_sum;
    int     slip_next;
    int     slip_step;
    int     kp;
    int     kp_shift;
    int     ki;
    int     ki_shift;
    int     threshold;
    int     leak;
    bit     enable;

    kp = int'(case_gains[7:0]);
    kp_shift = int'(case_gains[11:8]);
    ki = int'(case_gains[23:16]);
    ki_shift = int'(case_gains[27:24]);
    threshold = int'(case_slip[15:0]);
    leak = int'(case_slip[19:16]);
    enable = case_slip[31];
    groups = (case_length + lanes - 1) / lanes;
    acc = 0;
    integ = 0;
    slip_sum = 0;
    previous_y = 0;
    previous_d = 0;
    model_slips = 0;
    model_deleted = 0;
    model_inserted = 0;
    model_last_slip_group = -1;

    for (int g = 0; g < groups; g++) begin
      // Interpolate and detect each lane
      error_sum = 0;
      for (int k = 0; k < lanes; k++) begin
        j = g * lanes + k;
        position = acc + longint'(k) * NOMINAL_STEP;
        index = position >>> 16;
        phase = int'((position & 64'hFFFF) >> 11);
        sum = 0;
        for (int t = 0; t < 8; t++) sum += coefficient[phase][t] * sample_at(index - 3 + t);
        y = clamp_to(longint'((sum + 16) >>> 5), -128, 127);
        d = 0;
        if (j < case_length) begin
          d = decision_at(j);
          error_sum += y * previous_d - previous_y * d;
          model_outputs[j] = 8'(y);
        end
        previous_y = y;
        previous_d = d;
      end

      // Filter the group error and look for a slip
      integ = clamp_to(longint'(integ) + longint'((error_sum * ki) >>> ki_shift), -32768, 32767);
      prop = (error_sum * kp) >>> kp_shift;
      corr = clamp_to(longint'(integ) + longint'(prop), -65536, 65535);
      slip_next = clamp_to(longint'(slip_sum) + longint'(error_sum) - longint'(slip_sum >>> leak), -524288, 524287);
      slip_step = 0;
      if (enable && slip_next > threshold) slip_step = NOMINAL_STEP;
      else if (enable && slip_next < -threshold) slip_step = -NOMINAL_STEP;
      slip_sum = (slip_step != 0) ? 0 : slip_next;
      if (slip_step != 0) model_slips++;
      if (slip_step > 0) model_deleted++;
      if (slip_step < 0) model_inserted++;
      if (slip_step != 0) model_last_slip_group = g;
      model_corrections[g] = corr + slip_step;

      // Step the accumulator with the correction from twelve groups back
      acc += longint'(lanes) * NOMINAL_STEP + ((g >= 12) ? longint'(model_corrections[g - 12]) : 0);
    end
  endfunction

  // SLIPS after a complete pass of the current case, each count saturated
  function automatic logic [15:0] model_slips_value();
    int deleted;
    int inserted;
    deleted = model_deleted > SLIP_COUNT_LIMIT ? SLIP_COUNT_LIMIT : model_deleted;
    inserted = model_inserted > SLIP_COUNT_LIMIT ? SLIP_COUNT_LIMIT : model_inserted;
    return {8'(inserted), 8'(deleted)};
  endfunction

  function automatic string slips_text(input logic [31:0] value);
    return $sformatf("0x%04h (%0d deleted, %0d inserted)", value[15:0], value[7:0], value[15:8]);
  endfunction

  function automatic logic [63:0] model_beat(input int beat);
    logic [63:0] data;
    data = '0;
    for (int k = 0; k < 8; k++)
      if (8 * beat + k < case_length) data[8 * k +: 8] = model_outputs[8 * beat + k];
    return data;
  endfunction

  // Check the bench model against a case file, before any frame is compared with either.
  function automatic void check_model_against_case();
    int mismatches;
    model_pass();
    mismatches = 0;
    for (int i = 0; i < case_out_beats; i++)
      if (model_beat(i) != case_out[i][63:0]) begin
        if (mismatches == 0)
          note($sformatf("beat %0d: bench model %016h, case %016h", i, model_beat(i), case_out[i][63:0]));
        mismatches++;
      end
    check(mismatches == 0 && 32'(model_slips_value()) == case_cfg[7][31:0],
          $sformatf("bench model agrees with case %s on all %0d beats and SLIPS %s (%0d beats differ, SLIPS %s)",
                    case_name, case_out_beats, slips_text(case_cfg[7][31:0]), mismatches, slips_text(32'(model_slips_value()))));
  endfunction

  // Expected frame of the current case from the bench model
  function automatic void model_case_frame();
    model_pass();
    for (int i = 0; i < case_out_beats; i++) case_out[i] = {1'b0, model_beat(i)};
  endfunction

  // Sector of random samples and soft values. With zero_decisions every reliability is zero, so the loop never corrects.
  function automatic void make_random_case(input int length, input int beat_offset, input bit zero_decisions = 1'b0);
    int expected_beats;
    expected_beats = (9 * length + 31) / 32;
    case_name = $sformatf("random L%0d beats %s%0d", length, choose(beat_offset < 0, "-", "+"), beat_offset < 0 ? -beat_offset : beat_offset);
    case_length = length;
    case_beats = expected_beats + beat_offset;
    case_samples = 4 * case_beats;
    case_soft_beats = (length + 20) / 21;
    case_out_beats = (length + 7) / 8;
    case_gains = next_random(rng_main) & 32'h0FFF_0FFF;
    case_slip = next_random(rng_main) & 32'h800F_FFFF;
    for (int i = 0; i < case_beats; i++) case_fe[i] = {1'b0, 24'(next_random(rng_main))};
    case_fe[case_beats] = 25'h100_0000;
    for (int i = 0; i < case_soft_beats; i++) begin
      case_soft[i] = {1'b0, i == case_soft_beats - 1, 31'(next_random(rng_main)), next_random(rng_main)};
      if (zero_decisions) case_soft[i][62:0] = case_soft[i][62:0] & {21{3'b100}};
    end
    model_case_frame();
    note($sformatf("random sector %s: L %0d, %0d beats against %0d expected, LOOP_GAINS 0x%08h, SLIP 0x%08h, SLIPS %s%s",
                   case_name, length, case_beats, expected_beats, case_gains, case_slip, slips_text(32'(model_slips_value())),
                   choose(zero_decisions, ", every decision zero", "")));
  endfunction

  function automatic int expected_beat_count(input int length);
    return (9 * length + 31) / 32;
  endfunction

  function automatic int beat_tolerance(input int length);
    return expected_beat_count(length) / 128 + 1;
  endfunction

  // ---------------------------------------------------------------------
  // Sector, load and pass steps

  task automatic do_configure_case();
    write_register(ADDR_SECTOR_LENGTH, 32'(case_length));
    write_register(ADDR_LOOP_GAINS, case_gains);
    write_register(ADDR_SLIP, case_slip);
  endtask

  function automatic logic [23:0] front_end_word(input int index);
    int unsigned value;
    if (index < case_beats) return case_fe[index][23:0];
    value = 32'h9E37_79B9 * (index + 1);
    return value[31:8];
  endfunction

  // Queue beats first .. first+count-1 of the case, with markers on the given beat numbers.
  function automatic void push_beats(input int first, input int count, input int start_index, input int end_index);
    for (int i = first; i < first + count; i++) begin
      fe_queue.push_back({i == end_index, i == start_index, front_end_word(i)});
      if (i == start_index) last_tag = (last_tag + 1) % 256;
    end
  endfunction

  function automatic void push_start_beat();
    fe_queue.push_back({1'b0, 1'b1, 24'(next_random(rng_main))});
    last_tag = (last_tag + 1) % 256;
  endfunction

  task automatic do_wait_front_end_idle();
    while (fe_queue.size() > 0) @(posedge clk_core);
    core_wait(3);
  endtask

  task automatic do_capture_sector(input string text);
    int tag;
    push_beats(0, case_beats, 0, case_beats - 1);
    tag = last_tag;
    do_wait_front_end_idle();
    do_wait_state(HELD, 400, {text, ": capture"});
    stored_tag = tag;
    do_expect_register(ADDR_CAPTURED, 32'(case_samples), {"(4b) after ", text});
    do_expect_status({"after ", text}, HELD);
    do_expect_events(EV_CAPTURE_DONE, {"after ", text});
  endtask

  task automatic do_freeze_sector();
    do_command(CMD_FREEZE, stored_tag);
    do_expect_status("after FREEZE", FROZEN);
  endtask

  task automatic do_release_sector(input int state_after = ARMED);
    do_command(CMD_RELEASE, stored_tag);
    do_expect_status("after RELEASE", state_after);
  endtask

  function automatic void push_load();
    for (int i = 0; i < case_soft_beats; i++) soft_queue.push_back(case_soft[i][63:0]);
  endfunction

  task automatic do_wait_soft_idle(input int limit_cycles, input string text);
    longint deadline;
    deadline = dec_cycle + limit_cycles;
    while (soft_queue.size() > 0 || dec_soft_valid) begin
      @(posedge clk_dec);
      if (dec_cycle > deadline) begin
        fail($sformatf("%s: %0d soft beats still waiting after %0d clk_dec cycles", text, soft_queue.size(), limit_cycles));
        break;
      end
    end
    dec_wait(2);
  endtask

  task automatic do_load_soft(input string text);
    int taken;
    taken = soft_taken;
    push_load();
    do_wait_soft_idle(case_soft_beats * 8 + 400, text);
    check(soft_taken - taken == case_soft_beats, $sformatf("%s: %0d soft beats taken", text, soft_taken - taken));
    do_wait_status(32'h8, 32'h8, 400, {text, ": SOFT_FULL"});
    do_expect_events(EV_LOAD_DONE, {"after ", text});
    do_expect_status({"after ", text}, FROZEN, 1'b1);
  endtask

  task automatic do_wait_beats(input int count, input real limit_ns, input string text);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (out_beats.size() < count) begin
      @(posedge clk_dec);
      if ($realtime > deadline) begin
        fail($sformatf("%s: %0d of %0d output beats after %0.0f ns", text, out_beats.size(), count, limit_ns));
        break;
      end
    end
  endtask

  function automatic real pass_limit_ns(input int mode);
    return 6000.0 + case_out_beats * ((mode == READY_ALWAYS) ? 4.0 : 40.0) + case_length * 2.0;
  endfunction

  function automatic void check_frame_exact(input string text, input int first);
    int mismatches;
    int first_bad;
    logic [63:0] tail_mask;
    mismatches = 0;
    first_bad = -1;
    if (out_beats.size() < first + case_out_beats) begin
      fail($sformatf("%s: only %0d output beats", text, out_beats.size() - first));
      return;
    end
    for (int i = 0; i < case_out_beats; i++)
      if (out_beats[first + i] != case_out[i][63:0]) begin
        if (first_bad < 0) first_bad = i;
        mismatches++;
      end
    if (first_bad >= 0)
      note($sformatf("%s: beat %0d is %016h, expected %016h", text, first_bad, out_beats[first + first_bad], case_out[first_bad][63:0]));
    check(mismatches == 0, $sformatf("%s: all %0d output beats equal case %s (%0d differ)", text, case_out_beats, case_name, mismatches));

    // Lanes beyond L in the last beat
    tail_mask = (case_length % 8 == 0) ? 64'h0 : ~64'h0 << (8 * (case_length % 8));
    check((out_beats[first + case_out_beats - 1] & tail_mask) == 0,
          $sformatf("%s: lanes beyond L = %0d in the last beat are zero", text, case_length));
  endfunction

  // An ended frame keeps its real beats up to some beat and is zero from there on.
  function automatic void check_frame_aborted(input string text, input int first, input longint abort_cycle);
    int real_beats;
    int presented;
    int nonzero_tail;
    int late_real;
    if (out_beats.size() < first + case_out_beats) begin
      fail($sformatf("%s: only %0d output beats", text, out_beats.size() - first));
      return;
    end
    real_beats = 0;
    while (real_beats < case_out_beats && out_beats[first + real_beats] == case_out[real_beats][63:0]) real_beats++;
    presented = 0;
    for (int i = 0; i < case_out_beats; i++) if (out_present[first + i] < abort_cycle) presented = i + 1;
    nonzero_tail = 0;
    for (int i = real_beats; i < case_out_beats; i++) if (out_beats[first + i] != 0) nonzero_tail++;
    late_real = 0;
    for (int i = 0; i < case_out_beats; i++)
      if (out_present[first + i] > abort_cycle + ABORT_MARGIN_CYCLES && out_beats[first + i] != 0) late_real++;
    check(nonzero_tail == 0 && late_real == 0 && real_beats >= presented,
          $sformatf("%s: %0d beats, the first %0d real (%0d presented before the end), the rest zero (%0d nonzero, %0d shown late)",
                    text, case_out_beats, real_beats, presented, nonzero_tail, late_real));
  endfunction

  task automatic do_expect_no_more_beats(input int count, input string text);
    dec_wait(60);
    check(out_beats.size() == count && !dec_out_valid,
          $sformatf("%s: no output beat beyond the frame (%0d beats, valid %0b)", text, out_beats.size(), dec_out_valid));
  endtask

  // Exact pass length with the decoder always ready. A last group that completes one beat and starts another needs a
  // second FIFO write, one cycle later.
  function automatic int exact_pass_cycles();
    int groups;
    int exact;
    groups = (case_length + lanes - 1) / lanes;
    exact = groups + PASS_FILL_CYCLES;
    if (8 * ((lanes * (groups - 1)) / 8 + 1) < case_length) exact++;
    return exact;
  endfunction

  // The pass starts after its START write and within six clk_core cycles of the B handshake.
  // With the decoder always ready, the last beat reaches the port within twelve cycles of its write.
  task automatic do_check_pass_cycles(input string text, input longint write_cycle, input longint b_cycle, input longint last_present);
    logic [31:0] cycles;
    longint      low;
    longint      high;
    int          groups;
    int          exact;
    read_register(ADDR_PASS_CYCLES, cycles);
    low = last_present - b_cycle - 18;
    high = last_present - write_cycle + 1;
    check(cycles[31:20] == 0 && longint'(cycles) >= low && longint'(cycles) <= high,
          $sformatf("%s: PASS_CYCLES %0d agrees with the port count of %0d cycles from START to the last beat (allowed %0d to %0d)",
                    text, cycles, last_present - write_cycle, low, high));

    // Compare with the exact length of a pass without stalls
    groups = (case_length + lanes - 1) / lanes;
    exact = exact_pass_cycles();
    check(longint'(cycles) == longint'(exact),
          $sformatf("%s: PASS_CYCLES %0d is exactly %0d for L = %0d (G = %0d)", text, cycles, exact, case_length, groups));
  endtask

  task automatic do_run_pass(input string text, input int mode, input int state_after = FROZEN, input bit disturb = 1'b0);
    int     first;
    longint write_cycle;
    longint b_cycle;
    first = out_beats.size();
    ready_mode = mode;
    do_command(CMD_START, 0, OKAY, 1'b0);
    write_cycle = axi_write_core_cycle;
    b_cycle = axi_b_core_cycle;

    // Settings written during the pass must not reach it
    if (disturb) begin
      write_register(ADDR_LOOP_GAINS, next_random(rng_main));
      write_register(ADDR_SLIP, next_random(rng_main));
    end

    do_wait_beats(first + case_out_beats, pass_limit_ns(mode), text);
    check_frame_exact(text, first);
    do_wait_events(EV_PASS_DONE, 2000, text);
    do_settle_slips({"read as soon as PASS_DONE is seen after ", text}, SLIPS_NEW);
    do_expect_events(EV_PASS_DONE, {"after ", text});
    do_expect_status({"after ", text}, state_after);
    do_expect_no_more_beats(first + case_out_beats, text);
    if (mode == READY_ALWAYS) do_check_pass_cycles(text, write_cycle, b_cycle, out_present[first + case_out_beats - 1]);
    if (disturb) do_configure_case();
    ready_mode = READY_ALWAYS;
  endtask

  task automatic do_full_flow(input string text, input int mode);
    do_configure_case();
    do_capture_sector({text, " capture"});
    do_freeze_sector();
    do_load_soft({text, " soft load"});
    do_run_pass({text, " pass"}, mode);
  endtask

  // Wait until the output stream has been quiet for a while.
  task automatic do_wait_output_quiet(input string text);
    int quiet;
    longint deadline;
    quiet = 0;
    deadline = dec_cycle + 20000;
    while (quiet < 100) begin
      @(posedge clk_dec);
      quiet = (dec_out_valid || out_go) ? 0 : quiet + 1;
      if (dec_cycle > deadline) begin
        fail({text, ": the output stream does not go quiet"});
        break;
      end
    end
    #DRIVE_NS;
  endtask

  // Bring the block back to ARMED with nothing pending, whatever state it was left in.
  task automatic do_return_to_armed(input string text);
    logic [31:0] status;
    ready_mode = READY_ALWAYS;
    do_wait_output_quiet(text);
    do_read_status(status);
    if (status[2:0] == PASS) begin
      do_command(CMD_ABORT, 0);
      do_wait_output_quiet(text);
      do_read_status(status);
    end
    if (status[2:0] == HELD || status[2:0] == FROZEN) begin
      do_command(CMD_RELEASE, int'(status[15:8]));
      do_read_status(status);
    end
    check(status[2:0] == ARMED && status[5] == 1'b0, $sformatf("%s: back to ARMED with the output idle (STATUS 0x%08h)", text, status));
    last_tag = int'(status[23:16]);
    do_wait_soft_idle(4000, text);
    core_wait(16);
    read_register(ADDR_EVENTS, status);
    if (status != 0) write_register(ADDR_EVENTS, status);
  endtask

  // ---------------------------------------------------------------------
  // Step server

  // Steps run in one process, so that each is built once rather than at every call.
  typedef enum int {
    STEP_EXPECT_REGISTER,
    STEP_EXPECT_WRITE_RESPONSE,
    STEP_EXPECT_READ_RESPONSE,
    STEP_COMMAND,
    STEP_READ_STATUS,
    STEP_EXPECT_STATUS,
    STEP_WAIT_STATUS,
    STEP_WAIT_STATE,
    STEP_WAIT_EVENTS,
    STEP_EXPECT_EVENTS,
    STEP_SET_IRQ_ENABLE,
    STEP_CONFIGURE_CASE,
    STEP_WAIT_FRONT_END_IDLE,
    STEP_CAPTURE_SECTOR,
    STEP_FREEZE_SECTOR,
    STEP_RELEASE_SECTOR,
    STEP_WAIT_SOFT_IDLE,
    STEP_LOAD_SOFT,
    STEP_WAIT_BEATS,
    STEP_EXPECT_NO_MORE_BEATS,
    STEP_RUN_PASS,
    STEP_FULL_FLOW,
    STEP_WAIT_OUTPUT_QUIET,
    STEP_RETURN_TO_ARMED,
    STEP_CHECK_RESET_VALUES,
    STEP_TAKE_PENDING_RESPONSES,
    STEP_CHECK_AFTER_RESETS,
    STEP_SETTLE_SLIPS
  } step_t;

  bit          step_pending;
  step_t       step_op;
  logic [63:0] step_argument [6];
  string       step_text [2];
  real         step_real;
  logic [31:0] step_status;

  task automatic run_step(input step_t op);
    step_op = op;
    step_pending = 1'b1;
    wait (!step_pending);
  endtask

  task automatic serve_steps();
    forever begin
      wait (step_pending);
      case (step_op)
        STEP_EXPECT_REGISTER: do_expect_register(8'(step_argument[0]), 32'(step_argument[1]), step_text[0]);
        STEP_EXPECT_WRITE_RESPONSE: do_expect_write_response(8'(step_argument[0]), 32'(step_argument[1]), 4'(step_argument[2]), 2'(step_argument[3]), step_text[0]);
        STEP_EXPECT_READ_RESPONSE: do_expect_read_response(8'(step_argument[0]), 2'(step_argument[1]), step_text[0]);
        STEP_COMMAND: do_command(4'(step_argument[0]), int'(step_argument[1]), 2'(step_argument[2]), 1'(step_argument[3]));
        STEP_READ_STATUS: do_read_status(step_status);
        STEP_EXPECT_STATUS: do_expect_status(step_text[0], int'(step_argument[0]), 1'(step_argument[1]), 1'(step_argument[2]), 1'(step_argument[3]), 1'(step_argument[4]));
        STEP_WAIT_STATUS: do_wait_status(32'(step_argument[0]), 32'(step_argument[1]), int'(step_argument[2]), step_text[0]);
        STEP_WAIT_STATE: do_wait_state(int'(step_argument[0]), int'(step_argument[1]), step_text[0]);
        STEP_WAIT_EVENTS: do_wait_events(7'(step_argument[0]), int'(step_argument[1]), step_text[0]);
        STEP_EXPECT_EVENTS: do_expect_events(7'(step_argument[0]), step_text[0], 7'(step_argument[1]), 1'(step_argument[2]));
        STEP_SET_IRQ_ENABLE: do_set_irq_enable(7'(step_argument[0]));
        STEP_CONFIGURE_CASE: do_configure_case();
        STEP_WAIT_FRONT_END_IDLE: do_wait_front_end_idle();
        STEP_CAPTURE_SECTOR: do_capture_sector(step_text[0]);
        STEP_FREEZE_SECTOR: do_freeze_sector();
        STEP_RELEASE_SECTOR: do_release_sector(int'(step_argument[0]));
        STEP_WAIT_SOFT_IDLE: do_wait_soft_idle(int'(step_argument[0]), step_text[0]);
        STEP_LOAD_SOFT: do_load_soft(step_text[0]);
        STEP_WAIT_BEATS: do_wait_beats(int'(step_argument[0]), step_real, step_text[0]);
        STEP_EXPECT_NO_MORE_BEATS: do_expect_no_more_beats(int'(step_argument[0]), step_text[0]);
        STEP_RUN_PASS: do_run_pass(step_text[0], int'(step_argument[0]), int'(step_argument[1]), 1'(step_argument[2]));
        STEP_FULL_FLOW: do_full_flow(step_text[0], int'(step_argument[0]));
        STEP_WAIT_OUTPUT_QUIET: do_wait_output_quiet(step_text[0]);
        STEP_RETURN_TO_ARMED: do_return_to_armed(step_text[0]);
        STEP_CHECK_RESET_VALUES: do_check_reset_values(step_text[0]);
        STEP_TAKE_PENDING_RESPONSES: do_take_pending_responses(1'(step_argument[0]), 2'(step_argument[1]), 1'(step_argument[2]), 32'(step_argument[3]), step_text[0]);
        STEP_CHECK_AFTER_RESETS: do_check_after_resets(step_text[0], 1'(step_argument[0]), 1'(step_argument[1]), 1'(step_argument[2]), int'(step_argument[3]), int'(step_argument[4]), longint'(step_argument[5]));
        STEP_SETTLE_SLIPS: do_settle_slips(step_text[0], int'(step_argument[0]));
        default: fail("unknown step");
      endcase
      step_pending = 1'b0;
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string text = "");
    step_argument[0] = 64'(address);
    step_argument[1] = 64'(expected);
    step_text[0] = text;
    run_step(STEP_EXPECT_REGISTER);
  endtask

  task automatic expect_write_response(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                       input logic [1:0] expected, input string text);
    step_argument[0] = 64'(address);
    step_argument[1] = 64'(data);
    step_argument[2] = 64'(strobe);
    step_argument[3] = 64'(expected);
    step_text[0] = text;
    run_step(STEP_EXPECT_WRITE_RESPONSE);
  endtask

  task automatic expect_read_response(input logic [7:0] address, input logic [1:0] expected, input string text);
    step_argument[0] = 64'(address);
    step_argument[1] = 64'(expected);
    step_text[0] = text;
    run_step(STEP_EXPECT_READ_RESPONSE);
  endtask

  task automatic command(input logic [3:0] bits, input int tag, input logic [1:0] expected = OKAY, input bit settle = 1'b1);
    step_argument[0] = 64'(bits);
    step_argument[1] = 64'(tag);
    step_argument[2] = 64'(expected);
    step_argument[3] = 64'(settle);
    run_step(STEP_COMMAND);
  endtask

  task automatic read_status(output logic [31:0] status);
    run_step(STEP_READ_STATUS);
    status = step_status;
  endtask

  task automatic expect_status(input string text, input int state, input bit soft_full = 1'b0,
                               input bit start_pending = 1'b0, input bit out_busy = 1'b0, input bit load_active = 1'b0);
    step_text[0] = text;
    step_argument[0] = 64'(state);
    step_argument[1] = 64'(soft_full);
    step_argument[2] = 64'(start_pending);
    step_argument[3] = 64'(out_busy);
    step_argument[4] = 64'(load_active);
    run_step(STEP_EXPECT_STATUS);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit_cycles, input string text);
    step_argument[0] = 64'(mask);
    step_argument[1] = 64'(value);
    step_argument[2] = 64'(limit_cycles);
    step_text[0] = text;
    run_step(STEP_WAIT_STATUS);
  endtask

  task automatic wait_state(input int state, input int limit_cycles, input string text);
    step_argument[0] = 64'(state);
    step_argument[1] = 64'(limit_cycles);
    step_text[0] = text;
    run_step(STEP_WAIT_STATE);
  endtask

  task automatic wait_events(input logic [6:0] mask, input int limit_cycles, input string text);
    step_argument[0] = 64'(mask);
    step_argument[1] = 64'(limit_cycles);
    step_text[0] = text;
    run_step(STEP_WAIT_EVENTS);
  endtask

  task automatic expect_events(input logic [6:0] expected, input string text, input logic [6:0] optional = 7'h00,
                               input bit check_irq = 1'b1);
    step_argument[0] = 64'(expected);
    step_text[0] = text;
    step_argument[1] = 64'(optional);
    step_argument[2] = 64'(check_irq);
    run_step(STEP_EXPECT_EVENTS);
  endtask

  task automatic set_irq_enable(input logic [6:0] value);
    step_argument[0] = 64'(value);
    run_step(STEP_SET_IRQ_ENABLE);
  endtask

  task automatic configure_case();
    run_step(STEP_CONFIGURE_CASE);
  endtask

  task automatic wait_front_end_idle();
    run_step(STEP_WAIT_FRONT_END_IDLE);
  endtask

  task automatic capture_sector(input string text);
    step_text[0] = text;
    run_step(STEP_CAPTURE_SECTOR);
  endtask

  task automatic freeze_sector();
    run_step(STEP_FREEZE_SECTOR);
  endtask

  task automatic release_sector(input int state_after = ARMED);
    step_argument[0] = 64'(state_after);
    run_step(STEP_RELEASE_SECTOR);
  endtask

  task automatic wait_soft_idle(input int limit_cycles, input string text);
    step_argument[0] = 64'(limit_cycles);
    step_text[0] = text;
    run_step(STEP_WAIT_SOFT_IDLE);
  endtask

  task automatic load_soft(input string text);
    step_text[0] = text;
    run_step(STEP_LOAD_SOFT);
  endtask

  task automatic wait_beats(input int count, input real limit_ns, input string text);
    step_argument[0] = 64'(count);
    step_real = limit_ns;
    step_text[0] = text;
    run_step(STEP_WAIT_BEATS);
  endtask

  task automatic expect_no_more_beats(input int count, input string text);
    step_argument[0] = 64'(count);
    step_text[0] = text;
    run_step(STEP_EXPECT_NO_MORE_BEATS);
  endtask

  task automatic run_pass(input string text, input int mode, input int state_after = FROZEN, input bit disturb = 1'b0);
    step_text[0] = text;
    step_argument[0] = 64'(mode);
    step_argument[1] = 64'(state_after);
    step_argument[2] = 64'(disturb);
    run_step(STEP_RUN_PASS);
  endtask

  task automatic full_flow(input string text, input int mode);
    step_text[0] = text;
    step_argument[0] = 64'(mode);
    run_step(STEP_FULL_FLOW);
  endtask

  task automatic wait_output_quiet(input string text);
    step_text[0] = text;
    run_step(STEP_WAIT_OUTPUT_QUIET);
  endtask

  task automatic return_to_armed(input string text);
    step_text[0] = text;
    run_step(STEP_RETURN_TO_ARMED);
  endtask

  task automatic check_reset_values(input string text);
    step_text[0] = text;
    run_step(STEP_CHECK_RESET_VALUES);
  endtask

  task automatic take_pending_responses(input bit expect_b, input logic [1:0] b_expected,
                                        input bit expect_r, input logic [31:0] r_expected, input string text);
    step_argument[0] = 64'(expect_b);
    step_argument[1] = 64'(b_expected);
    step_argument[2] = 64'(expect_r);
    step_argument[3] = 64'(r_expected);
    step_text[0] = text;
    run_step(STEP_TAKE_PENDING_RESPONSES);
  endtask

  task automatic settle_slips(input string text, input int outcome);
    step_text[0] = text;
    step_argument[0] = 64'(outcome);
    run_step(STEP_SETTLE_SLIPS);
  endtask

  task automatic check_after_resets(input string text, input bit core, input bit cfg, input bit dec,
                                    input int activity, input int first, input longint reset_cycle);
    step_text[0] = text;
    step_argument[0] = 64'(core);
    step_argument[1] = 64'(cfg);
    step_argument[2] = 64'(dec);
    step_argument[3] = 64'(activity);
    step_argument[4] = 64'(first);
    step_argument[5] = 64'(reset_cycle);
    run_step(STEP_CHECK_AFTER_RESETS);
  endtask

  // ---------------------------------------------------------------------
  // Power-up and register reset values

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_dec_n = 1'b0;
    #(RESET_MIN_NS);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_dec_n = 1'b1;
    note("all resets released after the minimum 16 ns from the random start state");
    cfg_wait(6);
  endtask

  task automatic do_check_reset_values(input string text);
    logic [31:0] value;
    do_expect_register(ADDR_ID, 32'h4441_5452, text);
    do_expect_register(ADDR_CONTROL, 32'h0, text);
    do_expect_register(ADDR_STATUS, 32'h0, text);
    do_expect_register(ADDR_EVENTS, 32'h0, text);
    do_expect_register(ADDR_IRQ_ENABLE, 32'h0, text);
    do_expect_register(ADDR_SECTOR_LENGTH, 32'(FULL_LENGTH), text);
    do_expect_register(ADDR_LOOP_GAINS, 32'h0A04_0806, text);
    do_expect_register(ADDR_SLIP, 32'h0006_2000, text);
    do_expect_register(ADDR_PASS_CYCLES, 32'h0, text);
    do_expect_register(ADDR_LANES, 32'(lanes), text);
    do_expect_register(ADDR_CAPTURED, 32'h0, text);
    do_expect_register(ADDR_SLIPS, 32'h0, text);
    check(!cfg_irq && !dec_out_valid && !dec_soft_ready && !cfg_bvalid && !cfg_rvalid,
          $sformatf("outputs idle %s (irq %0b, out valid %0b, soft ready %0b)", text, cfg_irq, dec_out_valid, dec_soft_ready));
  endtask

  // Reset and use the register file in scan mode, with the functional clocks running or held low.
  task automatic do_scan_mode_access(input bit held);
    logic [1:0]  response;
    logic [31:0] value;
    logic [63:0] beat;
    bit          done;
    string       text;
    text = held ? "scan mode, functional clocks held low" : "scan mode, functional clocks running";
    note(text);

    // Enter scan mode and reset every domain on scan_clk
    @(posedge scan_clk);
    #DRIVE_NS;
    functional_clocks_held = held;
    scan_mode = 1'b1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_dec_n = 1'b0;
    repeat (20) @(posedge scan_clk);
    #DRIVE_NS;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_dec_n = 1'b1;
    repeat (8) @(posedge scan_clk);
    scan_watch = 1'b1;

    // Access the registers on scan_clk
    scan_access(1'b0, ADDR_ID, 32'h0, response, value);
    check(response == OKAY && value == 32'h4441_5452, $sformatf("%s: ID reads 0x%08h, answered %s", text, value, response_name(response)));
    scan_access(1'b0, ADDR_STATUS, 32'h0, response, value);
    check(response == OKAY && value == 32'h0, $sformatf("%s: STATUS reads 0x%08h, expected ARMED out of reset", text, value));
    scan_access(1'b1, ADDR_IRQ_ENABLE, 32'h55, response, value);
    check(response == OKAY, $sformatf("%s: write to IRQ_ENABLE answered %s", text, response_name(response)));
    scan_access(1'b0, ADDR_IRQ_ENABLE, 32'h0, response, value);
    check(response == OKAY && value == 32'h55, $sformatf("%s: IRQ_ENABLE reads 0x%08h, expected 0x00000055", text, value));
    scan_access(1'b1, ADDR_SECTOR_LENGTH, 32'h0, response, value);
    check(response == SLVERR, $sformatf("%s: length 0 answered %s, expected SLVERR", text, response_name(response)));
    scan_access(1'b0, ADDR_LANES, 32'h0, response, value);
    check(response == OKAY && value == 32'(lanes), $sformatf("%s: LANES reads %0d", text, value));

    // Capture a sector of one beat, which every domain must see once per scan_clk edge
    make_random_case(1, 0);
    scan_access(1'b1, ADDR_SECTOR_LENGTH, 32'(case_length), response, value);
    scan_access(1'b1, ADDR_LOOP_GAINS, case_gains, response, value);
    scan_access(1'b1, ADDR_SLIP, case_slip, response, value);
    @(posedge scan_clk);
    #DRIVE_NS;
    {fe_sector_end, fe_sector_start, fe_sample} = {2'b11, case_fe[0][23:0]};
    fe_valid = 1'b1;
    @(posedge scan_clk);
    #DRIVE_NS;
    fe_valid = 1'b0;
    for (int tries = 0; tries < 20; tries++) begin
      scan_access(1'b0, ADDR_STATUS, 32'h0, response, value);
      if (value[2:0] == HELD) break;
    end
    check(value == 32'h0001_0102, $sformatf("%s: STATUS 0x%08h after one beat with both markers, expected HELD, sector 1", text, value));

    // Freeze it, load one soft beat and run the pass
    scan_access(1'b1, ADDR_CONTROL, {16'h0, 8'd1, 4'h0, CMD_FREEZE}, response, value);
    dec_soft_valid = 1'b1;
    dec_soft_data = case_soft[0][63:0];
    done = 1'b0;
    for (int cycles = 0; cycles < 50 && !done; cycles++) begin
      #SAMPLE_NS;
      done = dec_soft_ready;
      @(posedge scan_clk);
      #DRIVE_NS;
    end
    dec_soft_valid = 1'b0;
    check(done, $sformatf("%s: the soft beat is taken", text));
    for (int tries = 0; tries < 20; tries++) begin
      scan_access(1'b0, ADDR_STATUS, 32'h0, response, value);
      if (value[3]) break;
    end
    scan_access(1'b1, ADDR_CONTROL, {28'h0, CMD_START}, response, value);
    dec_out_ready = 1'b1;
    done = 1'b0;
    for (int cycles = 0; cycles < 400 && !done; cycles++) begin
      #SAMPLE_NS;
      done = dec_out_valid;
      beat = dec_out_data;
      @(posedge scan_clk);
      #DRIVE_NS;
    end
    dec_out_ready = 1'b0;
    check(done && beat == case_out[0][63:0], $sformatf("%s: output beat %016h, expected %016h", text, beat, case_out[0][63:0]));
    scan_access(1'b0, ADDR_EVENTS, 32'h0, response, value);
    check(value == 32'(EV_CAPTURE_DONE | EV_LOAD_DONE | EV_PASS_DONE),
          $sformatf("%s: EVENTS 0x%02h, expected capture, load and pass done", text, value));
    scan_access(1'b0, ADDR_SLIPS, 32'h0, response, value);
    check(response == OKAY && value == 32'(model_slips_value()),
          $sformatf("%s: SLIPS %s, expected %s", text, slips_text(value), slips_text(32'(model_slips_value()))));
    repeat (2) @(posedge scan_clk);
    #DRIVE_NS;
    scan_watch = 1'b0;
    check(!dec_out_valid && cfg_irq, $sformatf("%s: output stream idle, cfg_irq high for the enabled events", text));

    // Leave scan mode and reset again on the functional clocks
    scan_mode = 1'b0;
    functional_clocks_held = 1'b0;
    pulse_resets(1'b1, 1'b1, 1'b1, 2.0 * RESET_MIN_NS);
    after_core_reset();
    after_cfg_reset();
    cfg_wait(6);
  endtask

  // ---------------------------------------------------------------------
  // Runs

  // Full-length workload pass
  task automatic run_workload();
    int          first;
    logic [31:0] cycles;
    longint      write_cycle;
    longint      b_cycle;
    longint      last_present;

    load_case("workload");
    set_irq_enable(7'h7F);
    configure_case();
    note("capture of the full-length sector");
    capture_sector("workload capture");
    freeze_sector();
    note("soft load of the full set");
    load_soft("workload soft load");

    note("pass with the decoder always ready");
    ready_mode = READY_ALWAYS;
    first = out_beats.size();
    command(CMD_START, 0, OKAY, 1'b0);
    write_cycle = axi_write_core_cycle;
    b_cycle = axi_b_core_cycle;
    wait_beats(first + case_out_beats, pass_limit_ns(READY_ALWAYS), "workload pass");
    check_frame_exact("workload pass", first);
    last_present = out_present[first + case_out_beats - 1];
    wait_events(EV_PASS_DONE, 2000, "workload pass");
    settle_slips("read as soon as PASS_DONE is seen after the workload pass", SLIPS_NEW);
    expect_events(EV_PASS_DONE, "after the workload pass");
    expect_status("after the workload pass", FROZEN);
    expect_no_more_beats(first + case_out_beats, "workload pass");

    read_register(ADDR_PASS_CYCLES, cycles);
    note($sformatf("START write performed at clk_core cycle %0d, B taken at %0d, last beat at the port at %0d",
                   write_cycle, b_cycle, last_present));
    $display("FIGURE pass_cycles %0d", cycles[19:0]);
    do_check_pass_cycles("workload pass", write_cycle, b_cycle, last_present);
    check(longint'(cycles) * lanes <= FULL_LENGTH + 184 * lanes,
          $sformatf("PASS_CYCLES %0d within 36864/P + 184 = %0.1f", cycles, FULL_LENGTH / real'(lanes) + 184.0));
  endtask

  // Decoder stalls
  task automatic run_stalls();
    string names [2];
    int    modes [2];
    int    first;
    int    second;
    int    differ;
    string text;
    int    threshold;
    logic [31:0] status;

    names[0] = "offset";
    names[1] = "slip";
    modes[0] = (seed % 2 == 1) ? READY_RANDOM : READY_STALLS;
    modes[1] = (seed % 2 == 1) ? READY_STALLS : READY_RANDOM;
    set_irq_enable(7'(next_random(rng_main)));
    for (int c = 0; c < 2; c++) begin
      load_case(names[c]);
      configure_case();
      fe_gaps = 1'b1;
      capture_sector({names[c], " capture with fe_valid gaps"});
      fe_gaps = 1'b0;
      freeze_sector();
      soft_gaps = 1'b1;

      load_soft({names[c], " soft load with valid gaps"});
      first = out_beats.size();
      run_pass($sformatf("%s pass with ready pattern %0d", names[c], modes[0]), modes[0]);

      load_soft({names[c], " second soft load"});
      second = out_beats.size();
      run_pass({names[c], " pass with ready always high"}, READY_ALWAYS);
      differ = 0;
      for (int i = 0; i < case_out_beats; i++) if (out_beats[first + i] != out_beats[second + i]) differ++;
      check(differ == 0, $sformatf("%s: stalled and unstalled passes agree bit for bit (%0d beats differ)", names[c], differ));

      load_soft({names[c], " third soft load"});
      run_pass($sformatf("%s pass with ready pattern %0d and settings written during it", names[c], modes[1]), modes[1], FROZEN, 1'b1);

      load_soft({names[c], " fourth soft load"});
      run_pass({names[c], " pass with one beat taken every second cycle"}, READY_ALTERNATE);
      soft_gaps = 1'b0;

      // A load that meets START is used by that pass or kept for the next, and the frames are the same either way.
      if (c == 1) begin
        for (int offset = -4; offset < 8; offset++) begin
          text = $sformatf("%s load offered %0d clk_dec cycles after START", names[c], offset);
          note(text);
          load_soft({text, ": first load"});
          first = out_beats.size();
          if (offset < 0) begin
            push_load();
            dec_wait(-offset);
            command(CMD_START, 0, OKAY, 1'b0);
          end else begin
            command(CMD_START, 0, OKAY, 1'b0);
            dec_wait(offset);
            push_load();
          end
          wait_beats(first + case_out_beats, pass_limit_ns(READY_ALWAYS), text);
          check_frame_exact(text, first);
          wait_soft_idle(case_soft_beats * 4 + 400, text);
          wait_events(EV_PASS_DONE | EV_LOAD_DONE, 2000, text);
          settle_slips({"after ", text}, SLIPS_NEW);
          expect_events(EV_PASS_DONE | EV_LOAD_DONE, {"after ", text});
          read_status(status);
          note($sformatf("%s: the load was %s", text, choose(status[3], "kept for the next pass", "used by this pass")));
          if (!status[3]) load_soft({text, ": load for the next pass"});
          run_pass({text, ": next pass"}, READY_ALWAYS);
        end
      end
      release_sector();
    end

    // Zero decisions hold every error and the slip sum at zero, so that no threshold may give a slip. Each seed
    // takes one half of the binary edges.
    note("slip thresholds at binary edges, with every decision zero");
    make_random_case(16 * lanes + 1, 0, 1'b1);
    configure_case();
    capture_sector({case_name, " capture"});
    freeze_sector();
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      threshold = (seed % 2 == 1) ? (1 << bit_index) >> 1 : (2 << bit_index) - 1;
      case_slip = {1'b1, 11'h0, 4'(random_below(16)), 16'(threshold)};
      write_register(ADDR_SLIP, case_slip);
      model_case_frame();
      text = $sformatf("pass with every decision zero, THRESHOLD %0d and LEAK %0d", threshold, case_slip[19:16]);
      push_load();
      first = out_beats.size();
      ready_mode = READY_RANDOM;
      command(CMD_START, 0, OKAY, 1'b0);
      wait_beats(first + case_out_beats, pass_limit_ns(READY_RANDOM), text);
      check_frame_exact(text, first);
      check(model_slips == 0, $sformatf("%s: the bench model slips %0d times", text, model_slips));

      // Clear PASS_DONE between the passes, so that each one is seen before its SLIPS is read
      wait_events(EV_PASS_DONE, 2000, text);
      settle_slips({"after ", text}, SLIPS_NEW);
      if (bit_index < 15) write_register(ADDR_EVENTS, {25'h0, EV_PASS_DONE});
    end
    ready_mode = READY_ALWAYS;
    wait_events(EV_PASS_DONE, 2000, "threshold passes");
    expect_events(EV_PASS_DONE | EV_LOAD_DONE, "after the threshold passes");
    expect_status("after the threshold passes", FROZEN);
    release_sector();

    // THRESHOLD 0 with LEAK 0 slips on nearly every group, about as often each way
    note("a pass with THRESHOLD 0, long enough to saturate both slip counts");
    make_random_case(3200, 0);
    case_gains = 32'h0A04_0806;
    case_slip = 32'h8000_0000;
    model_case_frame();
    check(model_deleted > SLIP_COUNT_LIMIT && model_inserted > SLIP_COUNT_LIMIT,
          $sformatf("the bench model deletes %0d and inserts %0d outputs, both over 255", model_deleted, model_inserted));
    configure_case();
    capture_sector({case_name, " capture"});
    freeze_sector();
    load_soft({case_name, " soft load"});
    run_pass("pass with THRESHOLD 0", modes[0]);
    check(slips_now == 16'hFFFF, $sformatf("SLIPS saturates at 255 both ways (%s)", slips_text({16'h0, slips_now})));
    release_sector();
  endtask

  // Sector markers
  task automatic run_markers();
    int expected;
    int tolerance;
    int lengths [6];
    int offsets [6];
    int first;
    int tag;
    int count;

    load_case("tiny");
    set_irq_enable(EV_CAPTURE_ERROR | EV_CAPTURE_DONE);
    configure_case();
    expected = expected_beat_count(case_length);
    tolerance = beat_tolerance(case_length);

    note("end marker on beat B - T - 1");
    push_beats(0, expected - tolerance - 1, 0, expected - tolerance - 2);
    wait_front_end_idle();
    expect_events(EV_CAPTURE_ERROR, "after an end marker before B - T");
    expect_status("after an early end marker", ARMED);

    note("no end marker up to beat B + T");
    push_beats(0, expected + tolerance, 0, -1);
    wait_front_end_idle();
    expect_events(EV_CAPTURE_ERROR, "when beat B + T has no end marker");
    expect_status("after a missing end marker", ARMED);
    push_beats(expected + tolerance, 3, -1, expected + tolerance + 1);
    wait_front_end_idle();
    expect_events(7'h00, "after beats and an end marker past B + T");
    expect_status("after beats past B + T", ARMED);

    note("start marker inside a sector restarts the capture");
    for (int i = 0; i < 5; i++) fe_queue.push_back({1'b0, i == 0, 24'(next_random(rng_main))});
    last_tag = (last_tag + 1) % 256;
    capture_sector("capture restarted inside a sector");
    freeze_sector();
    load_soft("soft load for the restarted sector");
    run_pass("pass of the restarted sector", READY_RANDOM);
    release_sector();

    // Ends within the tolerance, compared with the bench model at both sector ends
    lengths[0] = 1;                offsets[0] = 0;
    lengths[1] = 3;                offsets[1] = 1;
    lengths[2] = 13 * lanes + 1;   offsets[2] = -1;
    lengths[3] = 13 * lanes - 1;   offsets[3] = 1;
    lengths[4] = 9 + random_below(60 * lanes); offsets[4] = -1;
    lengths[5] = 2 + random_below(60 * lanes); offsets[5] = 0;
    for (int i = 0; i < 6; i++) begin
      make_random_case(lengths[i], offsets[i]);
      configure_case();
      fe_gaps = (i % 2 == 1);
      capture_sector({case_name, " capture"});
      freeze_sector();
      load_soft({case_name, " soft load"});
      run_pass({case_name, " pass"}, READY_RANDOM);

      // Repeat the pass with the decoder always ready, so that PASS_CYCLES is checked at this length
      load_soft({case_name, " second soft load"});
      run_pass({case_name, " pass with ready always high"}, READY_ALWAYS);
      release_sector();
    end
    fe_gaps = 1'b0;

    note("late end marker within the tolerance, and a sector arriving during the pass");
    load_case("offset");
    configure_case();
    fe_gaps = 1'b1;
    capture_sector("offset capture");
    fe_gaps = 1'b0;
    freeze_sector();
    load_soft("offset soft load");
    first = out_beats.size();
    ready_mode = READY_RANDOM;
    tag = stored_tag;
    command(CMD_START, 0, OKAY, 1'b0);
    core_wait(8);
    for (int i = 0; i < 200; i++) fe_queue.push_back({i == 199, i == 0, 24'(next_random(rng_main))});
    last_tag = (last_tag + 1) % 256;
    wait_beats(first + case_out_beats, pass_limit_ns(READY_RANDOM), "offset pass");
    check_frame_exact("offset pass with a sector arriving", first);
    wait_front_end_idle();
    wait_events(EV_PASS_DONE, 2000, "offset pass");
    settle_slips("after the offset pass with a sector arriving", SLIPS_NEW);
    expect_events(EV_PASS_DONE, "after a sector arrived during the pass");
    check(stored_tag == tag, "stored tag kept");
    expect_status("after a sector arrived during the pass", FROZEN);
    ready_mode = READY_ALWAYS;
    release_sector();

    note("SECTOR_LENGTH written during a capture");
    load_case("saturate");
    configure_case();
    push_beats(0, 20, 0, -1);
    wait_front_end_idle();
    expect_status("in the middle of a capture", CAPTURE);
    write_register(ADDR_SECTOR_LENGTH, 32'd37);
    tag = last_tag;
    push_beats(20, case_beats - 20, -1, case_beats - 1);
    wait_front_end_idle();
    wait_state(HELD, 400, "capture with SECTOR_LENGTH changed");
    stored_tag = tag;
    expect_register(ADDR_CAPTURED, 32'(case_samples), "(length copied at the start beat)");
    expect_events(EV_CAPTURE_DONE, "capture with SECTOR_LENGTH changed");
    freeze_sector();
    load_soft("saturate soft load");
    run_pass("saturate pass with SECTOR_LENGTH since changed", READY_ALWAYS);
    write_register(ADDR_SECTOR_LENGTH, 32'(case_length));
    release_sector();

    note("tolerance edges on a sector of 281 beats");
    expected = expected_beat_count(case_length);
    tolerance = beat_tolerance(case_length);
    push_beats(0, expected - tolerance - 1, 0, expected - tolerance - 2);
    wait_front_end_idle();
    expect_events(EV_CAPTURE_ERROR, "end marker on beat B - T - 1");
    expect_status("after an end marker on beat B - T - 1", ARMED);
    for (int side = 0; side < 2; side++) begin
      count = (side == 0) ? expected - tolerance : expected + tolerance;
      push_beats(0, count, 0, count - 1);
      tag = last_tag;
      wait_front_end_idle();
      wait_state(HELD, 400, $sformatf("end marker on beat %0d", count));
      stored_tag = tag;
      expect_register(ADDR_CAPTURED, 32'(4 * count), $sformatf("(end marker on beat %0d of %0d expected)", count, expected));
      expect_events(EV_CAPTURE_DONE, $sformatf("end marker on beat %0d", count));
      release_sector();
    end
    push_beats(0, expected + tolerance + 2, 0, expected + tolerance);
    wait_front_end_idle();
    expect_events(EV_CAPTURE_ERROR, "end marker on beat B + T + 1");
    expect_status("after an end marker on beat B + T + 1", ARMED);
  endtask

  // Commands in every state
  task automatic run_commands();
    int first;
    int taken;

    load_case("tiny");
    configure_case();
    set_irq_enable(EV_CMD_REJECTED | EV_PASS_DONE | EV_LOAD_ERROR);

    note("commands in ARMED");
    command(CMD_RELEASE, 0);
    expect_events(EV_CMD_REJECTED, "RELEASE in ARMED");
    command(CMD_FREEZE, 0);
    expect_events(EV_CMD_REJECTED, "FREEZE in ARMED");
    command(CMD_START, 0);
    expect_events(EV_CMD_REJECTED, "START in ARMED");
    command(CMD_ABORT, 0);
    expect_events(7'h00, "ABORT in ARMED");
    expect_status("after commands in ARMED", ARMED);

    note("commands in CAPTURE");
    push_beats(0, 4, 0, -1);
    wait_front_end_idle();
    expect_status("in the middle of a capture", CAPTURE);
    command(CMD_RELEASE, last_tag);
    expect_events(EV_CMD_REJECTED, "RELEASE in CAPTURE");
    command(CMD_FREEZE, last_tag);
    expect_events(EV_CMD_REJECTED, "FREEZE in CAPTURE");
    command(CMD_START, 0);
    expect_events(EV_CMD_REJECTED, "START in CAPTURE");
    command(CMD_ABORT, 0);
    expect_events(7'h00, "ABORT in CAPTURE");
    expect_status("after commands in CAPTURE", CAPTURE);
    push_beats(4, case_beats - 4, -1, case_beats - 1);
    wait_front_end_idle();
    wait_state(HELD, 400, "capture resumed after commands");
    stored_tag = last_tag;
    expect_events(EV_CAPTURE_DONE, "capture resumed after commands");

    note("commands in HELD");
    command(CMD_START, 0);
    expect_events(EV_CMD_REJECTED, "START in HELD");
    command(CMD_ABORT, 0);
    expect_events(7'h00, "ABORT in HELD");
    command(CMD_FREEZE, stored_tag + 1);
    expect_events(EV_CMD_REJECTED, "FREEZE with a wrong tag in HELD");
    command(CMD_RELEASE, (stored_tag + 255) % 256);
    expect_events(EV_CMD_REJECTED, "RELEASE with a wrong tag in HELD");
    expect_write_response(ADDR_CONTROL, {16'h0, 8'(stored_tag), 4'h0, CMD_RELEASE | CMD_FREEZE}, 4'hF, SLVERR,
                          "(RELEASE with FREEZE)");
    core_wait(12);
    expect_events(7'h00, "RELEASE with FREEZE has no effect");
    expect_status("after rejected commands in HELD", HELD);
    push_start_beat();
    wait_front_end_idle();
    expect_status("after a start beat in HELD", HELD);
    command(CMD_FREEZE, last_tag);
    expect_events(EV_CMD_REJECTED, "FREEZE with the last tag instead of the stored one");
    command(CMD_FREEZE, stored_tag);
    expect_events(7'h00, "FREEZE in HELD");
    expect_status("after FREEZE in HELD", FROZEN);

    note("commands in FROZEN");
    command(CMD_FREEZE, stored_tag + 1);
    expect_events(EV_CMD_REJECTED, "FREEZE with a wrong tag in FROZEN");
    command(CMD_RELEASE, stored_tag + 1);
    expect_events(EV_CMD_REJECTED, "RELEASE with a wrong tag in FROZEN");
    expect_status("after rejected commands in FROZEN", FROZEN);
    load_soft("soft load in FROZEN");
    command(CMD_FREEZE, stored_tag);
    expect_status("after FREEZE in FROZEN, which clears the soft set", FROZEN);
    first = out_beats.size();
    command(CMD_START, 0);
    expect_status("after START with no soft set", FROZEN, 1'b0, 1'b1);
    core_wait(400);
    expect_status("START still waits for a soft set", FROZEN, 1'b0, 1'b1);
    command(CMD_ABORT, 0);
    expect_status("after ABORT in FROZEN, which clears the pending START", FROZEN);
    load_soft("soft load with no START pending");
    core_wait(300);
    check(out_beats.size() == first, "no pass without START");
    expect_status("soft set stored, no START", FROZEN, 1'b1);
    run_pass("pass after START", READY_ALWAYS);

    note("second START without a new soft load");
    first = out_beats.size();
    command(CMD_START, 0);
    core_wait(500);
    check(out_beats.size() == first, "second START waits for a new soft load");
    expect_status("second START pending", FROZEN, 1'b0, 1'b1);
    push_load();
    wait_beats(first + case_out_beats, pass_limit_ns(READY_ALWAYS), "pass after the new load");
    check_frame_exact("pass after the new load", first);
    wait_events(EV_PASS_DONE, 2000, "pass after the new load");
    settle_slips("after the pass that waited for its load", SLIPS_NEW);
    expect_events(EV_LOAD_DONE | EV_PASS_DONE, "after the pass that waited for its load");
    expect_status("after the pass that waited for its load", FROZEN);
    expect_no_more_beats(first + case_out_beats, "pass after the new load");

    note("several commands in one write");
    command(CMD_ABORT | CMD_START, 0);
    expect_status("after ABORT with START in FROZEN", FROZEN, 1'b0, 1'b1);
    command(CMD_RELEASE | CMD_START, stored_tag);
    expect_events(EV_CMD_REJECTED, "RELEASE with START in FROZEN: START comes after RELEASE");
    expect_status("after RELEASE with START", ARMED);
    capture_sector("capture for FREEZE with START");
    command(CMD_FREEZE | CMD_START, stored_tag);
    expect_events(7'h00, "FREEZE with START in HELD");
    expect_status("after FREEZE with START in HELD", FROZEN, 1'b0, 1'b1);
    command(CMD_RELEASE, stored_tag);
    expect_status("after RELEASE in FROZEN, which drops the pending START", ARMED);
    capture_sector("capture after the dropped START");
    freeze_sector();
    first = out_beats.size();
    load_soft("soft load after the dropped START");
    core_wait(300);
    check(out_beats.size() == first, "the dropped START starts no pass");
    run_pass("pass after the dropped START", READY_ALWAYS);
    release_sector();

    note("commands during a pass");
    load_case("saturate");
    configure_case();
    capture_sector("saturate capture");
    freeze_sector();
    load_soft("saturate soft load");
    first = out_beats.size();
    ready_mode = READY_LOW;
    command(CMD_START, 0, OKAY, 1'b0);
    wait_state(PASS, 100, "pass held by the decoder");
    core_wait(400);
    expect_status("during a pass held by the decoder", PASS, 1'b0, 1'b0, 1'b1);
    command(CMD_START, 0);
    expect_events(EV_CMD_REJECTED, "START in PASS");
    command(CMD_FREEZE, stored_tag + 1);
    expect_events(EV_CMD_REJECTED, "FREEZE with a wrong tag in PASS");
    command(CMD_RELEASE, stored_tag + 1);
    expect_events(EV_CMD_REJECTED, "RELEASE with a wrong tag in PASS");
    command(CMD_FREEZE, stored_tag);
    expect_events(7'h00, "FREEZE in PASS");
    command(CMD_RELEASE, stored_tag);
    expect_events(7'h00, "RELEASE in PASS");
    expect_status("pass continues after RELEASE", PASS, 1'b0, 1'b0, 1'b1);
    ready_mode = READY_ALWAYS;
    wait_beats(first + case_out_beats, pass_limit_ns(READY_ALWAYS), "saturate pass");
    check_frame_exact("saturate pass with commands", first);
    wait_events(EV_PASS_DONE, 2000, "saturate pass");
    settle_slips("after the saturate pass with commands", SLIPS_NEW);
    expect_events(EV_PASS_DONE, "after the saturate pass");
    expect_status("RELEASE taken at the end of the pass", ARMED);

    note("a soft set left from one sector is not used for the next");
    load_case("tiny");
    configure_case();
    capture_sector("sector A capture");
    freeze_sector();
    load_soft("sector A soft load");
    release_sector();
    make_random_case(13 * lanes - 3, 0);
    configure_case();
    capture_sector("sector B capture");
    command(CMD_FREEZE | CMD_START, stored_tag);
    first = out_beats.size();
    core_wait(600);
    check(out_beats.size() == first, "FREEZE with START and no new load starts no pass");
    expect_status("FREEZE with START, no load", FROZEN, 1'b0, 1'b1);
    push_load();
    wait_beats(first + case_out_beats, pass_limit_ns(READY_ALWAYS), "sector B pass");
    check_frame_exact("sector B pass after its own load", first);
    wait_events(EV_PASS_DONE, 2000, "sector B pass");
    settle_slips("after the sector B pass", SLIPS_NEW);
    expect_events(EV_LOAD_DONE | EV_PASS_DONE, "after the sector B pass");
    release_sector();

    note("a soft load offered before FREEZE waits for it");
    make_random_case(13 * lanes - 5, 1);
    configure_case();
    capture_sector("capture for the early load");
    taken = soft_taken;
    push_load();
    dec_wait(400);
    check(soft_taken == taken && !dec_soft_ready, "no soft beat taken in HELD");
    command(CMD_FREEZE, stored_tag, OKAY, 1'b0);
    wait_soft_idle(400, "early load");
    wait_status(32'h8, 32'h8, 400, "early load");
    expect_events(EV_LOAD_DONE, "after the early load");
    run_pass("pass with the early load", READY_RANDOM);

    note("soft loads with a misplaced last mark");
    taken = soft_taken;
    soft_queue.push_back(case_soft[0][63:0] | 64'h8000_0000_0000_0000);
    wait_soft_idle(400, "load ended on beat 1");
    expect_events(EV_LOAD_ERROR, "last mark before beat K");
    expect_status("after a short load", FROZEN);
    for (int i = 0; i < case_soft_beats + 2; i++)
      soft_queue.push_back(i == case_soft_beats + 1 ? case_soft[i % case_soft_beats][63:0] | 64'h8000_0000_0000_0000
                                                    : case_soft[i % case_soft_beats][63:0] & 64'h7FFF_FFFF_FFFF_FFFF);
    wait_soft_idle(400, "load without a last mark on beat K");
    check(soft_taken - taken == case_soft_beats + 3, $sformatf("the rest of a failed load is taken (%0d beats)", soft_taken - taken));
    expect_events(EV_LOAD_ERROR, "no last mark on beat K");
    expect_status("after a failed load", FROZEN);
    soft_queue.push_back(case_soft[0][63:0]);
    wait_soft_idle(400, "first beat of a load");
    expect_status("in the middle of a load", FROZEN, 1'b0, 1'b0, 1'b0, 1'b1);
    for (int i = 1; i < case_soft_beats; i++) soft_queue.push_back(case_soft[i][63:0]);
    wait_soft_idle(400, "rest of the load");
    wait_status(32'h8, 32'h8, 400, "load after failed loads");
    expect_events(EV_LOAD_DONE, "load after failed loads");
    run_pass("pass after failed loads", READY_ALWAYS);

    note("RELEASE in the middle of a load");
    taken = soft_taken;
    soft_queue.push_back(case_soft[0][63:0]);
    wait_soft_idle(400, "first beat before RELEASE");
    release_sector();
    for (int i = 1; i < case_soft_beats; i++) soft_queue.push_back(case_soft[i][63:0]);
    wait_soft_idle(400, "rest of the released load");
    check(soft_taken - taken == case_soft_beats, "the rest of the released load is taken and dropped");
    expect_events(7'h00, "after the released load");
    expect_status("after the released load", ARMED);
    capture_sector("capture after the released load");
    freeze_sector();
    load_soft("load after the released load");
    run_pass("pass after the released load", READY_ALWAYS);

    note("sector number wraps from 255 to 0");
    while (last_tag != 255) push_start_beat();
    wait_front_end_idle();
    expect_status("after start beats up to tag 255", FROZEN);
    release_sector();
    capture_sector("capture numbered 0");
    check(stored_tag == 0, "the sector after 255 is numbered 0");
    freeze_sector();
    release_sector();

    note("an event during rst_cfg_n is reported after it");
    push_beats(0, case_beats - 1, 0, -1);
    wait_front_end_idle();
    start_resets(1'b0, 1'b1, 1'b0, 60.0);
    #5.0;
    push_beats(case_beats - 1, 1, -1, case_beats - 1);
    wait_resets_released();
    after_cfg_reset();
    wait_state(HELD, 400, "capture that ended during rst_cfg_n");
    stored_tag = last_tag;
    expect_events(EV_CAPTURE_DONE, "after rst_cfg_n, for a capture that ended during it");
    expect_register(ADDR_SECTOR_LENGTH, 32'(FULL_LENGTH), "after rst_cfg_n");
    expect_register(ADDR_LOOP_GAINS, 32'h0A04_0806, "after rst_cfg_n");
    expect_register(ADDR_SLIP, 32'h0006_2000, "after rst_cfg_n");
    settle_slips("through rst_cfg_n", SLIPS_KEPT);
    configure_case();
    freeze_sector();
    load_soft("load after rst_cfg_n");
    run_pass("pass after rst_cfg_n", READY_ALWAYS);
  endtask

  // ABORT and clk_core reset during a frame
  task automatic run_abort();
    int          first;
    int          taken;
    int          span;
    int          delay;
    longint      abort_cycle;
    longint      b_cycle;
    logic [31:0] cycles;
    logic [31:0] events;
    logic [63:0] presented;
    string       text;

    load_case("slip");
    configure_case();
    set_irq_enable(EV_PASS_ABORTED | EV_PASS_DONE);
    capture_sector("slip capture");
    freeze_sector();
    load_soft("slip soft load");
    run_pass("reference pass", READY_ALWAYS);
    read_register(ADDR_PASS_CYCLES, cycles);
    check(cycles != 0, $sformatf("PASS_CYCLES %0d after a complete pass", cycles));

    // The aborted passes below run with a SLIP setting whose counts differ in both fields, so that a write of SLIPS
    // by an aborted pass cannot go unseen.
    note("ABORT while a beat is presented with dec_out_ready low");
    use_slip_setting(32'h8006_0800);
    check(model_slips_value() != slips_now, "the pass to be aborted would change SLIPS");
    load_soft("soft load before ABORT");
    first = out_beats.size();
    ready_mode = READY_LOW;
    command(CMD_START, 0, OKAY, 1'b0);
    core_wait(400);
    expect_status("pass held by the decoder", PASS, 1'b0, 1'b0, 1'b1);
    check(dec_out_valid, "a beat is presented");
    presented = dec_out_data;
    command(CMD_ABORT, 0, OKAY, 1'b0);
    abort_cycle = axi_b_core_cycle;
    wait_events(EV_PASS_ABORTED, 200, "ABORT");
    expect_events(EV_PASS_ABORTED, "after ABORT");
    expect_status("after ABORT with the frame unfinished", FROZEN, 1'b0, 1'b0, 1'b1);
    dec_wait(200);
    check(dec_out_valid && dec_out_data == presented && out_beats.size() == first, "the presented beat holds while ready is low");
    expect_register(ADDR_PASS_CYCLES, cycles, "(unchanged by the aborted pass)");
    settle_slips("after ABORT", SLIPS_KEPT);
    use_slip_setting(case_cfg[2][31:0]);

    note("START waits until the aborted frame is complete");
    push_load();
    wait_soft_idle(case_soft_beats * 4 + 400, "soft load with the frame unfinished");
    wait_status(32'h8, 32'h8, 400, "soft load with the frame unfinished");
    expect_events(EV_LOAD_DONE, "after the load with the frame unfinished");
    command(CMD_START, 0);
    core_wait(300);
    expect_status("START waits for the frame", FROZEN, 1'b1, 1'b1, 1'b1);
    check(out_beats.size() == first, "no beat taken while ready is low");
    ready_mode = READY_RANDOM;
    wait_beats(first + 2 * case_out_beats, 2.0 * pass_limit_ns(READY_RANDOM), "aborted frame and the next");
    check_frame_aborted("frame after ABORT", first, abort_cycle);
    check_frame_exact("pass that waited for the aborted frame", first + case_out_beats);
    wait_events(EV_PASS_DONE, 2000, "pass after the aborted one");
    settle_slips("after the pass that waited for the aborted frame", SLIPS_NEW);
    expect_events(EV_PASS_DONE, "after the pass that waited for the aborted frame");
    expect_no_more_beats(first + 2 * case_out_beats, "aborted frame and the next");
    expect_status("after the pass that waited for the aborted frame", FROZEN);

    note("ABORT then START at once, with the next load offered during the pass");
    load_soft("soft load before the second ABORT");
    first = out_beats.size();
    ready_mode = READY_RANDOM;
    command(CMD_START, 0, OKAY, 1'b0);
    core_wait(40);
    taken = soft_taken;
    push_load();
    core_wait(150);
    check(soft_taken == taken, "no soft beat taken during the pass");
    command(CMD_ABORT, 0, OKAY, 1'b0);
    abort_cycle = axi_b_core_cycle;
    command(CMD_START, 0, OKAY, 1'b0);
    wait_beats(first + 2 * case_out_beats, 2.0 * pass_limit_ns(READY_RANDOM), "aborted frame and the next");
    check_frame_aborted("frame ended by ABORT", first, abort_cycle);
    check_frame_exact("next frame after ABORT and START", first + case_out_beats);
    wait_events(EV_PASS_DONE, 2000, "pass after ABORT and START");
    settle_slips("after ABORT, START and the next pass", SLIPS_NEW);
    expect_events(EV_PASS_ABORTED | EV_LOAD_DONE | EV_PASS_DONE, "after ABORT, START and the next pass");
    expect_no_more_beats(first + 2 * case_out_beats, "ABORT then START");

    note("ABORT with START in one write during a pass");
    load_soft("soft load before ABORT with START");
    first = out_beats.size();
    command(CMD_START, 0, OKAY, 1'b0);
    core_wait(60);
    command(CMD_ABORT | CMD_START, 0, OKAY, 1'b0);
    abort_cycle = axi_b_core_cycle;
    core_wait(12);
    expect_status("after ABORT with START", FROZEN, 1'b0, 1'b1, 1'b1);
    push_load();
    wait_beats(first + 2 * case_out_beats, 2.0 * pass_limit_ns(READY_RANDOM), "ABORT with START");
    check_frame_aborted("frame ended by ABORT with START", first, abort_cycle);
    check_frame_exact("frame started by ABORT with START", first + case_out_beats);
    wait_events(EV_PASS_DONE, 2000, "pass after ABORT with START");
    settle_slips("after ABORT with START and the next pass", SLIPS_NEW);
    expect_events(EV_PASS_ABORTED | EV_LOAD_DONE | EV_PASS_DONE, "after ABORT with START");

    note("RELEASE during a pass, then ABORT");
    use_slip_setting(32'h8006_0800);
    load_soft("soft load before RELEASE and ABORT");
    first = out_beats.size();
    ready_mode = READY_LOW;
    command(CMD_START, 0, OKAY, 1'b0);
    core_wait(300);
    command(CMD_RELEASE, stored_tag);
    command(CMD_ABORT, 0, OKAY, 1'b0);
    abort_cycle = axi_b_core_cycle;
    wait_events(EV_PASS_ABORTED, 200, "ABORT after RELEASE");
    settle_slips("after RELEASE and ABORT", SLIPS_KEPT);
    use_slip_setting(case_cfg[2][31:0]);
    expect_events(EV_PASS_ABORTED, "after RELEASE and ABORT");
    expect_status("RELEASE taken when ABORT ends the pass", ARMED, 1'b0, 1'b0, 1'b1);
    ready_mode = READY_ALWAYS;
    wait_beats(first + case_out_beats, pass_limit_ns(READY_ALWAYS), "frame after RELEASE and ABORT");
    check_frame_aborted("frame after RELEASE and ABORT", first, abort_cycle);
    expect_no_more_beats(first + case_out_beats, "frame after RELEASE and ABORT");
    expect_status("after the frame", ARMED);

    note("rst_core_n alone while a beat is presented with dec_out_ready low, then a new pass at once");
    capture_sector("slip capture before rst_core_n");
    freeze_sector();
    load_soft("soft load before rst_core_n");
    first = out_beats.size();
    ready_mode = READY_LOW;
    command(CMD_START, 0, OKAY, 1'b0);
    core_wait(400);
    check(dec_out_valid, "a beat is presented before rst_core_n");
    presented = dec_out_data;
    abort_cycle = core_cycle;
    start_resets(1'b1, 1'b0, 1'b0, 60.0);
    cfg_wait(8);
    expect_register(ADDR_STATUS, 32'h0000_0040, "during rst_core_n");
    expect_register(ADDR_CAPTURED, 32'h0, "during rst_core_n, with no sector held");
    expect_register(ADDR_SLIPS, 32'h0, "during rst_core_n");
    expect_register(ADDR_PASS_CYCLES, 32'h0, "during rst_core_n");
    expect_write_response(ADDR_CONTROL, {16'h0, 8'(stored_tag), 4'h0, CMD_START}, 4'hF, SLVERR, "during rst_core_n");
    wait_resets_released();
    after_core_reset();
    core_wait(20);
    check(dec_out_valid && dec_out_data == presented && out_beats.size() == first, "the presented beat holds through rst_core_n");
    settle_slips("after rst_core_n", SLIPS_KEPT);
    expect_register(ADDR_PASS_CYCLES, 32'h0, "after rst_core_n");
    expect_status("after rst_core_n with the frame unfinished", ARMED, 1'b0, 1'b0, 1'b1);
    expect_events(7'h00, "after rst_core_n (no command fires, PASS_ABORTED optional)", EV_PASS_ABORTED);
    ready_mode = READY_RANDOM;
    capture_sector("capture straight after rst_core_n");
    freeze_sector();
    load_soft("soft load straight after rst_core_n");
    command(CMD_START, 0, OKAY, 1'b0);
    wait_beats(first + 2 * case_out_beats, 2.0 * pass_limit_ns(READY_RANDOM), "frames around rst_core_n");
    check_frame_aborted("frame ended by rst_core_n", first, abort_cycle);
    check_frame_exact("first frame after rst_core_n", first + case_out_beats);
    wait_events(EV_PASS_DONE, 2000, "pass after rst_core_n");
    settle_slips("after the pass that follows rst_core_n", SLIPS_NEW);
    expect_events(EV_PASS_DONE, "after the pass that follows rst_core_n");
    expect_no_more_beats(first + 2 * case_out_beats, "rst_core_n");

    // ABORT in steps of one clk_cfg cycle across the end of a pass, from before its first beat to after its last. Either
    // outcome is allowed, and the next pass must not see the race.
    note("ABORT swept across the end of a pass");
    release_sector();
    load_case("tiny");
    configure_case();
    capture_sector("tiny capture for the ABORT sweep");
    freeze_sector();
    load_soft("soft load for the sweep reference");
    first = out_beats.size();
    ready_mode = READY_ALWAYS;
    command(CMD_START, 0, OKAY, 1'b0);
    b_cycle = axi_b_core_cycle;
    wait_beats(first + case_out_beats, pass_limit_ns(READY_ALWAYS), "sweep reference");
    check_frame_exact("sweep reference", first);
    span = int'(out_present[first + case_out_beats - 1] - b_cycle);
    note($sformatf("last beat at the port %0d clk_core cycles after the START response", span));
    wait_events(EV_PASS_DONE, 2000, "sweep reference");
    settle_slips("after the sweep reference", SLIPS_NEW);
    expect_events(EV_PASS_DONE, "after the sweep reference");
    for (int step = 0; step < 8; step++) begin
      delay = span - 20 + 2 * step;
      if (delay < 0) delay = 0;
      text = $sformatf("ABORT written %0d clk_core cycles after the START response", delay);
      load_soft({text, ": load"});
      first = out_beats.size();
      command(CMD_START, 0, OKAY, 1'b0);
      core_wait(delay);
      command(CMD_ABORT, 0, OKAY, 1'b0);
      abort_cycle = axi_b_core_cycle;
      wait_beats(first + case_out_beats, pass_limit_ns(READY_ALWAYS), text);
      check_frame_aborted(text, first, abort_cycle);
      wait_output_quiet(text);
      read_register(ADDR_EVENTS, events);
      check(events == 32'(EV_PASS_DONE) || events == 32'(EV_PASS_ABORTED),
            $sformatf("%s: EVENTS 0x%02h shows the pass done or aborted", text, events));
      settle_slips(text, events == 32'(EV_PASS_DONE) ? SLIPS_NEW : SLIPS_KEPT);
      write_register(ADDR_EVENTS, events);
    end
    load_soft("soft load after the ABORT sweep");
    run_pass("pass after the ABORT sweep", READY_ALWAYS);

    note("a pass whose only slip is in its last group");
    release_sector();
    load_case("lastslip");
    configure_case();
    capture_sector("lastslip capture");
    freeze_sector();
    check(model_slips == 1 && model_last_slip_group == (case_length + lanes - 1) / lanes - 1,
          $sformatf("the bench model slips %0d times, last in group %0d of %0d", model_slips, model_last_slip_group,
                    (case_length + lanes - 1) / lanes));
    load_soft("lastslip soft load");
    run_pass("lastslip pass", READY_ALWAYS);

    // Sweep an odd pass length, then an even one
    for (int sweep = 0; sweep < 2; sweep++) begin
      if (sweep == 1) begin
        release_sector();
        load_case("saturate");
        configure_case();
        capture_sector("saturate capture for the even pass length");
        freeze_sector();
      end
      sweep_abort_end(sweep == 0 ? case_cfg[2][31:0] : 32'h8006_0800);
    end
  endtask

  // ABORT across the last beat of a pass, one cycle at a time. START and ABORT cross into clk_core on the same path, so
  // an ABORT written d cycles after START reaches the sequencer d cycles after it. START becomes pending in the cycle
  // after it arrives and the pass starts in the next, so cycle 1 of PASS comes two cycles after START arrives and an
  // ABORT written N + 1 cycles after START meets the last beat of a pass of N cycles. Writes land on clk_cfg edges
  // only, so d is even, and a case with an odd N and one with an even N are needed to reach every cycle.
  task automatic sweep_abort_end(input logic [31:0] slip_setting);
    int          exact;
    int          first;
    longint      start_cycle;
    longint      target;
    logic [31:0] reference_cycles;
    logic [31:0] events;
    bit          done;
    string       text;

    exact = exact_pass_cycles();
    note($sformatf("ABORT swept across the last beat of %s, whose pass takes exactly %0d cycles", case_name, exact));
    for (int offset = -6 + (exact + 1) % 2; offset < 6; offset += 2) begin
      text = $sformatf("%s, ABORT written %0d cycles after START (last-beat cycle %s%0d)", case_name, exact + 1 + offset,
                       choose(offset < 0, "-", "+"), offset < 0 ? -offset : offset);
      note(text);

      // Leave SLIPS at zero and PASS_CYCLES above N, so that both values of the swept pass differ from the old ones
      use_slip_setting(slip_setting & 32'h7FFF_FFFF);
      load_soft({text, ": reference load"});
      first = out_beats.size();
      ready_mode = READY_LOW;
      command(CMD_START, 0, OKAY, 1'b0);
      core_wait(2 * exact);
      ready_mode = READY_ALWAYS;
      wait_beats(first + case_out_beats, pass_limit_ns(READY_ALWAYS), {text, ": reference pass"});
      check_frame_exact({text, ": reference pass"}, first);
      wait_events(EV_PASS_DONE, 2000, {text, ": reference pass"});
      settle_slips({"after the reference pass of ", text}, SLIPS_NEW);
      expect_events(EV_PASS_DONE, {"after the reference pass of ", text});
      read_register(ADDR_PASS_CYCLES, reference_cycles);
      check(reference_cycles > exact, $sformatf("%s: the decoder stretches the reference pass to %0d cycles", text, reference_cycles));

      // Write ABORT so that it is taken on the planned clk_cfg edge
      use_slip_setting(slip_setting);
      load_soft({text, ": load"});
      first = out_beats.size();
      command(CMD_START, 0, OKAY, 1'b0);
      start_cycle = axi_write_core_cycle;
      target = start_cycle + exact + 1 + offset;
      while (core_cycle < target - 3) @(posedge clk_core);
      #DRIVE_NS;
      command(CMD_ABORT, 0, OKAY, 1'b0);
      check(axi_write_core_cycle - start_cycle == longint'(exact + 1 + offset),
            $sformatf("%s: ABORT taken %0d cycles after START", text, axi_write_core_cycle - start_cycle));

      // Check the outcome against the cycle of the last beat
      wait_output_quiet(text);
      read_register(ADDR_EVENTS, events);
      done = events == 32'(EV_PASS_DONE);
      note($sformatf("%s: EVENTS 0x%02h, the pass %s", text, events, choose(done, "completed", "was aborted")));
      check(events == 32'(EV_PASS_DONE) || events == 32'(EV_PASS_ABORTED),
            $sformatf("%s: EVENTS 0x%02h shows the pass done or aborted", text, events));
      check(done == (offset >= 0), $sformatf("%s: the pass is %s", text,
                                             choose(offset >= 0, "complete, since the ABORT comes in or after the last-beat cycle",
                                                    "aborted, since the ABORT comes before the last-beat cycle")));
      if (done) begin
        check_frame_exact(text, first);
        settle_slips({"after ", text}, SLIPS_NEW);
        expect_register(ADDR_PASS_CYCLES, 32'(exact), {"after ", text});
      end else begin
        check_frame_aborted(text, first, axi_b_core_cycle);
        settle_slips({"after ", text}, SLIPS_KEPT);
        expect_register(ADDR_PASS_CYCLES, reference_cycles, {"(unchanged) after ", text});
      end
      write_register(ADDR_EVENTS, events);
      expect_status({"after ", text}, FROZEN);
    end
  endtask

  // Pending AXI responses
  task automatic do_take_pending_responses(input bit expect_b, input logic [1:0] b_expected,
                                        input bit expect_r, input logic [31:0] r_expected, input string text);
    @(posedge clk_cfg);
    #(DRIVE_NS + SAMPLE_NS);
    check(cfg_bvalid == expect_b && cfg_rvalid == expect_r,
          $sformatf("%s: B valid %0b and R valid %0b, expected %0b and %0b", text, cfg_bvalid, cfg_rvalid, expect_b, expect_r));
    if (expect_b) check(cfg_bresp == b_expected, $sformatf("%s: pending B response %s", text, response_name(cfg_bresp)));
    if (expect_r) check(cfg_rresp == OKAY && cfg_rdata == r_expected,
                        $sformatf("%s: pending R data 0x%08h, expected 0x%08h", text, cfg_rdata, r_expected));
    cfg_bready = cfg_bvalid;
    cfg_rready = cfg_rvalid;
    @(posedge clk_cfg);
    #DRIVE_NS;
    idle_axi();
    b_outstanding = 1'b0;
    r_outstanding = 1'b0;
  endtask

  // Each reset alone
  task automatic run_resets();
    int          first;
    int          taken;
    int          count;
    int          tag;
    logic [31:0] value;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    logic [63:0] presented;
    longint      reset_cycle;
    real         length;
    int          exact;
    longint      start_cycle;
    logic [31:0] events;
    logic [31:0] reference_cycles;
    string       text;

    load_case("slip");
    configure_case();
    set_irq_enable(7'h7F);

    note("rst_cfg_n alone in the middle of a pass, after every command has toggled once");
    capture_sector("first capture");
    release_sector();
    capture_sector("second capture");
    freeze_sector();
    load_soft("soft load before rst_cfg_n");
    command(CMD_ABORT, 0);
    first = out_beats.size();
    ready_mode = READY_RANDOM;
    command(CMD_START, 0, OKAY, 1'b0);
    wait_state(PASS, 100, "pass before rst_cfg_n");
    core_wait(100);
    length = RESET_MIN_NS + random_below(30);
    start_resets(1'b0, 1'b1, 1'b0, length);
    cfg_wait(2);
    expect_register(ADDR_ID, 32'h4441_5452, "(read presented during rst_cfg_n, answered after it)");
    after_cfg_reset();
    wait_beats(first + case_out_beats, pass_limit_ns(READY_RANDOM), "pass across rst_cfg_n");
    check_frame_exact("pass across rst_cfg_n", first);
    wait_events(EV_PASS_DONE, 2000, "pass across rst_cfg_n");
    settle_slips("after a pass across rst_cfg_n", SLIPS_NEW);
    expect_events(EV_PASS_DONE, "after a pass across rst_cfg_n (no command fired)");
    expect_status("after a pass across rst_cfg_n", FROZEN);
    expect_register(ADDR_IRQ_ENABLE, 32'h0, "after rst_cfg_n");
    expect_register(ADDR_SECTOR_LENGTH, 32'(FULL_LENGTH), "after rst_cfg_n");
    expect_register(ADDR_LOOP_GAINS, 32'h0A04_0806, "after rst_cfg_n");
    expect_register(ADDR_SLIP, 32'h0006_2000, "after rst_cfg_n");

    note("AXI write in the first clk_cfg cycle after rst_cfg_n");
    read_register(ADDR_PASS_CYCLES, value);
    start_resets(1'b0, 1'b1, 1'b0, RESET_MIN_NS);
    wait_resets_released();
    after_cfg_reset();
    set_irq_enable(7'h7F);
    expect_register(ADDR_IRQ_ENABLE, 32'h7F, "(written in the first cycle after rst_cfg_n)");
    expect_register(ADDR_PASS_CYCLES, value, "(kept through rst_cfg_n)");
    settle_slips("through rst_cfg_n", SLIPS_KEPT);
    configure_case();

    note("rst_core_n alone in the middle of a pass, after every command has toggled once");
    command(CMD_ABORT, 0);
    command(CMD_FREEZE, stored_tag);
    load_soft("soft load before rst_core_n");
    first = out_beats.size();
    ready_mode = READY_LOW;
    command(CMD_START, 0, OKAY, 1'b0);
    wait_state(PASS, 100, "pass before rst_core_n");
    command(CMD_RELEASE, stored_tag);
    taken = soft_taken;
    push_load();
    core_wait(300);
    check(dec_out_valid, "a beat is presented before rst_core_n");
    presented = dec_out_data;
    reset_cycle = core_cycle;
    length = RESET_MIN_NS + 4.0 + random_below(30);
    start_resets(1'b1, 1'b0, 1'b0, length);
    cfg_wait(6);
    expect_write_response(ADDR_CONTROL, {16'h0, 8'(stored_tag), 4'h0, CMD_FREEZE}, 4'hF, SLVERR, "during rst_core_n");
    while (!rst_core_n) #0.05;

    // Access every port in the first cycle after the reset
    push_beats(0, case_beats, 0, case_beats - 1);
    axi_access(1'b1, ADDR_CONTROL, {28'h0, CMD_START}, 4'hF, 1'b0, 8'h00, 0, 0, 0, 0, 0, 1'b1, bresp, rresp, rdata);
    note($sformatf("START written in the first cycle after rst_core_n answered %s", response_name(bresp)));
    check(bresp == OKAY || bresp == SLVERR, "START after rst_core_n answered OKAY or SLVERR");
    after_core_reset();
    wait_front_end_idle();
    settle_slips("after rst_core_n in a pass", SLIPS_KEPT);
    core_wait(40);
    check(dec_out_valid && dec_out_data == presented && out_beats.size() == first, "the presented beat holds through rst_core_n");
    dec_wait(200);
    check(soft_taken == taken, "the load offered during the pass is not taken after rst_core_n");
    soft_flush = 1'b1;
    read_status(value);
    note($sformatf("sector sent from the first cycle after rst_core_n: STATUS 0x%08h", value));
    if (value[23:16] == 8'd1) begin
      last_tag = 1;
      stored_tag = 1;
      expect_status("sector captured from the first cycle after rst_core_n", HELD, 1'b0, 1'b0, 1'b1);
      expect_register(ADDR_CAPTURED, 32'(case_samples), "after the capture that followed rst_core_n");
      expect_events(EV_CAPTURE_DONE | (bresp == OKAY ? EV_CMD_REJECTED : 7'h00), "after rst_core_n", EV_PASS_ABORTED);
    end else begin
      expect_status("sector from the first cycle after rst_core_n not taken", ARMED, 1'b0, 1'b0, 1'b1);
      expect_events(bresp == OKAY ? EV_CMD_REJECTED : 7'h00, "after rst_core_n", EV_PASS_ABORTED);
    end
    ready_mode = READY_RANDOM;
    wait_beats(first + case_out_beats, pass_limit_ns(READY_RANDOM), "frame ended by rst_core_n");
    check_frame_aborted("frame ended by rst_core_n", first, reset_cycle);
    return_to_armed("after rst_core_n");
    full_flow("after rst_core_n", READY_RANDOM);

    note("rst_dec_n alone in the middle of a pass, with the next load offered");
    use_slip_setting(32'h8006_0800);
    load_soft("soft load before rst_dec_n");
    ready_mode = READY_RANDOM;
    command(CMD_START, 0, OKAY, 1'b0);
    wait_state(PASS, 100, "pass before rst_dec_n");
    push_load();
    core_wait(100);
    start_resets(1'b0, 1'b0, 1'b1, RESET_MIN_NS + random_below(20));
    dec_wait(5);
    count = out_beats.size();
    wait_resets_released();
    wait_events(EV_PASS_ABORTED | EV_LOAD_DONE, 2000, "rst_dec_n");
    expect_events(EV_PASS_ABORTED | EV_LOAD_DONE, "after rst_dec_n in a pass, with the load taken after it");
    settle_slips("after rst_dec_n in a pass", SLIPS_KEPT);
    use_slip_setting(case_cfg[2][31:0]);
    check(out_beats.size() == count && !dec_out_valid, "the frame is dropped by rst_dec_n");
    expect_status("after rst_dec_n: sector kept, new load stored", FROZEN, 1'b1);
    expect_register(ADDR_CAPTURED, 32'(case_samples), "after rst_dec_n");
    run_pass("pass after rst_dec_n", READY_RANDOM);

    note("rst_dec_n alone in the middle of a soft load, and a new load from the first cycle after");
    for (int i = 0; i < 30; i++) soft_queue.push_back(case_soft[i][63:0]);
    wait_soft_idle(400, "partial load");
    expect_status("in the middle of a load", FROZEN, 1'b0, 1'b0, 1'b0, 1'b1);
    start_resets(1'b0, 1'b0, 1'b1, RESET_MIN_NS);
    soft_flush = 1'b1;
    while (!rst_dec_n) #0.05;
    push_load();
    wait_soft_idle(case_soft_beats * 4 + 400, "load after rst_dec_n");
    wait_status(32'h8, 32'h8, 400, "load after rst_dec_n");
    expect_events(EV_LOAD_DONE, "after the load that followed rst_dec_n");
    expect_status("after the load that followed rst_dec_n", FROZEN, 1'b1);
    run_pass("pass after a load cut by rst_dec_n", READY_ALWAYS);

    note("rst_core_n alone in the middle of a soft load");
    taken = soft_taken;
    for (int i = 0; i < 30; i++) soft_queue.push_back(case_soft[i][63:0]);
    wait_soft_idle(400, "partial load");
    start_resets(1'b1, 1'b0, 1'b0, RESET_MIN_NS);
    for (int i = 30; i < case_soft_beats; i++) soft_queue.push_back(case_soft[i][63:0]);
    wait_resets_released();
    after_core_reset();
    wait_soft_idle(case_soft_beats * 4 + 400, "rest of a load cut by rst_core_n");
    check(soft_taken - taken == case_soft_beats, "the rest of a load cut by rst_core_n is taken and dropped");
    settle_slips("after rst_core_n in a load", SLIPS_KEPT);
    expect_events(7'h00, "after a load cut by rst_core_n");
    expect_status("after a load cut by rst_core_n", ARMED);
    full_flow("after a load cut by rst_core_n", READY_ALWAYS);

    note("rst_dec_n alone with every handshake stalled");
    use_slip_setting(32'h8006_0800);
    load_soft("soft load before the stalled rst_dec_n");
    ready_mode = READY_LOW;
    command(CMD_START, 0, OKAY, 1'b0);
    core_wait(300);
    push_load();
    axi_access(1'b1, ADDR_IRQ_ENABLE, 32'h55, 4'hF, 1'b1, ADDR_ID, 0, 0, 0, 0, 0, 1'b0, bresp, rresp, rdata);
    start_resets(1'b0, 1'b0, 1'b1, RESET_MIN_NS);
    dec_wait(5);
    count = out_beats.size();
    wait_resets_released();
    dec_wait(10);
    take_pending_responses(1'b1, OKAY, 1'b1, 32'h4441_5452, "AXI responses held through rst_dec_n");
    irq_enable = 7'h55;
    ready_mode = READY_ALWAYS;
    wait_events(EV_PASS_ABORTED | EV_LOAD_DONE, 2000, "stalled rst_dec_n");
    expect_events(EV_PASS_ABORTED | EV_LOAD_DONE, "after the stalled rst_dec_n");
    settle_slips("after the stalled rst_dec_n", SLIPS_KEPT);
    use_slip_setting(case_cfg[2][31:0]);
    check(out_beats.size() == count && !dec_out_valid, "no beat after the stalled rst_dec_n");
    run_pass("pass after the stalled rst_dec_n", READY_ALWAYS);

    note("rst_cfg_n alone with every handshake stalled");
    load_soft("soft load before the stalled rst_cfg_n");
    first = out_beats.size();
    ready_mode = READY_LOW;
    command(CMD_START, 0, OKAY, 1'b0);
    core_wait(300);
    presented = dec_out_data;
    axi_access(1'b1, ADDR_IRQ_ENABLE, 32'h0F, 4'hF, 1'b1, ADDR_ID, 0, 0, 0, 0, 0, 1'b0, bresp, rresp, rdata);
    start_resets(1'b0, 1'b1, 1'b0, RESET_MIN_NS);
    wait_resets_released();
    after_cfg_reset();
    take_pending_responses(1'b0, OKAY, 1'b0, 32'h0, "AXI responses dropped by rst_cfg_n");
    check(dec_out_valid && dec_out_data == presented, "the presented beat holds through rst_cfg_n");
    configure_case();
    set_irq_enable(7'h7F);
    ready_mode = READY_ALWAYS;
    wait_beats(first + case_out_beats, pass_limit_ns(READY_ALWAYS), "pass across the stalled rst_cfg_n");
    check_frame_exact("pass across the stalled rst_cfg_n", first);
    wait_events(EV_PASS_DONE, 2000, "pass across the stalled rst_cfg_n");
    settle_slips("after the pass across the stalled rst_cfg_n", SLIPS_NEW);
    expect_events(EV_PASS_DONE, "after the stalled rst_cfg_n");
    expect_status("after the stalled rst_cfg_n", FROZEN);

    note("rst_core_n alone with every handshake stalled");
    first = out_beats.size();
    taken = soft_taken;
    load_soft("soft load before the stalled rst_core_n");
    ready_mode = READY_LOW;
    command(CMD_START, 0, OKAY, 1'b0);
    core_wait(300);
    push_load();
    presented = dec_out_data;
    axi_access(1'b1, ADDR_IRQ_ENABLE, 32'h3C, 4'hF, 1'b1, ADDR_ID, 0, 0, 0, 0, 0, 1'b0, bresp, rresp, rdata);
    reset_cycle = core_cycle;
    start_resets(1'b1, 1'b0, 1'b0, RESET_MIN_NS);
    wait_resets_released();
    after_core_reset();
    take_pending_responses(1'b1, OKAY, 1'b1, 32'h4441_5452, "AXI responses held through rst_core_n");
    irq_enable = 7'h3C;
    check(dec_out_valid && dec_out_data == presented, "the presented beat holds through rst_core_n");
    soft_flush = 1'b1;
    ready_mode = READY_ALWAYS;
    wait_beats(first + case_out_beats, pass_limit_ns(READY_ALWAYS), "frame ended by the stalled rst_core_n");
    check_frame_aborted("frame ended by the stalled rst_core_n", first, reset_cycle);
    settle_slips("after the stalled rst_core_n", SLIPS_KEPT);
    expect_events(7'h00, "after the stalled rst_core_n", EV_PASS_ABORTED);
    expect_status("after the stalled rst_core_n", ARMED);
    full_flow("after the stalled rst_core_n", READY_ALWAYS);

    // Cycle 1 of a pass comes about five cycles after its START write, so the last beat and the SLIPS update fall about
    // N + 4 to N + 6 cycles after it. A reset asserted N + 1 to N + 7 cycles after the write reaches each domain on both
    // sides of them.
    note("rst_core_n alone around the SLIPS update");
    release_sector();
    load_case("lastslip");
    configure_case();
    exact = exact_pass_cycles();
    for (int step = 1; step <= 7; step++) begin
      text = $sformatf("rst_core_n asserted %0d cycles after START", exact + step);
      note(text);
      capture_sector({text, ": capture"});
      freeze_sector();
      load_soft({text, ": first load"});
      run_pass({text, ": pass that sets SLIPS"}, READY_ALWAYS);
      load_soft({text, ": load"});
      first = out_beats.size();
      command(CMD_START, 0, OKAY, 1'b0);
      start_cycle = axi_write_core_cycle;
      while (core_cycle < start_cycle + exact + step) @(posedge clk_core);
      #0.3;
      reset_cycle = core_cycle;
      start_resets(1'b1, 1'b0, 1'b0, RESET_MIN_NS + 4.0);
      cfg_wait(5);
      expect_register(ADDR_SLIPS, 32'h0, {"during ", text});
      expect_register(ADDR_PASS_CYCLES, 32'h0, {"during ", text});
      wait_resets_released();
      after_core_reset();
      wait_output_quiet(text);
      check(out_beats.size() - first == case_out_beats, $sformatf("%s: the frame is completed (%0d beats)", text, out_beats.size() - first));
      check_frame_aborted(text, first, reset_cycle);
      read_register(ADDR_EVENTS, events);
      note($sformatf("%s: EVENTS 0x%02h", text, events));
      check((events[6:0] & ~(EV_PASS_DONE | EV_PASS_ABORTED)) == 0, $sformatf("%s: no event but PASS_DONE or PASS_ABORTED", text));
      if (events != 0) write_register(ADDR_EVENTS, events);
      settle_slips({"after ", text}, SLIPS_KEPT);
      expect_register(ADDR_PASS_CYCLES, 32'h0, {"after ", text});
      expect_status({"after ", text}, ARMED);
    end

    note("rst_cfg_n alone around the SLIPS update");
    capture_sector("lastslip capture for rst_cfg_n");
    freeze_sector();
    for (int step = 1; step <= 7; step++) begin
      text = $sformatf("rst_cfg_n asserted %0d cycles after START", exact + step);
      note(text);

      // Leave SLIPS at zero and PASS_CYCLES above N first
      use_slip_setting(case_cfg[2][31:0] & 32'h7FFF_FFFF);
      load_soft({text, ": reference load"});
      first = out_beats.size();
      ready_mode = READY_LOW;
      command(CMD_START, 0, OKAY, 1'b0);
      core_wait(2 * exact);
      ready_mode = READY_ALWAYS;
      wait_beats(first + case_out_beats, pass_limit_ns(READY_ALWAYS), {text, ": reference pass"});
      check_frame_exact({text, ": reference pass"}, first);
      wait_events(EV_PASS_DONE, 2000, {text, ": reference pass"});
      settle_slips({"after the reference pass of ", text}, SLIPS_NEW);
      expect_events(EV_PASS_DONE, {"after the reference pass of ", text});
      read_register(ADDR_PASS_CYCLES, reference_cycles);
      check(reference_cycles > exact, $sformatf("%s: the decoder stretches the reference pass to %0d cycles", text, reference_cycles));

      // Reset the register file as the pass ends, which must not touch the pass or what it records
      use_slip_setting(case_cfg[2][31:0]);
      load_soft({text, ": load"});
      first = out_beats.size();
      command(CMD_START, 0, OKAY, 1'b0);
      start_cycle = axi_write_core_cycle;
      while (core_cycle < start_cycle + exact + step) @(posedge clk_core);
      #0.3;
      start_resets(1'b0, 1'b1, 1'b0, RESET_MIN_NS);
      wait_resets_released();
      after_cfg_reset();
      settle_slips({"read in the first cycle after ", text}, SLIPS_NEW);
      expect_register(ADDR_PASS_CYCLES, 32'(exact), {"after ", text});
      wait_beats(first + case_out_beats, pass_limit_ns(READY_ALWAYS), text);
      check_frame_exact(text, first);
      core_wait(12);
      read_register(ADDR_EVENTS, events);
      note($sformatf("%s: EVENTS 0x%02h", text, events));
      check(events == 0 || events == 32'(EV_PASS_DONE), $sformatf("%s: PASS_DONE at most, reported if it came during the reset", text));
      if (events != 0) write_register(ADDR_EVENTS, events);
      expect_status({"after ", text}, FROZEN);
      configure_case();
      set_irq_enable(7'h7F);
    end
  endtask

  // Check the state after a reset whose domains are given, and bring the block back to ARMED.
  // activity: 0 capture, 1 soft load, 2 pass, 3 output drain, 4 idle.
  task automatic do_check_after_resets(input string text, input bit core, input bit cfg, input bit dec,
                                    input int activity, input int first, input longint reset_cycle);
    logic [31:0] status;
    logic [31:0] events;
    int          beats;

    if (core) after_core_reset();
    if (cfg) after_cfg_reset();
    if (dec) soft_flush = 1'b1;
    ready_mode = READY_ALWAYS;
    do_wait_front_end_idle();
    if (!dec) do_wait_soft_idle(4000, text);
    do_wait_output_quiet(text);
    beats = out_beats.size() - first;
    do_read_status(status);
    note($sformatf("%s: STATUS 0x%08h, %0d output beats", text, status, beats));

    // State rules of each reset
    if (core) begin
      check(status[2:0] == ARMED && status[4:3] == 2'b00 && status[23:16] == 0 && status[6] == 1'b0,
            $sformatf("%s: ARMED with no soft set, no START and sector number 0", text));
    end else if (dec) begin
      check(status[2:0] != PASS && status[3] == 1'b0 && status[7] == 1'b0,
            $sformatf("%s: no pass, no soft set and no load after rst_dec_n", text));
    end
    if (cfg) begin
      do_expect_register(ADDR_SECTOR_LENGTH, 32'(FULL_LENGTH), {"after rst_cfg_n in ", text});
      do_expect_register(ADDR_IRQ_ENABLE, 32'h0, {"after rst_cfg_n in ", text});
    end

    // Output frame rules
    if (activity == 2 || activity == 3) begin
      if (dec) begin
        check(beats <= case_out_beats, $sformatf("%s: no more than one frame (%0d beats)", text, beats));
      end else if (core) begin
        check(beats == case_out_beats, $sformatf("%s: the frame is completed to %0d beats", text, beats));
        if (beats == case_out_beats) check_frame_aborted(text, first, reset_cycle);
      end else begin
        check(beats == case_out_beats, $sformatf("%s: the frame is complete (%0d beats)", text, beats));
        if (beats == case_out_beats) check_frame_exact(text, first);
      end
    end else begin
      check(beats == 0, $sformatf("%s: no output beat", text));
    end

    // SLIPS after the reset. A clk_dec reset may meet the end of the pass, and EVENTS tells which came first unless
    // rst_cfg_n cleared it too.
    if (core || !(activity == 2 || activity == 3)) begin
      do_settle_slips({"after ", text}, SLIPS_KEPT);
    end else if (!dec) begin
      do_settle_slips({"after ", text}, SLIPS_NEW);
    end else if (!cfg) begin
      read_register(ADDR_EVENTS, events);
      do_settle_slips({"after ", text}, events[2] ? SLIPS_NEW : (events[3] ? SLIPS_KEPT : SLIPS_EITHER));
    end else begin
      do_settle_slips({"after ", text}, SLIPS_EITHER);
    end

    // Capture and load outcomes when only other domains were reset
    if (!core && activity == 0) begin
      do_wait_state(HELD, 400, text);
      stored_tag = last_tag;
    end
    if (!core && !dec && activity == 1) do_wait_status(32'h8, 32'h8, 400, text);

    do_return_to_armed(text);
  endtask

  // Minimum-length resets at random points
  task automatic run_reset_min();
    bit     core;
    bit     cfg;
    bit     dec;
    int     set;
    int     activity;
    int     first;
    int     delay;
    longint reset_cycle;
    string  text;
    string  activity_name [5];

    activity_name[0] = "capture";
    activity_name[1] = "soft load";
    activity_name[2] = "pass";
    activity_name[3] = "output drain";
    activity_name[4] = "idle";
    for (int iteration = 0; iteration < 14; iteration++) begin
      set = 1 + (iteration + random_below(2) * 7) % 7;
      core = set[0];
      cfg = set[1];
      dec = set[2];
      activity = random_below(5);
      make_random_case(4 + random_below(30 * lanes), random_below(3) - 1);
      configure_case();
      set_irq_enable(7'(next_random(rng_main)));
      text = $sformatf("reset %s%s%s during %s", choose(core, "core ", ""), choose(cfg, "cfg ", ""),
                       choose(dec, "dec ", ""), activity_name[activity]);
      note(text);

      // Traffic up to the chosen activity
      if (activity >= 1) begin
        capture_sector({text, ": capture"});
        freeze_sector();
      end
      if (activity >= 2) load_soft({text, ": soft load"});
      first = out_beats.size();
      delay = random_below(40);
      case (activity)
        0: begin
          push_beats(0, case_beats, 0, case_beats - 1);
          while (fe_queue.size() == case_beats) @(posedge clk_core);
          fe_gaps = 1'b1;
          core_wait(delay % 12);
        end
        1: begin
          soft_gaps = 1'b1;
          push_load();
          dec_wait(delay % 8);
        end
        2: begin
          ready_mode = READY_RANDOM;
          command(CMD_START, 0, OKAY, 1'b0);
          core_wait(delay * 3);
        end
        3: begin
          ready_mode = READY_LOW;
          command(CMD_START, 0, OKAY, 1'b0);
          core_wait(200);
          ready_mode = READY_RANDOM;
          dec_wait(delay);
        end
        default: core_wait(delay);
      endcase

      // Minimum-length resets, together or a few nanoseconds apart
      reset_cycle = core_cycle;
      #(random_below(1000) * 0.001);
      if (random_below(3) == 0) begin
        if (core) start_resets(1'b1, 1'b0, 1'b0, RESET_MIN_NS);
        #(random_below(8000) * 0.001);
        if (cfg) start_resets(1'b0, 1'b1, 1'b0, RESET_MIN_NS);
        #(random_below(8000) * 0.001);
        if (dec) start_resets(1'b0, 1'b0, 1'b1, RESET_MIN_NS);
      end else begin
        start_resets(core, cfg, dec, RESET_MIN_NS);
      end
      wait_resets_released();
      fe_gaps = 1'b0;
      soft_gaps = 1'b0;
      check_after_resets(text, core, cfg, dec, activity, first, reset_cycle);
      full_flow({text, ": recovery"}, READY_RANDOM);
      return_to_armed({text, ": recovery"});
    end
  endtask

  // Reset positions across each clock crossing
  task automatic run_reset_sweep();
    bit      core;
    int      first;
    int      taken;
    int      beats;
    longint  reset_cycle;
    realtime reference;
    realtime latency;
    logic [31:0] status;
    logic [31:0] events;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    string   text;
    int      exact;
    int      delay;
    int      first_abort;
    int      last_abort;
    bit      aborted;
    bit      done;
    logic [31:0] reference_cycles;

    load_case("tiny");
    configure_case();
    set_irq_enable(7'h7F);

    // Soft FIFO transfer
    for (int kind = 0; kind < 2; kind++) begin
      core = (kind == 0);
      for (int step = 0; step < 16; step++) begin
        text = $sformatf("%s %0.2f ns after a soft beat is taken", choose(core, "rst_core_n", "rst_dec_n"), 0.25 + step * 0.5);
        note(text);
        capture_sector({text, ": capture"});
        freeze_sector();
        taken = soft_taken;
        push_load();
        while (soft_taken == taken) #0.05;
        reference = soft_last_take_ns;
        #(reference + 0.25 + step * 0.5 - $realtime);
        start_resets(core, 1'b0, !core, RESET_MIN_NS);
        if (!core) soft_flush = 1'b1;
        wait_resets_released();
        if (core) after_core_reset();
        core_wait(30);
        if (core) wait_soft_idle(400, text);
        read_status(status);
        if (core)
          check(status[7:0] == ARMED, $sformatf("%s: ARMED, no soft set, no load (STATUS 0x%08h)", text, status));
        else
          check(status[7:0] == FROZEN && status[15:8] == 8'(stored_tag),
                $sformatf("%s: FROZEN with the sector kept, no soft set, no load (STATUS 0x%08h)", text, status));
        expect_events(7'h00, {text, " (LOAD_DONE optional)"}, EV_LOAD_DONE);
        settle_slips({"after ", text}, SLIPS_KEPT);
        if (core) begin
          capture_sector({text, ": capture after"});
          freeze_sector();
        end
        load_soft({text, ": load after"});
        run_pass({text, ": pass after"}, READY_ALWAYS);
        release_sector();
      end
    end

    // First beat of an output frame
    capture_sector("capture for the latency reference");
    freeze_sector();
    load_soft("load for the latency reference");
    first = out_beats.size();
    command(CMD_START, 0, OKAY, 1'b0);
    reference = axi_b_time_ns;
    wait_beats(first + 1, pass_limit_ns(READY_ALWAYS), "latency reference");
    latency = out_first_present_ns - reference;
    wait_beats(first + case_out_beats, pass_limit_ns(READY_ALWAYS), "latency reference");
    check_frame_exact("latency reference", first);
    wait_events(EV_PASS_DONE, 2000, "latency reference");
    settle_slips("after the latency reference", SLIPS_NEW);
    expect_events(EV_PASS_DONE, "after the latency reference");
    note($sformatf("first output beat at the port %0.3f ns after the START response", latency));
    for (int kind = 0; kind < 2; kind++) begin
      core = (kind == 0);
      for (int step = 0; step < 17; step++) begin
        text = $sformatf("%s %0.1f ns before the first output beat", choose(core, "rst_core_n", "rst_dec_n"), 8.0 - step * 0.5);
        note(text);
        load_soft({text, ": load"});
        first = out_beats.size();
        ready_mode = READY_ALWAYS;
        command(CMD_START, 0, OKAY, 1'b0);
        #(axi_b_time_ns + latency - 8.0 + step * 0.5 - $realtime);
        reset_cycle = core_cycle;
        start_resets(core, 1'b0, !core, RESET_MIN_NS);
        wait_resets_released();
        if (core) after_core_reset();
        wait_output_quiet(text);
        beats = out_beats.size() - first;
        read_register(ADDR_EVENTS, events);
        if (core) begin
          check(beats == case_out_beats, $sformatf("%s: the frame is completed (%0d beats)", text, beats));
          if (beats == case_out_beats) check_frame_aborted(text, first, reset_cycle);
          check((events[6:0] & ~(EV_PASS_ABORTED | EV_PASS_DONE)) == 0, $sformatf("%s: EVENTS 0x%02h", text, events));
          settle_slips({"after ", text}, SLIPS_KEPT);
          expect_status({text, ": after"}, ARMED);
        end else begin
          check(beats < case_out_beats, $sformatf("%s: the frame is dropped (%0d beats)", text, beats));
          check(events[6:0] == EV_PASS_ABORTED || events[6:0] == EV_PASS_DONE,
                $sformatf("%s: EVENTS 0x%02h shows the pass done or aborted", text, events));
          settle_slips({"after ", text}, events[6:0] == EV_PASS_DONE ? SLIPS_NEW : SLIPS_KEPT);
          expect_status({text, ": after"}, FROZEN);
        end
        write_register(ADDR_EVENTS, events);
        if (core) begin
          capture_sector({text, ": capture after"});
          freeze_sector();
        end
        load_soft({text, ": load after"});
        run_pass({text, ": pass after"}, READY_ALWAYS);
      end
    end

    // START crossing, with the other commands toggled an odd number of times
    for (int kind = 0; kind < 2; kind++) begin
      core = (kind == 0);
      for (int step = 0; step < 17; step++) begin
        text = $sformatf("%s %0.1f ns after the START write is taken", choose(core, "rst_core_n", "rst_cfg_n"), step * 0.5);
        note(text);
        if (command_count[1] % 2 == 0) command(CMD_FREEZE, stored_tag);
        if (command_count[3] % 2 == 0) command(CMD_ABORT, 0);
        if (command_count[0] % 2 == 0) begin
          command(CMD_RELEASE, stored_tag + 1);
          expect_events(EV_CMD_REJECTED, "RELEASE with a wrong tag");
        end
        load_soft({text, ": load"});
        first = out_beats.size();
        ready_mode = READY_ALWAYS;
        sweep_reset_done = 1'b0;
        fork
          begin
            @(write_taken);
            #(write_edge_ns + step * 0.5 - $realtime);
            reset_cycle = core_cycle;
            pulse_resets(core, !core, 1'b0, RESET_MIN_NS);
            sweep_reset_done = 1'b1;
          end
        join_none
        axi_access(1'b1, ADDR_CONTROL, {28'h0, CMD_START}, 4'hF, 1'b0, 8'h00, 0, 0, 0, 0, 0, 1'b1, bresp, rresp, rdata);
        note($sformatf("%s: START answered %s", text, choose(bresp === 2'bxx, "nothing (dropped by the reset)", response_name(bresp))));
        while (!sweep_reset_done) @(posedge clk_cfg);
        axi_abandoned = 1'b0;
        if (core) after_core_reset();
        else after_cfg_reset();
        wait_output_quiet(text);
        cfg_wait(4);
        beats = out_beats.size() - first;
        read_register(ADDR_EVENTS, events);
        read_status(status);
        note($sformatf("%s: %0d output beats, EVENTS 0x%02h, STATUS 0x%08h", text, beats, events, status));
        if (core) begin
          check(beats == 0 || beats == case_out_beats, $sformatf("%s: no frame or one whole frame", text));
          if (beats == case_out_beats) check_frame_aborted(text, first, reset_cycle);
          check((events[6:0] & ~(EV_PASS_ABORTED | EV_PASS_DONE)) == 0, $sformatf("%s: no command fired after the reset", text));
          check(status[2:0] == ARMED && status[4] == 1'b0, $sformatf("%s: ARMED, no START pending", text));
          settle_slips({"after ", text}, SLIPS_KEPT);
        end else if (beats == 0) begin
          check(events[6:0] == 0 && status[2:0] == FROZEN && status[4] == 1'b0 && status[15:8] == 8'(stored_tag),
                $sformatf("%s: START lost, nothing else fired", text));
          settle_slips({"after ", text}, SLIPS_KEPT);
        end else begin
          check(beats == case_out_beats && events[6:0] == EV_PASS_DONE && status[2:0] == FROZEN && status[15:8] == 8'(stored_tag),
                $sformatf("%s: START taken once, nothing else fired", text));
          check_frame_exact(text, first);
          settle_slips({"after ", text}, SLIPS_NEW);
        end
        if (events[6:0] != 0) write_register(ADDR_EVENTS, events);
        if (!core) begin
          configure_case();
          set_irq_enable(7'h7F);
        end else begin
          capture_sector({text, ": capture after"});
          freeze_sector();
        end
        if (!(status[3] && beats == 0)) load_soft({text, ": load after"});
        run_pass({text, ": pass after"}, READY_ALWAYS);
      end
    end

    // rst_dec_n one clk_core cycle at a time, first across the start of a pass and then across its last beat. A reset
    // that reaches the sequencer in the cycle that would start the pass keeps it from starting, and one that reaches it
    // in any cycle from cycle 1 to the last-beat cycle N aborts it. The first aborting step and the last are therefore
    // N - 1 steps apart, whatever the latency of the START write and of the synchronizer.
    note("rst_dec_n swept across the start and the last beat of a lastslip pass");
    release_sector();
    load_case("lastslip");
    configure_case();
    capture_sector("lastslip capture for the rst_dec_n sweep");
    freeze_sector();
    load_soft("lastslip load before the sweep");
    run_pass("lastslip pass before the sweep", READY_ALWAYS);
    exact = exact_pass_cycles();
    first_abort = -1;
    last_abort = -1;
    for (int step = 0; step < 18; step++) begin
      if (step < 9) begin
        delay = step;
      end else begin
        if (first_abort < 0) begin
          fail("no step across the start of the pass aborted it");
          break;
        end
        delay = first_abort + exact - 1 - 4 + (step - 9);
      end
      text = $sformatf("rst_dec_n asserted %0d cycles after the START write", delay);
      note(text);

      // Leave SLIPS at zero and PASS_CYCLES above N before a step at the end
      if (step >= 9) begin
        use_slip_setting(case_cfg[2][31:0] & 32'h7FFF_FFFF);
        load_soft({text, ": reference load"});
        first = out_beats.size();
        ready_mode = READY_LOW;
        command(CMD_START, 0, OKAY, 1'b0);
        core_wait(2 * exact);
        ready_mode = READY_ALWAYS;
        wait_beats(first + case_out_beats, pass_limit_ns(READY_ALWAYS), {text, ": reference pass"});
        check_frame_exact({text, ": reference pass"}, first);
        wait_events(EV_PASS_DONE, 2000, {text, ": reference pass"});
        settle_slips({"after the reference pass of ", text}, SLIPS_NEW);
        expect_events(EV_PASS_DONE, {"after the reference pass of ", text});
        use_slip_setting(case_cfg[2][31:0]);
      end
      read_register(ADDR_PASS_CYCLES, reference_cycles);

      // Assert the reset a set number of cycles after the clk_cfg edge that takes the START write
      load_soft({text, ": load"});
      first = out_beats.size();
      sweep_reset_done = 1'b0;
      fork
        begin
          @(write_taken);
          #(write_edge_ns + delay * period_ns + 0.3 - $realtime);
          reset_cycle = core_cycle;
          pulse_resets(1'b0, 1'b0, 1'b1, RESET_MIN_NS);
          sweep_reset_done = 1'b1;
        end
      join_none
      command(CMD_START, 0, OKAY, 1'b0);
      while (!sweep_reset_done) @(posedge clk_cfg);
      soft_flush = 1'b1;
      wait_output_quiet(text);
      beats = out_beats.size() - first;
      read_register(ADDR_EVENTS, events);
      read_status(status);
      aborted = events[6:0] == EV_PASS_ABORTED;
      done = events[6:0] == EV_PASS_DONE;
      note($sformatf("%s (reset at clk_core cycle %0d): %0d beats, EVENTS 0x%02h, STATUS 0x%08h, the pass %s", text,
                     reset_cycle, beats, events, status, choose(done, "completed", choose(aborted, "was aborted", "did not start"))));
      check(beats <= case_out_beats, $sformatf("%s: no more than one frame", text));
      for (int i = 0; i < beats && i < case_out_beats; i++)
        if (out_beats[first + i] != case_out[i][63:0]) begin
          fail($sformatf("%s: beat %0d is %016h, expected %016h before the frame is dropped", text, i,
                         out_beats[first + i], case_out[i][63:0]));
          break;
        end
      if (step < 9) begin
        if (aborted && first_abort < 0) first_abort = delay;
        check(aborted || (events[6:0] == 0 && first_abort < 0 && status[4] && beats == 0),
              $sformatf("%s: %s", text, first_abort < 0 || aborted ? "the pass does not start or is aborted"
                                                                     : "aborted, as every later step at the start"));
        if (!aborted) begin
          command(CMD_ABORT, 0);
          expect_status({"after ", text}, FROZEN);
        end
      end else begin
        if (aborted) last_abort = delay;
        check(aborted || done, $sformatf("%s: the pass is done or aborted", text));
        check(aborted == (delay <= first_abort + exact - 1),
              $sformatf("%s: the pass is %s", text, delay <= first_abort + exact - 1
                        ? $sformatf("aborted, since the reset meets cycle %0d of %0d", delay - first_abort + 1, exact)
                        : $sformatf("complete, since the reset comes %0d cycles after the last beat", delay - first_abort + 1 - exact)));
      end
      settle_slips({"after ", text}, done ? SLIPS_NEW : SLIPS_KEPT);
      expect_register(ADDR_PASS_CYCLES, done ? 32'(exact) : reference_cycles, {"after ", text});
      if (events != 0) write_register(ADDR_EVENTS, events);
    end
    note($sformatf("rst_dec_n first aborts the pass %0d cycles after the START write and last aborts it %0d cycles after, %0d apart for a pass of %0d cycles",
                   first_abort, last_abort, last_abort - first_abort, exact));
    check(last_abort - first_abort == exact - 1,
          $sformatf("the last aborting rst_dec_n, in the last-beat cycle, is N - 1 = %0d steps after the first, in cycle 1", exact - 1));
  endtask

  // AXI4-Lite rules
  task automatic run_axi();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [7:0]  address;
    logic [3:0]  strobe;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    bit          aw_go;
    bit          w_go;
    bit          ar_go;
    bit          taken_early;
    bit          seen;
    int          delay;
    logic [7:0]  unmapped [5];
    logic [7:0]  read_only [6];
    logic [15:0] slips_old;
    logic [15:0] slips_fresh;
    logic [7:0]  next_address;
    int          first;
    int          slips_reads;
    int          switch_read;
    int          new_reads;
    bit          done_seen;
    bit          mixed;

    unmapped[0] = 8'h34;
    unmapped[1] = 8'h30;
    unmapped[2] = 8'h40;
    unmapped[3] = 8'h80;
    unmapped[4] = 8'hFC;
    read_only[0] = ADDR_ID;
    read_only[1] = ADDR_STATUS;
    read_only[2] = ADDR_PASS_CYCLES;
    read_only[3] = ADDR_LANES;
    read_only[4] = ADDR_CAPTURED;
    read_only[5] = ADDR_SLIPS;

    note("unmapped and read-only addresses");
    for (int i = 0; i < 5; i++) begin
      expect_read_response(unmapped[i], SLVERR, "(unmapped)");
      expect_write_response(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR, "(unmapped)");
    end
    for (int i = 0; i < 6; i++) begin
      expect_read_response(read_only[i], OKAY, "(read-only)");
      expect_write_response(read_only[i], 32'hFFFF_FFFF, 4'hF, SLVERR, "(read-only)");
    end
    expect_write_response(ADDR_CONTROL, {28'h0, CMD_RELEASE | CMD_FREEZE}, 4'hF, SLVERR, "(RELEASE with FREEZE)");
    core_wait(12);
    check_reset_values("after rejected writes");

    note("writable fields and unlisted bits");
    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(ADDR_IRQ_ENABLE, 32'h0000_007F);
    write_register(ADDR_LOOP_GAINS, 32'hFFFF_FFFF);
    expect_register(ADDR_LOOP_GAINS, 32'h0FFF_0FFF);
    write_register(ADDR_SLIP, 32'hFFFF_FFFF);
    expect_register(ADDR_SLIP, 32'h800F_FFFF);
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    write_register(ADDR_LOOP_GAINS, 32'h0);
    write_register(ADDR_SLIP, 32'h0);
    expect_register(ADDR_IRQ_ENABLE, 32'h0);
    expect_register(ADDR_LOOP_GAINS, 32'h0);
    expect_register(ADDR_SLIP, 32'h0);
    expect_register(ADDR_CONTROL, 32'h0, "(write-only)");

    note("SECTOR_LENGTH limits");
    expect_write_response(ADDR_SECTOR_LENGTH, 32'd1, 4'hF, OKAY, "(length 1)");
    expect_register(ADDR_SECTOR_LENGTH, 32'd1);
    expect_write_response(ADDR_SECTOR_LENGTH, 32'd0, 4'hF, SLVERR, "(length 0)");
    expect_register(ADDR_SECTOR_LENGTH, 32'd1, "after a rejected length 0");
    expect_write_response(ADDR_SECTOR_LENGTH, 32'd36865, 4'hF, SLVERR, "(length 36,865)");
    expect_write_response(ADDR_SECTOR_LENGTH, 32'hFFFF, 4'hF, SLVERR, "(length 65,535)");
    expect_register(ADDR_SECTOR_LENGTH, 32'd1, "after rejected lengths");
    expect_write_response(ADDR_SECTOR_LENGTH, 32'd36864, 4'hF, OKAY, "(length 36,864)");
    expect_register(ADDR_SECTOR_LENGTH, 32'd36864);
    expect_write_response(ADDR_SECTOR_LENGTH, 32'h0000_0010, 4'b0001, SLVERR, "(low byte makes 36,880)");
    expect_register(ADDR_SECTOR_LENGTH, 32'd36864, "after a rejected byte write");
    expect_write_response(ADDR_SECTOR_LENGTH, 32'h0000_1000, 4'b0010, OKAY, "(high byte makes 4,096)");
    expect_register(ADDR_SECTOR_LENGTH, 32'd4096, "after a byte write");
    expect_write_response(ADDR_SECTOR_LENGTH, 32'h0000_0000, 4'b0010, SLVERR, "(high byte makes 0)");
    expect_register(ADDR_SECTOR_LENGTH, 32'd4096, "after a rejected byte write");

    note("byte strobes on LOOP_GAINS, SLIP and IRQ_ENABLE");
    for (int i = 0; i < 24; i++) begin
      case (i % 3)
        0: begin address = ADDR_LOOP_GAINS; mask = 32'h0FFF_0FFF; end
        1: begin address = ADDR_SLIP; mask = 32'h800F_FFFF; end
        default: begin address = ADDR_IRQ_ENABLE; mask = 32'h0000_007F; end
      endcase
      read_register(address, old_value);
      new_value = next_random(rng_main);
      strobe = 4'(i / 3 + 4 * (i % 2 + 1) + random_below(16));
      for (int b = 0; b < 4; b++) expected[8 * b +: 8] = strobe[b] ? new_value[8 * b +: 8] : old_value[8 * b +: 8];
      write_register(address, new_value, strobe);
      expect_register(address, expected & mask, $sformatf("(strobe %04b over 0x%08h)", strobe, old_value));
    end
    write_register(ADDR_LOOP_GAINS, 32'h0A04_0806);
    write_register(ADDR_SLIP, 32'h0006_2000);

    note("write channel orders and held responses");
    for (int i = 0; i < 6; i++) begin
      new_value = next_random(rng_main) & 32'h0FFF_0FFF;
      case (i)
        0: axi_access(1'b1, ADDR_LOOP_GAINS, new_value, 4'hF, 1'b0, 8'h00, 0, 4, 0, 0, 0, 1'b1, bresp, rresp, rdata);
        1: axi_access(1'b1, ADDR_LOOP_GAINS, new_value, 4'hF, 1'b0, 8'h00, 5, 0, 0, 0, 0, 1'b1, bresp, rresp, rdata);
        2: axi_access(1'b1, ADDR_LOOP_GAINS, new_value, 4'hF, 1'b0, 8'h00, 0, 0, 0, 7, 0, 1'b1, bresp, rresp, rdata);
        3: axi_access(1'b1, ADDR_LOOP_GAINS, new_value, 4'hF, 1'b0, 8'h00, 12, 1, 0, 3, 0, 1'b1, bresp, rresp, rdata);
        4: axi_access(1'b1, ADDR_LOOP_GAINS, new_value, 4'hF, 1'b0, 8'h00, 2, 9, 0, 0, 0, 1'b1, bresp, rresp, rdata);
        default: axi_access(1'b1, ADDR_LOOP_GAINS, new_value, 4'hF, 1'b0, 8'h00, 3, 3, 0, 11, 0, 1'b1, bresp, rresp, rdata);
      endcase
      check(bresp == OKAY, $sformatf("write with channel delays, case %0d, answered %s", i, response_name(bresp)));
      axi_access(1'b0, 8'h00, 32'h0, 4'h0, 1'b1, ADDR_LOOP_GAINS, 0, 0, i, 0, 2 * i, 1'b1, bresp, rresp, rdata);
      check(rresp == OKAY && rdata == new_value, $sformatf("read with R held for %0d cycles returns 0x%08h", 2 * i, rdata));
    end

    note("no new AW or W while a B response waits");
    axi_access(1'b1, ADDR_IRQ_ENABLE, 32'h11, 4'hF, 1'b0, 8'h00, 0, 0, 0, 0, 0, 1'b0, bresp, rresp, rdata);
    taken_early = 1'b0;
    seen = 1'b0;
    for (int i = 0; i < 16; i++) begin
      cfg_awvalid = 1'b1;
      cfg_awaddr = ADDR_IRQ_ENABLE;
      cfg_wvalid = 1'b1;
      cfg_wdata = 32'h22;
      cfg_wstrb = 4'hF;
      cfg_bready = 1'b0;
      #SAMPLE_NS;
      if ((cfg_awvalid && cfg_awready) || (cfg_wvalid && cfg_wready) || (seen && !cfg_bvalid) || (cfg_bvalid && cfg_bresp != OKAY))
        taken_early = 1'b1;
      seen |= cfg_bvalid;
      @(posedge clk_cfg);
      #DRIVE_NS;
    end
    check(!taken_early && seen, "AW and W wait while B is pending, and B holds");
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    b_outstanding = 1'b0;
    take_pending_responses(1'b1, OKAY, 1'b0, 32'h0, "first write");
    write_register(ADDR_IRQ_ENABLE, 32'h22);
    expect_register(ADDR_IRQ_ENABLE, 32'h22, "after the second write");

    note("no new AR while an R response waits");
    axi_access(1'b0, 8'h00, 32'h0, 4'h0, 1'b1, ADDR_ID, 0, 0, 0, 0, 0, 1'b0, bresp, rresp, rdata);
    taken_early = 1'b0;
    seen = 1'b0;
    for (int i = 0; i < 16; i++) begin
      cfg_arvalid = 1'b1;
      cfg_araddr = ADDR_LANES;
      cfg_rready = 1'b0;
      #SAMPLE_NS;
      if ((cfg_arvalid && cfg_arready) || (seen && !cfg_rvalid) || (cfg_rvalid && cfg_rdata != 32'h4441_5452))
        taken_early = 1'b1;
      seen |= cfg_rvalid;
      @(posedge clk_cfg);
      #DRIVE_NS;
    end
    check(!taken_early && seen, "AR waits while R is pending, and R holds");
    cfg_arvalid = 1'b0;
    r_outstanding = 1'b0;
    take_pending_responses(1'b0, OKAY, 1'b1, 32'h4441_5452, "first read");
    expect_register(ADDR_LANES, 32'(lanes));

    // A read taken before the write is performed sees the old value, and one taken after it sees the new value.
    note("read and write of one register together");
    for (int i = 0; i < 14; i++) begin
      read_register(ADDR_LOOP_GAINS, old_value);
      new_value = old_value ^ (32'h0101_0101 << (i % 4)) & 32'h0FFF_0FFF;
      delay = i % 7;
      if (i < 7)
        axi_access(1'b1, ADDR_LOOP_GAINS, new_value, 4'hF, 1'b1, ADDR_LOOP_GAINS, delay, delay, 3, 0, 0, 1'b1, bresp, rresp, rdata);
      else
        axi_access(1'b1, ADDR_LOOP_GAINS, new_value, 4'hF, 1'b1, ADDR_LOOP_GAINS, 3, delay % 4, delay, 0, 0, 1'b1, bresp, rresp, rdata);
      note($sformatf("write performed at clk_cfg edge %0d, read taken at edge %0d, read 0x%08h (old 0x%08h, new 0x%08h)",
                     axi_write_cfg_edge, axi_read_cfg_edge, rdata, old_value, new_value));
      if (axi_read_cfg_edge < axi_write_cfg_edge)
        check(rdata == old_value, "a read taken before the write returns the old value");
      else if (axi_read_cfg_edge > axi_write_cfg_edge)
        check(rdata == new_value, "a read taken after the write returns the new value");
      else
        check(rdata == new_value || rdata == old_value, "a read taken with the write returns one whole value");
      check(bresp == OKAY && rresp == OKAY, "both answered OKAY");
    end
    write_register(ADDR_LOOP_GAINS, 32'h0A04_0806);

    note("events, write-one-to-clear, byte strobes and the interrupt");
    set_irq_enable(EV_CMD_REJECTED);
    command(CMD_START, 0);
    core_wait(12);
    cfg_wait(2);
    expect_register(ADDR_EVENTS, {25'h0, EV_CMD_REJECTED}, "after START in ARMED");
    check(cfg_irq, "cfg_irq high for an enabled event");
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    cfg_wait(3);
    check(!cfg_irq, "cfg_irq low once its enable is cleared");
    write_register(ADDR_IRQ_ENABLE, {25'h0, EV_CMD_REJECTED});
    cfg_wait(3);
    check(cfg_irq, "cfg_irq high again once enabled");
    write_register(ADDR_EVENTS, {25'h0, EV_CMD_REJECTED}, 4'h0);
    write_register(ADDR_EVENTS, {25'h0, ~EV_CMD_REJECTED});
    expect_register(ADDR_EVENTS, {25'h0, EV_CMD_REJECTED}, "after writes that clear nothing");
    write_register(ADDR_EVENTS, {25'h0, EV_CMD_REJECTED}, 4'h1);
    expect_register(ADDR_EVENTS, 32'h0, "after write-one-to-clear");
    cfg_wait(3);
    check(!cfg_irq, "cfg_irq low once EVENTS is clear");
    irq_enable = EV_CMD_REJECTED;

    note("CONTROL bytes that are not written carry no command");
    write_register(ADDR_CONTROL, {28'h0, CMD_START}, 4'h0);
    expect_events(7'h00, "START with no byte strobe");
    write_register(ADDR_CONTROL, {28'h0, CMD_START}, 4'b1110);
    expect_events(7'h00, "START with its byte not strobed");
    write_register(ADDR_CONTROL, {28'h0, CMD_START}, 4'b0001);
    expect_events(EV_CMD_REJECTED, "START with its byte strobed");

    note("a capture, a pass and every event with its interrupt enable");
    load_case("saturate");
    configure_case();
    for (int i = 0; i < 7; i++) begin
      set_irq_enable(7'(1 << i));
      case (i)
        0: begin
          capture_sector("capture for CAPTURE_DONE");
          release_sector();
        end
        1: begin
          push_beats(0, 3, 0, 2);
          wait_front_end_idle();
          expect_events(EV_CAPTURE_ERROR, "an early end marker");
        end
        2: begin
          capture_sector("capture for PASS_DONE");
          freeze_sector();
          load_soft("load for PASS_DONE");
          run_pass("pass for PASS_DONE", READY_ALWAYS);
        end
        3: begin
          load_soft("load for PASS_ABORTED");
          ready_mode = READY_LOW;
          command(CMD_START, 0, OKAY, 1'b0);
          core_wait(200);
          command(CMD_ABORT, 0);
          wait_events(EV_PASS_ABORTED, 200, "ABORT");
          expect_events(EV_PASS_ABORTED, "ABORT");
          settle_slips("after ABORT", SLIPS_KEPT);
          ready_mode = READY_ALWAYS;
          wait_output_quiet("ABORT");
        end
        4: begin
          command(CMD_FREEZE, stored_tag + 1);
          expect_events(EV_CMD_REJECTED, "FREEZE with a wrong tag");
        end
        5: load_soft("load for LOAD_DONE");
        default: begin
          soft_queue.push_back(case_soft[case_soft_beats - 1][63:0]);
          wait_soft_idle(400, "load with the last mark on beat 1");
          expect_events(EV_LOAD_ERROR, "a load with its last mark on beat 1");
        end
      endcase
    end

    // Read SLIPS on every third clk_cfg edge, the fastest that one read after another allows, from before the end of a
    // pass until well after it. Three passes start the reads one edge apart, so that between them every edge around
    // the update is read. The fourth pass alternates EVENTS and SLIPS, and no SLIPS read after PASS_DONE is seen in
    // EVENTS may return the old value. The update falls on a clk_cfg edge or between two, depending on the parity of
    // the pass length, so three more passes read across the even-length pass of saturate.
    note("SLIPS read back to back across its update");
    release_sector();
    load_case("slip");
    configure_case();
    capture_sector("slip capture for the reads across the update");
    freeze_sector();
    load_soft("slip soft load for the reads across the update");
    run_pass("slip pass before the reads across the update", READY_ALWAYS);
    expect_write_response(ADDR_SLIPS, 32'h0000_0000, 4'hF, SLVERR, "(read-only)");
    settle_slips("after a write to it", SLIPS_KEPT);
    for (int pass = 0; pass < 7; pass++) begin
      if (pass == 4) begin
        release_sector();
        load_case("saturate");
        configure_case();
        capture_sector("saturate capture for the reads across the update");
        freeze_sector();
      end
      if (pass < 4) use_slip_setting(pass % 2 == 0 ? 32'h8006_0800 : case_cfg[2][31:0]);
      else use_slip_setting(pass % 2 == 0 ? 32'h8006_0800 : 32'h8004_0400);
      slips_old = slips_now;
      slips_fresh = model_slips_value();
      check(slips_old[7:0] != slips_fresh[7:0] && slips_old[15:8] != slips_fresh[15:8],
            $sformatf("pass %0d changes both SLIPS fields, from %s to %s", pass, slips_text({16'h0, slips_old}),
                      slips_text({16'h0, slips_fresh})));
      load_soft($sformatf("soft load for read pass %0d", pass));
      first = out_beats.size();
      command(CMD_START, 0, OKAY, 1'b0);
      core_wait(exact_pass_cycles() - 40);
      cfg_wait(pass % 3);

      // Stream the reads, keeping the address of each read taken until its answer
      stream_address.delete();
      next_address = ADDR_SLIPS;
      slips_reads = 0;
      switch_read = -1;
      new_reads = 0;
      done_seen = 1'b0;
      mixed = 1'b0;
      for (int cycle = 0; cycle < 600 && new_reads < 8; cycle++) begin
        cfg_arvalid = 1'b1;
        cfg_araddr = next_address;
        cfg_rready = 1'b1;
        #SAMPLE_NS;
        ar_go = cfg_arvalid && cfg_arready;
        if (cfg_rvalid && stream_address.size() > 0) begin
          if (stream_address[0] == ADDR_EVENTS) begin
            done_seen |= cfg_rdata[2];
          end else begin
            slips_reads++;
            if (cfg_rdata[15:0] == slips_fresh) begin
              if (switch_read < 0) switch_read = slips_reads;
              new_reads++;
            end
            if (cfg_rresp != OKAY || cfg_rdata[31:16] != 0 || (cfg_rdata[15:0] != slips_old && cfg_rdata[15:0] != slips_fresh)
                || (cfg_rdata[15:0] == slips_old && (switch_read >= 0 || done_seen))) begin
              mixed = 1'b1;
              note($sformatf("pass %0d, read %0d: SLIPS %s, answered %s", pass, slips_reads, slips_text(cfg_rdata),
                             response_name(cfg_rresp)));
            end
          end
          void'(stream_address.pop_front());
        end
        @(posedge clk_cfg);
        #DRIVE_NS;
        if (ar_go) begin
          stream_address.push_back(next_address);
          if (pass == 3) next_address = (next_address == ADDR_SLIPS) ? ADDR_EVENTS : ADDR_SLIPS;
        end
      end
      idle_axi();
      if (stream_address.size() > 0) begin
        cfg_rready = 1'b1;
        cfg_wait(2);
        idle_axi();
      end
      note($sformatf("pass %0d: %0d SLIPS reads from edge %0d, the first new value in read %0d", pass, slips_reads,
                     pass % 3, switch_read));
      check(!mixed && switch_read > 1 && new_reads >= 8,
            $sformatf("pass %0d: every SLIPS read returns the whole old value and then the whole new one%s", pass,
                      choose(pass == 3, ", never the old one after PASS_DONE is seen", "")));
      wait_beats(first + case_out_beats, pass_limit_ns(READY_ALWAYS), $sformatf("read pass %0d", pass));
      check_frame_exact($sformatf("read pass %0d", pass), first);
      wait_events(EV_PASS_DONE, 2000, $sformatf("read pass %0d", pass));
      settle_slips($sformatf("after read pass %0d", pass), SLIPS_NEW);
      expect_events(EV_PASS_DONE, $sformatf("after read pass %0d", pass));
    end
    release_sector();

    note("register file in scan mode, where scan_clk runs every domain");
    do_scan_mode_access(1'b0);
    do_scan_mode_access(1'b1);
    check_reset_values("after scan mode");
  endtask

  // ---------------------------------------------------------------------
  // Main

  task automatic watchdog();
    #(watchdog_ns);
    $display("[%0.3f ns] BENCH FAIL %s: watchdog after %0.0f ns", $realtime, test_name, watchdog_ns);
    $finish;
  endtask

  logic [31:0] lanes_read;

  // Each run is its own process, because Verilator builds one process with every task inlined into it.
  bit tests_go = 1'b0;
  bit tests_done = 1'b0;

  initial begin
    wait (tests_go);
    if (test_name == "workload") begin
      run_workload();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "stalls") begin
      run_stalls();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "markers") begin
      run_markers();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "commands") begin
      run_commands();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "abort") begin
      run_abort();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "resets") begin
      run_resets();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "reset_min") begin
      run_reset_min();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "reset_sweep") begin
      run_reset_sweep();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "axi") begin
      run_axi();
      tests_done = 1'b1;
    end
  end


  initial begin
    // Settings
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.925;
    keep_going = $test$plusargs("keep_going");
    error_count = 0;
    check_count = 0;
    lanes = 0;
    case (test_name)
      "workload": watchdog_ns = 60000.0;
      "reset_sweep": watchdog_ns = 150000.0;
      default: watchdog_ns = 50000.0;
    endcase
    rng_main = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    rng_front_end = rng_main ^ 32'h0F0F_1111;
    rng_soft = rng_main ^ 32'h2222_3333;
    rng_out = rng_main ^ 32'h4444_5555;
    rng_axi = rng_main ^ 32'h6666_7777;

    // Quiet inputs
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    clk_dec = 1'b0;
    scan_clk = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_dec_n = 1'b0;
    fe_sample = '0;
    fe_valid = 1'b0;
    fe_sector_start = 1'b0;
    fe_sector_end = 1'b0;
    dec_soft_data = '0;
    dec_soft_valid = 1'b0;
    dec_out_ready = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    idle_axi();

    // Bench state
    core_cycle = 0;
    cfg_cycle = 0;
    dec_cycle = 0;
    cfg_edges_in_cfg_reset = 0;
    cfg_edges_after_cfg_reset = 0;
    dec_edges_in_dec_reset = 0;
    dec_edges_after_dec_reset = 0;
    dec_edges_in_core_reset = 0;
    dec_edges_after_core_reset = 0;
    last_tag = 0;
    stored_tag = 0;
    slips_now = 16'h0000;
    irq_enable = 7'h00;
    for (int i = 0; i < 4; i++) command_count[i] = 0;
    fe_gaps = 1'b0;
    fe_sent = 0;
    soft_gaps = 1'b0;
    soft_flush = 1'b0;
    soft_taken = 0;
    soft_go = 1'b0;
    soft_last_take_ns = 0.0;
    ready_mode = READY_ALWAYS;
    stall_left = 0;
    out_go = 1'b0;
    out_go_data = '0;
    out_held = 1'b0;
    out_held_data = '0;
    out_present_cycle = 0;
    out_first_present_ns = 0.0;
    axi_write_core_cycle = 0;
    axi_b_core_cycle = 0;
    axi_write_cfg_edge = 0;
    axi_read_cfg_edge = 0;
    axi_b_time_ns = 0.0;
    b_outstanding = 1'b0;
    r_outstanding = 1'b0;
    axi_abandoned = 1'b0;
    request_pending = 1'b0;
    step_pending = 1'b0;
    write_edge_ns = 0.0;
    sweep_reset_done = 1'b0;
    functional_clocks_held = 1'b0;
    scan_watch = 1'b0;
    case_name = "";
    case_length = 0;
    case_beats = 0;
    case_samples = 0;
    case_soft_beats = 0;
    case_out_beats = 0;
    case_gains = '0;
    case_slip = '0;
    build_coefficients();
    note($sformatf("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns));

    fork
      drive_core_and_cfg_clocks();
      drive_dec_clock();
      drive_scan_clock();
      watch_scan_outputs();
      drive_front_end();
      drive_soft_stream();
      watch_output_stream();
      serve_axi();
      serve_steps();
      watchdog();
    join_none

    power_up();

    // Lanes
    read_register(ADDR_LANES, lanes_read);
    lanes = int'(lanes_read);
    check(lanes >= 3 && lanes <= 5, $sformatf("LANES reads %0d, within 3 to 5", lanes));
    $display("FIGURE lanes %0d", lanes);
    check_reset_values("after power-up");

    if (!(test_name inside {"workload", "stalls", "markers", "commands", "abort", "resets", "reset_min", "reset_sweep", "axi"}))
      fail($sformatf("unknown test %s", test_name));
    tests_go = 1'b1;
    wait (tests_done);

    #10.0;
    if (error_count == 0) begin
      $display("%0d checks passed", check_count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d of %0d checks failed", test_name, error_count, check_count);
    end
    $finish;
  end

endmodule
