// ============================================================================
// callao_tb.sv
// Self-checking top-level testbench of callao_ime
// ============================================================================
`timescale 1ns/1ps

// Inputs move with nonblocking assignments, also in the initial block's
// tasks, so that a change made on a clock edge is seen after that edge.
/* verilator lint_off INITIALDLY */

module callao_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int          SCAN_PORTS   = 108;

  localparam logic [7:0]  ADDR_LAMBDA  = 8'h00;
  localparam logic [7:0]  ADDR_WEIGHT  = 8'h04;
  localparam logic [7:0]  ADDR_STATUS  = 8'h08;
  localparam logic [7:0]  ADDR_RESULTS = 8'h0c;
  localparam logic [31:0] LAMBDA_RESET = 32'h0000_0000;
  localparam logic [31:0] WEIGHT_RESET = 32'h0000_0001;
  localparam logic [31:0] LAMBDA_MASK  = 32'h0000_0fff;
  localparam logic [31:0] WEIGHT_MASK  = 32'h0007_ffff;
  localparam logic [31:0] STATUS_MASK  = 32'h007f_ffff;

  // Rising edges of a domain's clock counted from the first one that sees a
  // reset pin's new level. Ports may complete a transfer at assertion edge 2,
  // are low from edge 3 on and through release edge 4, and follow their
  // normal rules again at release edge 5.
  localparam int          STOP_EDGE    = 3;
  localparam int          RESUME_EDGE  = 4;
  localparam int          MIN_RESET    = 4;

  // Flops are reset from assertion edge 4 through release edge 3, so a
  // transfer taken from assertion edge 1 on is lost with them.
  localparam int          LAST_RESET   = 3;

  // The core flops, the result count among them, are reset first at
  // assertion edge 4, also when the pin has risen before it.
  localparam int          CLEAR_EDGE   = 4;

  localparam longint      IDLE_LIMIT   = 20000;
  localparam int          MAX_ERRORS   = 8;
  localparam int          DRAIN_CYCLES = 400;
  localparam int          SKIP_RESULTS = 2;
  localparam real         BLOCK_BUDGET = 185.0;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================
  logic                  clk        = 1'b0;
  logic                  axil_clk   = 1'b0;
  logic                  rst_n      = 1'b0;
  logic                  axil_rst_n = 1'b0;

  logic [63:0]           ref_data   = '0;
  logic                  ref_valid  = 1'b0;
  wire                   ref_ready;
  logic [63:0]           blk_data   = '0;
  logic                  blk_valid  = 1'b0;
  wire                   blk_ready;
  wire  [63:0]           res_data;
  wire                   res_valid;
  logic                  res_ready  = 1'b0;

  logic [7:0]            s_axil_awaddr  = '0;
  logic                  s_axil_awvalid = 1'b0;
  wire                   s_axil_awready;
  logic [31:0]           s_axil_wdata   = '0;
  logic [3:0]            s_axil_wstrb   = '0;
  logic                  s_axil_wvalid  = 1'b0;
  wire                   s_axil_wready;
  wire  [1:0]            s_axil_bresp;
  wire                   s_axil_bvalid;
  logic                  s_axil_bready  = 1'b0;
  logic [7:0]            s_axil_araddr  = '0;
  logic                  s_axil_arvalid = 1'b0;
  wire                   s_axil_arready;
  wire  [31:0]           s_axil_rdata;
  wire  [1:0]            s_axil_rresp;
  wire                   s_axil_rvalid;
  logic                  s_axil_rready  = 1'b0;

  logic                  scan_en = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  wire  [SCAN_PORTS-1:0] scan_out;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  callao_ime dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .ref_data       (ref_data),
    .ref_valid      (ref_valid),
    .ref_ready      (ref_ready),
    .blk_data       (blk_data),
    .blk_valid      (blk_valid),
    .blk_ready      (blk_ready),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  string       test_name  = "workload";
  string       then_name  = "";
  string       case_dir   = "tests/cases";
  string       case_name  = "";
  int          seed       = 1;
  real         period_ns  = 0.833;
  longint      max_cycles = 2000000;

  longint      cycle          = 0;
  longint      axil_cycle     = 0;
  longint      last_progress  = 0;
  longint      axil_progress  = 0;
  int          errors         = 0;
  bit          checks_on      = 1'b0;

  // random streams, one per source
  logic [31:0] ref_rng = 32'h1;
  logic [31:0] blk_rng = 32'h2;
  logic [31:0] res_rng = 32'h3;
  logic [31:0] axi_rng = 32'h4;

  // case data
  logic [79:0] ref_lines [$];
  logic [79:0] blk_lines [$];
  logic [63:0] res_lines [$];

  // ==========================================================================
  // Reporting
  // ==========================================================================
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s (test %s, case %s, cycle %0d, %.1f ns)", message, test_name, case_name, cycle, $realtime);
    if (errors >= MAX_ERRORS) begin
      $error("%0d errors, run stopped", errors);
      $finish;
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  function automatic string fields(input logic [63:0] word);
    return $sformatf("cost %0d sad %0d ref %0d mv (%0d, %0d) top %0d",
                     word[19:0], word[33:20], word[34], $signed(word[47:35]), $signed(word[60:48]), word[63:61]);
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // ==========================================================================
  // Clock generation
  // ==========================================================================
  // axil_clk toggles on every rising edge of clk, so their rising edges align.
  realtime half_high;
  realtime half_low;

  initial begin : clocks
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    period_ps = int'(period_ns * 1000.0);
    half_high = real'(period_ps / 2) / 1000.0;
    half_low  = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      /* verilator lint_off ZERODLY */
      #(half_low);
      /* verilator lint_on ZERODLY */
      clk      = 1'b1;
      axil_clk = ~axil_clk;
      /* verilator lint_off ZERODLY */
      #(half_high);
      /* verilator lint_on ZERODLY */
      clk      = 1'b0;
    end
  end

  always @(posedge clk)      cycle <= cycle + 1;
  always @(posedge axil_clk) axil_cycle <= axil_cycle + 1;

  // ==========================================================================
  // Reset windows
  // ==========================================================================
  // Counted at each rising edge from the pin level seen there. Pins only move
  // after an edge, so the count is exact.
  int  core_low_edges  = 0;
  int  core_high_edges = 1000;
  int  core_last_low   = 0;
  int  cfg_low_edges   = 0;
  int  cfg_high_edges  = 1000;
  int  cfg_last_low    = 0;
  int  cfg_epoch       = 0;
  bit  core_acted      = 1'b0;
  bit  cfg_acted       = 1'b0;

  // cycle and axil_cycle at assertion edge 1 of the last reset of each pin
  longint core_first_edge = 0;
  longint cfg_first_edge  = 0;

  always @(negedge axil_rst_n) cfg_epoch++;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_low_edges == 0) core_first_edge <= cycle;
      if (core_low_edges + 1 >= STOP_EDGE) core_acted <= 1'b1;
      core_low_edges  <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      if (core_high_edges == 0) core_last_low <= core_low_edges;
      core_low_edges  <= 0;
      core_high_edges <= (core_high_edges < 1000) ? core_high_edges + 1 : core_high_edges;
    end
  end

  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      if (cfg_low_edges == 0) cfg_first_edge <= axil_cycle;
      if (cfg_low_edges + 1 >= STOP_EDGE) cfg_acted <= 1'b1;
      cfg_low_edges  <= cfg_low_edges + 1;
      cfg_high_edges <= 0;
    end else begin
      if (cfg_high_edges == 0) cfg_last_low <= cfg_low_edges;
      cfg_low_edges  <= 0;
      cfg_high_edges <= (cfg_high_edges < 1000) ? cfg_high_edges + 1 : cfg_high_edges;
    end
  end

  // Values below are those of the current edge, before the counters move.
  // No output is judged before the first reset has reached the ports.
  function automatic bit core_judged();
    return checks_on && (core_acted || (!rst_n && core_low_edges + 1 >= STOP_EDGE));
  endfunction

  function automatic bit cfg_judged();
    return checks_on && (cfg_acted || (!axil_rst_n && cfg_low_edges + 1 >= STOP_EDGE));
  endfunction

  // Ports are held low from assertion edge 3 through release edge 4. The
  // edges are counted over both sequences together, because a pulse shorter
  // than three cycles is released before its window opens.
  function automatic bit window_idle(input bit pin, input int low_edges, input int high_edges, input int last_low);
    int low;
    if (!pin) return low_edges + 1 >= STOP_EDGE;
    low = (high_edges == 0) ? low_edges : last_low;
    return low > 0 && high_edges < RESUME_EDGE && low + high_edges + 1 >= STOP_EDGE;
  endfunction

  function automatic bit core_must_idle();
    return window_idle(rst_n, core_low_edges, core_high_edges, core_last_low);
  endfunction

  function automatic bit cfg_must_idle();
    return window_idle(axil_rst_n, cfg_low_edges, cfg_high_edges, cfg_last_low);
  endfunction

  function automatic string edge_name(input bit pin, input int low_edges, input int high_edges);
    if (pin) return $sformatf("release edge %0d", high_edges + 1);
    return $sformatf("assertion edge %0d", low_edges + 1);
  endfunction

  // The port's own rules hold at assertion edges 1 and 2. The bench's
  // sources may withdraw an offer once their reset pin is low.
  function automatic bit core_source_free();
    return !rst_n || core_must_idle();
  endfunction

  function automatic bit cfg_source_free();
    return !axil_rst_n || cfg_must_idle();
  endfunction

  function automatic bit cfg_resetting();
    int low;
    if (!axil_rst_n) return 1'b1;
    low = (cfg_high_edges == 0) ? cfg_low_edges : cfg_last_low;
    return low > 0 && cfg_high_edges < LAST_RESET;
  endfunction

  // first edge after each release at which a ready was seen high
  int ref_resume = -1;
  int blk_resume = -1;

  // ==========================================================================
  // Core port monitor
  // ==========================================================================
  logic [63:0] res_expect [$];
  longint      res_cycles [$];
  int          res_count  = 0;
  int          blk_beats  = 0;
  bit          res_held   = 1'b0;
  logic [63:0] res_held_data;
  bit          ref_offered = 1'b0;
  bit          blk_offered = 1'b0;
  logic [63:0] ref_offered_data;
  logic [63:0] blk_offered_data;
  bit          core_idle_probe = 1'b0;

  always @(posedge clk) begin : core_monitor
    if (core_judged()) begin
      if ($isunknown({ref_ready, blk_ready, res_valid}))
        fail($sformatf("unknown level on ref_ready %b blk_ready %b res_valid %b", ref_ready, blk_ready, res_valid));
      if (core_must_idle() && (ref_ready || blk_ready || res_valid))
        fail($sformatf("core port active in reset (ref_ready %b blk_ready %b res_valid %b, %s)",
                       ref_ready, blk_ready, res_valid, edge_name(rst_n, core_low_edges, core_high_edges)));

      // held result stays put
      if (res_held && !core_must_idle()) begin
        if (!res_valid)
          fail("res_valid fell before res_ready");
        else if (res_data !== res_held_data)
          fail($sformatf("res_data changed while held: %h to %h", res_held_data, res_data));
      end
      res_held      <= res_valid && !res_ready;
      res_held_data <= res_data;

      // the bench's own sources keep an offered beat until it is taken
      if (!core_source_free()) begin
        if (ref_offered && (!ref_valid || ref_data !== ref_offered_data))
          fail("bench dropped or changed a ref_ beat before it was taken");
        if (blk_offered && (!blk_valid || blk_data !== blk_offered_data))
          fail("bench dropped or changed a blk_ beat before it was taken");
      end
      ref_offered      <= ref_valid && !ref_ready;
      ref_offered_data <= ref_data;
      blk_offered      <= blk_valid && !blk_ready;
      blk_offered_data <= blk_data;

      // The merge takes best_cost[19:16] of every tile untimed, as constant
      // zero, so no result may carry those bits.
      if (res_valid && !core_must_idle())
        assert (res_data[19:16] == 4'd0)
        else fail($sformatf("result cost %h has bits 19 to 16 set", res_data[19:0]));

      if (res_valid && res_ready) begin
        last_progress <= cycle;
        if ($isunknown(res_data)) begin
          fail($sformatf("result %0d has unknown bits: %h", res_count, res_data));
        end else if (res_count >= res_expect.size()) begin
          fail($sformatf("extra result %0d of %0d: %h (%s)", res_count, res_expect.size(), res_data, fields(res_data)));
        end else if (res_data !== res_expect[res_count]) begin
          fail($sformatf("result mismatch, case %s block %0d: expected %h (%s), got %h (%s)",
                         case_name, res_count, res_expect[res_count], fields(res_expect[res_count]),
                         res_data, fields(res_data)));
        end
        res_cycles.push_back(cycle);
        res_count++;
      end

      if ((ref_valid && ref_ready) || (blk_valid && blk_ready))
        last_progress <= cycle;
      if (blk_valid && blk_ready && !core_source_free())
        blk_beats++;

      // With the engine idle and nothing offered, only a reset may lower
      // the stream readies, and only in its window.
      if (core_idle_probe && !core_must_idle() && !(ref_ready && blk_ready))
        fail($sformatf("idle core ports not ready (ref_ready %b blk_ready %b, %s)", ref_ready, blk_ready,
                       edge_name(rst_n, core_low_edges, core_high_edges)));

      // idle engine after a full reset: both streams ready at release edge 5
      if (rst_n && core_high_edges == RESUME_EDGE && core_last_low >= MIN_RESET && !(ref_ready && blk_ready))
        fail($sformatf("core ports not ready at release edge %0d (ref_ready %b blk_ready %b)", RESUME_EDGE + 1,
                       ref_ready, blk_ready));

      if (rst_n && core_high_edges < 40) begin
        if (ref_resume < 0 && ref_ready) ref_resume = core_high_edges + 1;
        if (blk_resume < 0 && blk_ready) blk_resume = core_high_edges + 1;
      end
    end
  end

  task automatic res_begin_pass();
    res_expect = res_lines;
    res_cycles = {};
    res_count  = 0;
    blk_beats  = 0;
  endtask

  // ==========================================================================
  // Result count
  // ==========================================================================
  // RESULTS as the engine must hold it: one more at each result transfer,
  // and cleared at assertion edge 4 of a core reset of any length. A
  // configuration reset leaves it alone. The count moves after the edge, so
  // a read taken at an edge sees the value from before it.
  logic [15:0] results_model = '0;

  function automatic bit core_clear_edge();
    int low;
    if (!rst_n) return core_low_edges + 1 == CLEAR_EDGE;
    low = (core_high_edges == 0) ? core_low_edges : core_last_low;
    return low > 0 && low < CLEAR_EDGE && low + core_high_edges + 1 == CLEAR_EDGE;
  endfunction

  always @(posedge clk) begin : result_counter
    if (core_clear_edge())
      results_model <= 16'd0;
    else if (res_valid && res_ready)
      results_model <= results_model + 16'd1;
  end

  // ==========================================================================
  // AXI4-Lite monitor
  // ==========================================================================
  int          wr_open = 0;
  int          rd_open = 0;
  bit          b_held  = 1'b0;
  bit          r_held  = 1'b0;
  bit          aw_offered = 1'b0;
  bit          ar_offered = 1'b0;
  logic [43:0] aw_offered_beat;
  logic [7:0]  ar_offered_addr;
  logic [1:0]  b_held_resp;
  logic [33:0] r_held_beat;

  always @(posedge axil_clk) begin : axil_monitor
    bit aw_take;
    bit w_take;
    bit ar_take;
    aw_take = s_axil_awvalid && s_axil_awready;
    w_take  = s_axil_wvalid && s_axil_wready;
    ar_take = s_axil_arvalid && s_axil_arready;
    if (cfg_judged()) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}))
        fail($sformatf("unknown level on AXI4-Lite outputs: awready %b wready %b bvalid %b arready %b rvalid %b",
                       s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
      if (cfg_must_idle() && (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid))
        fail($sformatf("AXI4-Lite port active in reset (awready %b wready %b bvalid %b arready %b rvalid %b, %s)",
                       s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid,
                       edge_name(axil_rst_n, cfg_low_edges, cfg_high_edges)));

      // a first access offered through the reset is taken at release edge 5
      if (axil_rst_n && cfg_high_edges == RESUME_EDGE && cfg_last_low >= MIN_RESET) begin
        if (s_axil_awvalid && s_axil_wvalid && !(s_axil_awready && s_axil_wready))
          fail($sformatf("write not taken at release edge %0d", RESUME_EDGE + 1));
        if (s_axil_arvalid && !s_axil_arready)
          fail($sformatf("read not taken at release edge %0d", RESUME_EDGE + 1));
      end

      if (cfg_must_idle()) begin
        wr_open <= 0;
        rd_open <= 0;
        b_held  <= 1'b0;
        r_held  <= 1'b0;
      end else begin
        // write channel
        if (s_axil_awready != s_axil_wready)
          fail($sformatf("awready %b and wready %b differ", s_axil_awready, s_axil_wready));
        if (s_axil_awready && (!s_axil_awvalid || !s_axil_wvalid || wr_open > 0))
          fail("awready high without both valids or with a response pending");
        if (aw_take != w_take)
          fail($sformatf("AW and W accepted apart (aw %b w %b)", aw_take, w_take));
        if (s_axil_bvalid && wr_open == 0)
          fail("bvalid with no write outstanding");
        if (s_axil_bvalid && s_axil_bresp !== 2'b00)
          fail($sformatf("BRESP %b", s_axil_bresp));
        if (b_held && (!s_axil_bvalid || s_axil_bresp !== b_held_resp))
          fail("B changed before bready");
        if (aw_take && wr_open - int'(s_axil_bvalid && s_axil_bready) > 0)
          fail("a second write accepted while a response is pending");
        wr_open <= wr_open + int'(aw_take) - int'(s_axil_bvalid && s_axil_bready);
        b_held      <= s_axil_bvalid && !s_axil_bready;
        b_held_resp <= s_axil_bresp;

        // read channel
        if (s_axil_arready && (!s_axil_arvalid || rd_open > 0))
          fail("arready high without arvalid or with read data pending");
        if (s_axil_rvalid && rd_open == 0)
          fail("rvalid with no read outstanding");
        if (s_axil_rvalid && s_axil_rresp !== 2'b00)
          fail($sformatf("RRESP %b", s_axil_rresp));
        if (s_axil_rvalid && $isunknown(s_axil_rdata))
          fail($sformatf("unknown RDATA %h", s_axil_rdata));
        if (r_held && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} !== r_held_beat))
          fail("R changed before rready");
        if (ar_take && rd_open - int'(s_axil_rvalid && s_axil_rready) > 0)
          fail("a second read accepted while data is pending");
        rd_open <= rd_open + int'(ar_take) - int'(s_axil_rvalid && s_axil_rready);
        r_held      <= s_axil_rvalid && !s_axil_rready;
        r_held_beat <= {s_axil_rresp, s_axil_rdata};

        // the bench's own master keeps an offer until it is taken
        if (!cfg_source_free()) begin
          if (aw_offered && (!s_axil_awvalid || !s_axil_wvalid ||
                             {s_axil_awaddr, s_axil_wdata, s_axil_wstrb} !== aw_offered_beat))
            fail("bench dropped or changed a write before it was taken");
          if (ar_offered && (!s_axil_arvalid || s_axil_araddr !== ar_offered_addr))
            fail("bench dropped or changed a read before it was taken");
        end
      end
      aw_offered      <= s_axil_awvalid && !aw_take;
      aw_offered_beat <= {s_axil_awaddr, s_axil_wdata, s_axil_wstrb};
      ar_offered      <= s_axil_arvalid && !ar_take;
      ar_offered_addr <= s_axil_araddr;

      if (aw_take || ar_take || (s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready))
        axil_progress <= cycle;
    end
  end

  // ==========================================================================
  // Ready generators
  // ==========================================================================
  int res_mode = 0;   // 0 always ready, 1 held low, 2 random with long holds, 3 set by the test
  int axi_mode = 0;   // 0 always ready, 1 random holds, 2 held low
  bit res_long = 1'b0;
  int b_hold   = 0;
  int r_hold   = 0;

  always @(negedge clk) begin
    case (res_mode)
      0:       res_ready <= 1'b1;
      1:       res_ready <= 1'b0;
      3:       ;
      default: begin
        res_rng   = next_random(res_rng);
        res_ready <= !res_long && (res_rng[9:0] < 10'd640);
      end
    endcase
  end

  // bready and rready fall for 1 to 48 clk cycles at a time, so responses
  // wait at the port while STATUS and the registers move on
  always @(negedge clk) begin
    if (axi_mode == 0) begin
      b_hold = 0;
      r_hold = 0;
      s_axil_bready <= 1'b1;
      s_axil_rready <= 1'b1;
    end else if (axi_mode == 2) begin
      s_axil_bready <= 1'b0;
      s_axil_rready <= 1'b0;
    end else begin
      axi_rng = next_random(axi_rng);
      if (b_hold > 0) b_hold--;
      else if (axi_rng[2:0] == 3'd0) b_hold = 1 + int'(axi_rng[15:8]) % 48;
      if (r_hold > 0) r_hold--;
      else if (axi_rng[5:3] == 3'd0) r_hold = 1 + int'(axi_rng[23:16]) % 48;
      s_axil_bready <= (b_hold == 0);
      s_axil_rready <= (r_hold == 0);
    end
  end

  // ==========================================================================
  // Stream control
  // ==========================================================================
  bit          stream_abort  = 1'b0;
  bit          ref_active    = 1'b0;
  bit          blk_active    = 1'b0;
  int          ref_line      = 0;
  int          blk_line      = 0;
  int          ref_gap_mode  = 0;   // 0 none, 1 fixed, 2 random up to ref_gap_max
  int          ref_gap_fixed = 1;
  int          ref_gap_min   = 0;
  int          ref_gap_max   = 3;
  int          blk_gap_mode  = 0;   // 0 none, 1 random up to blk_gap_max
  int          blk_gap_max   = 3;
  bit          cfg_hold      = 1'b0;
  bit          ref_sampling  = 1'b0;
  bit          blk_sampling  = 1'b0;
  logic [31:0] ref_weight    = WEIGHT_RESET;
  logic [31:0] blk_lambda    = LAMBDA_RESET;
  bit          poll_fill     = 1'b0;
  int          weight_writes = 0;
  int          waiting_writes = 0;

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  always @(posedge clk) begin
    if (checks_on && cycle - last_progress > IDLE_LIMIT && cycle - axil_progress > IDLE_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (ref line %0d, blk line %0d, results %0d of %0d)",
                     IDLE_LIMIT, ref_line, blk_line, res_count, res_expect.size()));
      finish_run();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      finish_run();
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  // One write or read at a time: stream drivers and test steps take
  // axi_lock around each access. The shadows follow the register map.
  bit          axi_lock      = 1'b0;
  longint      aw_edge       = 0;
  longint      ar_edge       = 0;
  longint      ar_core_edge  = 0;
  logic [31:0] lambda_shadow = LAMBDA_RESET;
  logic [31:0] weight_shadow = WEIGHT_RESET;

  // register values at the edge at which the last read was taken
  logic [31:0] lambda_read   = LAMBDA_RESET;
  logic [31:0] weight_read   = WEIGHT_RESET;
  logic [15:0] results_read  = '0;

  // A transfer taken at assertion edge 1 or 2 still meets the registers as
  // they were, because their flops are reset from edge 4 on.
  logic [31:0] lambda_before = LAMBDA_RESET;
  logic [31:0] weight_before = WEIGHT_RESET;

  always @(negedge axil_rst_n) begin
    lambda_before = lambda_shadow;
    weight_before = weight_shadow;
    lambda_shadow = LAMBDA_RESET;
    weight_shadow = WEIGHT_RESET;
  end

  task automatic axi_acquire();
    while (axi_lock) @(negedge clk);
    axi_lock = 1'b1;
  endtask

  task automatic axi_release();
    axi_lock = 1'b0;
  endtask

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] data,
                                              input logic [3:0] strobe);
    logic [31:0] value;
    value = old_value;
    for (int i = 0; i < 4; i++)
      if (strobe[i]) value[8*i +: 8] = data[8*i +: 8];
    return value;
  endfunction

  // Without now, valids rise at the next falling edge of axil_clk. An
  // offer is held through a configuration reset and must be taken after it.
  // A transfer taken before or during the reset loses its response, so done
  // stays low.
  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input bit now, output bit done);
    int  epoch;
    bit  taken;
    bit  lost;
    epoch = cfg_epoch;
    done  = 1'b0;
    taken = 1'b0;
    lost  = 1'b0;
    if (!now) @(negedge axil_clk);
    s_axil_awaddr  <= addr;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata   <= data;
    s_axil_wstrb   <= strobe;
    s_axil_wvalid  <= 1'b1;
    forever begin
      @(posedge axil_clk);
      if (!taken) begin
        if (s_axil_awready && s_axil_wready) begin
          taken   = 1'b1;
          aw_edge = axil_cycle;
          epoch   = cfg_epoch;
          lost    = cfg_resetting();
          // registers take the value at this edge
          if (!lost) begin
            case (addr[7:2])
              6'd0: lambda_shadow = merge_bytes(lambda_shadow, data, strobe) & LAMBDA_MASK;
              6'd1: weight_shadow = merge_bytes(weight_shadow, data, strobe) & WEIGHT_MASK;
              default: ;
            endcase
          end else begin
            case (addr[7:2])
              6'd0: lambda_before = merge_bytes(lambda_before, data, strobe) & LAMBDA_MASK;
              6'd1: weight_before = merge_bytes(weight_before, data, strobe) & WEIGHT_MASK;
              default: ;
            endcase
          end
          // the address and data are free once taken
          @(negedge axil_clk);
          s_axil_awvalid <= 1'b0;
          s_axil_wvalid  <= 1'b0;
          s_axil_awaddr  <= addr + 8'h04;
          s_axil_wdata   <= ~data;
          s_axil_wstrb   <= ~strobe;
        end
      end else if (s_axil_bvalid && s_axil_bready) begin
        done = 1'b1;
        break;
      end else if (lost || cfg_epoch != epoch || !axil_rst_n) begin
        break;
      end
    end
  endtask

  task automatic axi_read(input logic [7:0] addr, input bit now, output logic [31:0] data, output bit done);
    int epoch;
    bit taken;
    bit lost;
    epoch = cfg_epoch;
    done  = 1'b0;
    taken = 1'b0;
    lost  = 1'b0;
    data  = '0;
    if (!now) @(negedge axil_clk);
    s_axil_araddr  <= addr;
    s_axil_arvalid <= 1'b1;
    forever begin
      @(posedge axil_clk);
      if (!taken) begin
        if (s_axil_arready) begin
          taken       = 1'b1;
          ar_edge      = axil_cycle;
          ar_core_edge = cycle;
          epoch        = cfg_epoch;
          lost         = cfg_resetting();
          lambda_read  = lost ? lambda_before : lambda_shadow;
          weight_read  = lost ? weight_before : weight_shadow;
          results_read = results_model;
          @(negedge axil_clk);
          s_axil_arvalid <= 1'b0;
          s_axil_araddr  <= addr + 8'h04;
        end
      end else if (s_axil_rvalid && s_axil_rready) begin
        data = s_axil_rdata;
        done = 1'b1;
        break;
      end else if (lost || cfg_epoch != epoch || !axil_rst_n) begin
        break;
      end
    end
  endtask

  // expected data of the last read; STATUS is checked for its unused bits only
  task automatic check_read_value(input logic [7:0] addr, input logic [31:0] data, input string where);
    case (addr[7:2])
      6'd0: if (data !== lambda_read)
              fail($sformatf("%s: LAMBDA read %h, expected %h", where, data, lambda_read));
      6'd1: if (data !== weight_read)
              fail($sformatf("%s: WEIGHT read %h, expected %h", where, data, weight_read));
      6'd2: if ((data & ~STATUS_MASK) != 0)
              fail($sformatf("%s: STATUS read %h with unused bits set", where, data));
      6'd3: if (data !== {16'd0, results_read})
              fail($sformatf("%s: RESULTS read %h, expected %h", where, data, {16'd0, results_read}));
      default: if (data !== 32'h0)
              fail($sformatf("%s: address %h read %h, expected 0", where, addr, data));
    endcase
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strobe);
    bit done;
    axi_acquire();
    axi_write(addr, data, strobe, 1'b0, done);
    axi_release();
    if (!done) fail($sformatf("write to %h dropped outside a reset", addr));
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    bit done;
    axi_acquire();
    axi_read(addr, 1'b0, data, done);
    axi_release();
    if (!done) fail($sformatf("read of %h dropped outside a reset", addr));
  endtask

  task automatic reg_check(input logic [7:0] addr, input string where);
    logic [31:0] data;
    reg_read(addr, data);
    check_read_value(addr, data, where);
  endtask

  task automatic status_expect(input logic [31:0] value, input logic [31:0] mask, input string where);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    check_read_value(ADDR_STATUS, data, where);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: STATUS %h, expected %h under mask %h", where, data, value, mask));
  endtask

  // ==========================================================================
  // Transfer agents
  // ==========================================================================
  // A step that offers a write and a read together, or moves a reset pin
  // while a transfer runs, hands the transfer to these processes and then
  // waits for them. Verilator fails to compile fork and join inside the main
  // sequence once its code is split over many functions.
  bit          write_request  = 1'b0;
  logic [7:0]  write_address  = '0;
  logic [31:0] write_value    = '0;
  logic [3:0]  write_strobe   = '0;
  bit          write_now      = 1'b0;
  bit          write_answered = 1'b0;

  bit          read_request   = 1'b0;
  logic [7:0]  read_address   = '0;
  bit          read_now       = 1'b0;
  bit          read_check     = 1'b0;
  string       read_label     = "";
  logic [31:0] read_value     = '0;
  bit          read_answered  = 1'b0;

  initial begin : write_agent
    forever begin
      wait (write_request);
      axi_write(write_address, write_value, write_strobe, write_now, write_answered);
      write_request = 1'b0;
    end
  end

  // A requested check runs as soon as the read completes, before a reset
  // that is still under way returns the shadow values to reset.
  initial begin : read_agent
    forever begin
      wait (read_request);
      axi_read(read_address, read_now, read_value, read_answered);
      if (read_check && read_answered) check_read_value(read_address, read_value, read_label);
      read_request = 1'b0;
    end
  end

  task automatic write_start(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                             input bit now);
    write_address = addr;
    write_value   = data;
    write_strobe  = strobe;
    write_now     = now;
    write_request = 1'b1;
  endtask

  task automatic read_start(input logic [7:0] addr, input bit now, input bit check, input string label);
    read_address = addr;
    read_now     = now;
    read_check   = check;
    read_label   = label;
    read_request = 1'b1;
  endtask

  task automatic transfers_wait();
    wait (!write_request && !read_request);
  endtask

  // ==========================================================================
  // Stall agents
  // ==========================================================================
  // In the stall runs a poller reads STATUS and the registers between the
  // streams' own writes, and every few results res_ready is held low for 3
  // to 7 block times. At the end of a hold STATUS is read with res_ready
  // still low: no search running, no block waiting for columns and at least
  // three blocks taken but not returned show the engine waiting for a result
  // slot.
  bit          status_poll  = 1'b0;
  int          polls        = 0;
  logic [31:0] poll_rng     = 32'h5;
  int          hold_every   = 0;
  int          hold_at      = -1;
  int          long_holds   = 0;
  int          slot_waits   = 0;
  logic [31:0] hold_rng     = 32'h6;

  initial begin : poller
    logic [31:0] data;
    logic [7:0]  addr;
    bit          done;
    forever begin
      wait (status_poll);
      poll_rng = next_random(poll_rng);
      repeat (16 + int'(poll_rng[7:0]) % 112) @(negedge clk);
      if (!status_poll || cfg_hold || axi_lock) continue;
      case (poll_rng[10:8])
        3'd0:    addr = ADDR_LAMBDA;
        3'd1:    addr = ADDR_WEIGHT;
        3'd2:    addr = 8'h0c;
        default: addr = ADDR_STATUS;
      endcase
      axi_lock = 1'b1;
      axi_read(addr, 1'b0, data, done);
      axi_lock = 1'b0;
      if (!done) fail($sformatf("poll of %h dropped outside a reset", addr));
      else check_read_value(addr, data, "poll");
      polls++;
    end
  end

  initial begin : result_holder
    logic [31:0] status;
    int          length;
    int          waiting;
    forever begin
      @(negedge clk);
      if (res_mode == 2 && hold_every > 0 && res_count > 0 && res_count % hold_every == 0 &&
          res_count != hold_at && res_count < res_expect.size()) begin
        hold_at  = res_count;
        res_long = 1'b1;
        hold_rng = next_random(hold_rng);
        length   = 480 + int'(hold_rng[15:0]) % 640;
        repeat (length) @(negedge clk);
        reg_read(ADDR_STATUS, status);
        check_read_value(ADDR_STATUS, status, "status at the end of a result hold");
        waiting = blk_beats / 9 - res_count;
        if (!status[22] && !status[21] && waiting >= 3) slot_waits++;
        long_holds++;
        res_long = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================
  task automatic read_stream_file(input string path, input bit is_ref);
    int          fd;
    int          count;
    bit          ended;
    logic [79:0] word;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    ended = 1'b0;
    while (!ended && !$feof(fd)) begin
      count = $fscanf(fd, "%h\n", word);
      if (count != 1) break;
      if (word[79:76] == 4'hf) ended = 1'b1;
      else if (is_ref) ref_lines.push_back(word);
      else blk_lines.push_back(word);
    end
    $fclose(fd);
    if (!ended) begin
      fail($sformatf("%s has no end line", path));
      finish_run();
    end
  endtask

  task automatic load_case(input string name);
    int          fd;
    int          count;
    bit          ended;
    logic [63:0] word;
    case_name = name;
    ref_lines = {};
    blk_lines = {};
    res_lines = {};
    read_stream_file({case_dir, "/", name, "/ref.hex"}, 1'b1);
    read_stream_file({case_dir, "/", name, "/blk.hex"}, 1'b0);
    fd = $fopen({case_dir, "/", name, "/res.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/%s/res.hex", case_dir, name));
      finish_run();
    end
    ended = 1'b0;
    while (!ended && !$feof(fd)) begin
      count = $fscanf(fd, "%h\n", word);
      if (count != 1) break;
      if (word == 64'hffff_ffff_ffff_ffff) ended = 1'b1;
      else res_lines.push_back(word);
    end
    $fclose(fd);
    if (!ended) begin
      fail($sformatf("%s/%s/res.hex has no end line", case_dir, name));
      finish_run();
    end
    $display("case %s: %0d reference lines, %0d block lines, %0d results", name, ref_lines.size(),
             blk_lines.size(), res_lines.size());
  endtask

  // ==========================================================================
  // Stream drivers
  // ==========================================================================
  // Each file is one stream. Its AXI4-Lite lines are written between the
  // beat before (accepted) and the beat after (not yet offered). The ref
  // stream's row-0 beats and the blk stream's command beats sample WEIGHT and
  // LAMBDA, so while cfg_hold is set they are not offered, and after a
  // configuration reset the stream writes its own value back first.
  function automatic int ref_gap();
    case (ref_gap_mode)
      0: return 0;
      1: return ref_gap_fixed;
      default: begin
        ref_rng = next_random(ref_rng);
        if (ref_gap_min == 0 && ref_rng[31:30] != 2'b00) return 0;
        return ref_gap_min + int'(ref_rng[15:0]) % (ref_gap_max - ref_gap_min + 1);
      end
    endcase
  endfunction

  function automatic int blk_gap();
    if (blk_gap_mode == 0) return 0;
    blk_rng = next_random(blk_rng);
    if (blk_rng[31:30] != 2'b00) return 0;
    return 1 + int'(blk_rng[15:0]) % blk_gap_max;
  endfunction

  // write a stream's own register; false when the stream is aborted
  task automatic stream_write(input logic [7:0] addr, input logic [31:0] data, output bit ok);
    bit done;
    ok = 1'b0;
    forever begin
      while ((axi_lock || cfg_hold) && !stream_abort) @(negedge clk);
      if (stream_abort) return;
      axi_lock = 1'b1;
      axi_write(addr, data, 4'hf, 1'b0, done);
      axi_lock = 1'b0;
      if (done) break;
    end
    ok = 1'b1;
  endtask

  // Wait until a sampling beat may be offered: no hold, and the register
  // holds the stream's value again after any configuration reset.
  task automatic sampling_clear(input bit is_ref, inout int epoch_seen, output bit ok);
    bit done;
    ok = 1'b0;
    forever begin
      if (stream_abort) return;
      if (cfg_hold) begin
        @(negedge clk);
      end else if (epoch_seen != cfg_epoch) begin
        epoch_seen = cfg_epoch;
        if (is_ref) stream_write(ADDR_WEIGHT, ref_weight, done);
        else stream_write(ADDR_LAMBDA, blk_lambda, done);
        if (!done) return;
        @(negedge clk);
      end else begin
        break;
      end
    end
    ok = 1'b1;
  endtask

  task automatic poll_fill_waiting();
    logic [31:0] status;
    bit          done;
    longint      start;
    start = cycle;
    while (cycle - start < 600 && !stream_abort) begin
      while ((axi_lock || cfg_hold) && !stream_abort) @(negedge clk);
      if (stream_abort) return;
      axi_lock = 1'b1;
      axi_read(ADDR_STATUS, 1'b0, status, done);
      axi_lock = 1'b0;
      if (done) check_read_value(ADDR_STATUS, status, "status poll");
      if (done && status[20]) begin
        waiting_writes++;
        return;
      end
      repeat (8) @(negedge clk);
    end
  endtask

  task automatic ref_stream(input int first_line, input bit now, input int epoch_start);
    int          beat;
    int          epoch_seen;
    bit          ok;
    bit          accepted;
    bit          sampling;
    logic [79:0] word;
    ref_active = 1'b1;
    ref_line   = first_line;
    beat       = 0;
    epoch_seen = epoch_start;
    while (ref_line < ref_lines.size() && !stream_abort) begin
      word = ref_lines[ref_line];
      if (word[79:76] == 4'h1) begin
        if (poll_fill && beat > 0) begin
          weight_writes++;
          poll_fill_waiting();
        end
        sampling_clear(1'b1, epoch_seen, ok);
        if (!ok) break;
        stream_write(word[71:64], word[31:0], ok);
        if (!ok) break;
        if (word[71:66] == 6'd1) ref_weight = word[31:0];
        ref_line++;
      end else begin
        if (!now) begin
          repeat (ref_gap()) begin
            @(negedge clk);
            ref_valid <= 1'b0;
          end
          @(negedge clk);
        end
        now      = 1'b0;
        sampling = (beat % 64 == 0);
        accepted = 1'b0;
        if (sampling) begin
          ref_valid <= 1'b0;
          sampling_clear(1'b1, epoch_seen, ok);
          if (!ok) break;
          ref_sampling = 1'b1;
        end
        ref_valid <= 1'b1;
        ref_data  <= word[63:0];
        while (!accepted && !stream_abort) begin
          @(posedge clk);
          accepted = ref_ready;
        end
        ref_sampling = 1'b0;
        if (!accepted) break;
        beat++;
        ref_line++;
        if (ref_line < ref_lines.size() && ref_lines[ref_line][79:76] == 4'h1) begin
          @(negedge clk);
          ref_valid <= 1'b0;
        end
      end
    end
    if (!stream_abort) begin
      @(negedge clk);
      ref_valid <= 1'b0;
    end
    ref_active = 1'b0;
  endtask

  task automatic blk_stream(input int first_line, input bit now, input int epoch_start);
    int          beat;
    int          epoch_seen;
    bit          ok;
    bit          accepted;
    bit          sampling;
    logic [79:0] word;
    blk_active = 1'b1;
    blk_line   = first_line;
    beat       = 0;
    epoch_seen = epoch_start;
    while (blk_line < blk_lines.size() && !stream_abort) begin
      word = blk_lines[blk_line];
      if (word[79:76] == 4'h1) begin
        sampling_clear(1'b0, epoch_seen, ok);
        if (!ok) break;
        stream_write(word[71:64], word[31:0], ok);
        if (!ok) break;
        if (word[71:66] == 6'd0) blk_lambda = word[31:0];
        blk_line++;
      end else begin
        if (!now) begin
          repeat (blk_gap()) begin
            @(negedge clk);
            blk_valid <= 1'b0;
          end
          @(negedge clk);
        end
        now      = 1'b0;
        sampling = (beat % 9 == 0);
        accepted = 1'b0;
        if (sampling) begin
          blk_valid <= 1'b0;
          sampling_clear(1'b0, epoch_seen, ok);
          if (!ok) break;
          blk_sampling = 1'b1;
        end
        blk_valid <= 1'b1;
        blk_data  <= word[63:0];
        while (!accepted && !stream_abort) begin
          @(posedge clk);
          accepted = blk_ready;
        end
        blk_sampling = 1'b0;
        if (!accepted) break;
        beat++;
        blk_line++;
        if (blk_line < blk_lines.size() && blk_lines[blk_line][79:76] == 4'h1) begin
          @(negedge clk);
          blk_valid <= 1'b0;
        end
      end
    end
    if (!stream_abort) begin
      @(negedge clk);
      blk_valid <= 1'b0;
    end
    blk_active = 1'b0;
  endtask

  // ==========================================================================
  // Passes
  // ==========================================================================
  // A pass runs the case from its start. The registers are set to their
  // reset values and the leading lines of both files are written first, so
  // that with now set the first beats are offered at once. A core reset
  // empties the window, so after one the host starts both streams again from
  // the beginning of the case, as a new pass.
  int pass_ref_first = 0;
  int pass_blk_first = 0;

  task automatic start_pass_writes();
    ref_weight = WEIGHT_RESET;
    blk_lambda = LAMBDA_RESET;
    if (lambda_shadow != LAMBDA_RESET) reg_write(ADDR_LAMBDA, LAMBDA_RESET, 4'hf);
    if (weight_shadow != WEIGHT_RESET) reg_write(ADDR_WEIGHT, WEIGHT_RESET, 4'hf);
    pass_ref_first = 0;
    while (pass_ref_first < ref_lines.size() && ref_lines[pass_ref_first][79:76] == 4'h1) begin
      reg_write(ref_lines[pass_ref_first][71:64], ref_lines[pass_ref_first][31:0], 4'hf);
      if (ref_lines[pass_ref_first][71:66] == 6'd1) ref_weight = ref_lines[pass_ref_first][31:0];
      pass_ref_first++;
    end
    pass_blk_first = 0;
    while (pass_blk_first < blk_lines.size() && blk_lines[pass_blk_first][79:76] == 4'h1) begin
      reg_write(blk_lines[pass_blk_first][71:64], blk_lines[pass_blk_first][31:0], 4'hf);
      if (blk_lines[pass_blk_first][71:66] == 6'd0) blk_lambda = blk_lines[pass_blk_first][31:0];
      pass_blk_first++;
    end
  endtask

  task automatic start_pass(input bit now);
    start_pass_writes();
    launch_streams(pass_ref_first, pass_blk_first, now);
  endtask

  task automatic launch_streams(input int ref_first, input int blk_first, input bit now);
    int epoch;
    stream_abort = 1'b0;
    epoch        = cfg_epoch;
    if (!now) @(negedge clk);
    fork
      ref_stream(ref_first, 1'b1, epoch);
      blk_stream(blk_first, 1'b1, epoch);
    join_none
  endtask

  // Stop both streams; their valids fall at the next falling edge of clk.
  // Only used once a core reset is asserted, since the engine then drops
  // whatever was offered and the host starts again.
  task automatic stop_streams();
    stream_abort = 1'b1;
    while (ref_active || blk_active) @(negedge clk);
    ref_valid    <= 1'b0;
    blk_valid    <= 1'b0;
    stream_abort = 1'b0;
  endtask

  task automatic wait_results(input int count);
    while (res_count < count) @(posedge clk);
  endtask

  task automatic finish_pass(input string label);
    logic [31:0] status;
    while (res_count < res_expect.size() || ref_active || blk_active) @(posedge clk);
    repeat (DRAIN_CYCLES) @(posedge clk);
    if (ref_line != ref_lines.size() || blk_line != blk_lines.size())
      fail($sformatf("%s: streams stopped at ref line %0d of %0d, blk line %0d of %0d", label, ref_line,
                     ref_lines.size(), blk_line, blk_lines.size()));
    reg_read(ADDR_STATUS, status);
    check_read_value(ADDR_STATUS, status, label);
    if (status[22:21] != 2'b00)
      fail($sformatf("%s: STATUS %h shows a block still loaded or running after the last result", label, status));
    reg_check(ADDR_RESULTS, {label, ": RESULTS after the last result"});
    $display("%s: %0d of %0d results checked by cycle %0d", label, res_count, res_expect.size(), cycle);
    if (res_cycles.size() > 1) begin
      longint shortest;
      longint longest;
      shortest = res_cycles[1] - res_cycles[0];
      longest  = shortest;
      for (int i = 2; i < res_cycles.size(); i++) begin
        if (res_cycles[i] - res_cycles[i - 1] < shortest) shortest = res_cycles[i] - res_cycles[i - 1];
        if (res_cycles[i] - res_cycles[i - 1] > longest) longest = res_cycles[i] - res_cycles[i - 1];
      end
      $display("%s: results %0d to %0d cycles apart", label, shortest, longest);
    end
  endtask

  // ==========================================================================
  // Reset pulses
  // ==========================================================================
  // Pins move on a clock edge (nonblocking, so flops at that edge see the old
  // level) and stay low for exactly the given number of cycles of their clock.
  task automatic edge_wait(input int edge_kind);
    if (edge_kind == 0) @(posedge clk);
    else @(negedge clk);
  endtask

  task automatic core_reset_pulse(input int cycles, input int edge_kind);
    edge_wait(edge_kind);
    rst_n <= 1'b0;
    repeat (cycles) edge_wait(edge_kind);
    rst_n      <= 1'b1;
    ref_resume = -1;
    blk_resume = -1;
  endtask

  // idle core reset at the minimum length, then a new expected pass
  task automatic core_reset_idle();
    core_reset_pulse(4, 1);
    res_begin_pass();
    repeat (RESUME_EDGE + 2) @(posedge clk);
    status_expect(32'h0, 32'hffff_ffff, "after core reset");
  endtask

  // ==========================================================================
  // Register check
  // ==========================================================================
  task automatic register_check();
    reg_check(ADDR_LAMBDA, "LAMBDA after reset");
    reg_check(ADDR_WEIGHT, "WEIGHT after reset");
    status_expect(32'h0, 32'hffff_ffff, "STATUS after reset");
    reg_check(ADDR_RESULTS, "RESULTS after reset");
    reg_check(8'h1c, "unused address");
    reg_check(8'hfc, "unused address");

    reg_write(ADDR_LAMBDA, 32'hffff_ffff, 4'hf);
    reg_check(ADDR_LAMBDA, "LAMBDA all ones");
    reg_write(ADDR_WEIGHT, 32'hffff_ffff, 4'hf);
    reg_check(ADDR_WEIGHT, "WEIGHT all ones");

    // byte enables
    reg_write(ADDR_LAMBDA, 32'h1234_56a5, 4'b0001);
    reg_check(ADDR_LAMBDA, "LAMBDA byte 0");
    reg_write(ADDR_LAMBDA, 32'h0000_0300, 4'b0010);
    reg_check(ADDR_LAMBDA, "LAMBDA byte 1");
    reg_write(ADDR_WEIGHT, 32'h0002_0000, 4'b0100);
    reg_check(ADDR_WEIGHT, "WEIGHT byte 2");
    reg_write(ADDR_WEIGHT, 32'h0000_8100, 4'b0010);
    reg_check(ADDR_WEIGHT, "WEIGHT byte 1");
    reg_write(ADDR_WEIGHT, 32'h0000_007f, 4'b0000);
    reg_check(ADDR_WEIGHT, "WEIGHT no byte enable");

    // low address bits ignored
    reg_write(ADDR_LAMBDA | 8'h3, 32'h0000_0abc, 4'hf);
    reg_check(ADDR_LAMBDA | 8'h2, "LAMBDA at offset 2");
    reg_write(ADDR_WEIGHT | 8'h1, 32'h0006_807f, 4'hf);
    reg_check(ADDR_WEIGHT | 8'h3, "WEIGHT at offset 3");

    // read-only and unused addresses
    reg_write(ADDR_STATUS, 32'hffff_ffff, 4'hf);
    status_expect(32'h0, 32'hffff_ffff, "STATUS after a write");
    reg_write(ADDR_RESULTS, 32'hffff_ffff, 4'hf);
    reg_write(8'h40, 32'hffff_ffff, 4'hf);
    reg_check(ADDR_RESULTS, "RESULTS after a write");
    reg_check(8'h40, "unused address after write");
    reg_check(ADDR_LAMBDA, "LAMBDA after unused writes");
    reg_check(ADDR_WEIGHT, "WEIGHT after unused writes");

    // read and write of one register offered together
    begin
      logic [31:0] old_lambda;
      logic [31:0] data;
      bit          write_done;
      bit          read_done;
      old_lambda = lambda_shadow;
      axi_acquire();
      write_start(ADDR_LAMBDA, 32'h0000_0777, 4'hf, 1'b0);
      read_start(ADDR_LAMBDA, 1'b0, 1'b0, "");
      transfers_wait();
      write_done = write_answered;
      read_done  = read_answered;
      data       = read_value;
      axi_release();
      if (!write_done || !read_done)
        fail("write and read offered together not both answered");
      else if (data !== ((ar_edge <= aw_edge) ? old_lambda : 32'h0000_0777))
        fail($sformatf("LAMBDA read %h with the write %s, expected %h", data,
                       (ar_edge == aw_edge) ? "at the same edge" : (ar_edge < aw_edge) ? "later" : "earlier",
                       (ar_edge <= aw_edge) ? old_lambda : 32'h0000_0777));
      reg_check(ADDR_LAMBDA, "LAMBDA after write and read together");
    end

    reg_write(ADDR_LAMBDA, LAMBDA_RESET, 4'hf);
    reg_write(ADDR_WEIGHT, WEIGHT_RESET, 4'hf);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic run_case(input string label);
    res_begin_pass();
    start_pass(1'b0);
    finish_pass(label);
  endtask

  task automatic test_workload();
    longint      first;
    longint      last;
    real         per_block;
    logic [31:0] count;
    load_case(case_name == "" ? "workload" : case_name);
    res_begin_pass();
    first = cycle;
    start_pass(1'b0);
    finish_pass("workload");
    reg_read(ADDR_RESULTS, count);
    if (count !== res_expect.size())
      fail($sformatf("workload: RESULTS read %0d after %0d blocks", count, res_expect.size()));
    if (res_cycles.size() < SKIP_RESULTS + 2) begin
      fail($sformatf("workload: %0d results are too few to measure a steady state", res_cycles.size()));
      return;
    end
    last      = res_cycles[res_cycles.size() - 1];
    per_block = real'(last - res_cycles[SKIP_RESULTS]) / real'(res_cycles.size() - 1 - SKIP_RESULTS);
    $display("FIGURE cycles_per_block %.2f", per_block);
    if (per_block > BLOCK_BUDGET)
      fail($sformatf("workload: %.2f cycles a block, above the %.0f that 2160p50 allows", per_block, BLOCK_BUDGET));
    $display("FIGURE blocks %0d", res_cycles.size());
    $display("FIGURE first_result_cycles %0d", res_cycles[0] - first);
    $display("FIGURE cycles %0d", last - first);
    $display("FIGURE steady_start_ns %.1f", real'(res_cycles[SKIP_RESULTS]) * period_ns);
    $display("FIGURE steady_end_ns %.1f", real'(last) * period_ns);
  endtask

  task automatic test_row_change();
    load_case(case_name == "" ? "row_change" : case_name);
    ref_gap_mode  = 1;
    ref_gap_fixed = 1;
    run_case("row_change at half rate");
    core_reset_idle();
    ref_gap_mode = 2;
    ref_gap_min  = 1;
    ref_gap_max  = 4;
    run_case("row_change below half rate");
  endtask

  task automatic test_weight_change();
    load_case(case_name == "" ? "weight_change" : case_name);
    poll_fill = 1'b1;
    run_case("weight_change");
    poll_fill = 1'b0;
    $display("weight_change: %0d of %0d WEIGHT writes made while the fill waited", waiting_writes, weight_writes);
    if (waiting_writes == 0)
      fail("weight_change: no WEIGHT write met a waiting fill");
  endtask

  // +case takes a list of cases separated by commas, run one after the
  // other with a core reset between them
  task automatic split_names(input string list, output string names[$]);
    int start;
    names = {};
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start) names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endtask

  task automatic test_stalls();
    string names[$];
    split_names(case_name == "" ? "workload" : case_name, names);
    ref_gap_mode = 2;
    ref_gap_min  = 0;
    ref_gap_max  = 6;
    blk_gap_mode = 1;
    blk_gap_max  = 6;
    res_mode     = 2;
    axi_mode     = 1;
    hold_every   = 5;
    foreach (names[i]) begin
      load_case(names[i]);
      if (i > 0) core_reset_idle();
      status_poll = 1'b1;
      run_case({"stalls, case ", names[i]});
      status_poll = 1'b0;
    end
    $display("stalls: %0d reads between stream writes, %0d long result holds, %0d with the search waiting for a result slot",
             polls, long_holds, slot_waits);
    if (long_holds >= 3 && slot_waits == 0)
      fail("stalls: no long result hold made the search wait for a result slot");
  endtask

  // For a configuration reset in traffic the streams stop short of their
  // next sampling beat, and each writes its own value back before it goes
  // on. The hold is set at an edge at which neither stream offers a sampling
  // beat, because an offered beat can't be taken back.
  task automatic stream_hold_begin();
    forever begin
      @(negedge clk);
      if (!ref_sampling && !blk_sampling) break;
    end
    cfg_hold = 1'b1;
  endtask

  task automatic cfg_hold_begin();
    stream_hold_begin();
    axi_acquire();
  endtask

  task automatic cfg_hold_end();
    axi_release();
    cfg_hold = 1'b0;
  endtask

  // A write and a read are offered once the port must be idle, so both wait
  // through the reset and are taken at release edge 5.
  task automatic cfg_reset_offered(input string label);
    logic [31:0] data;
    bit          write_done;
    bit          read_done;
    @(negedge clk);
    axil_rst_n <= 1'b0;
    repeat (4) @(negedge clk);
    write_start(ADDR_LAMBDA, blk_lambda, 4'hf, 1'b1);
    read_start(ADDR_WEIGHT, 1'b1, 1'b0, "");
    repeat (4) @(negedge clk);
    axil_rst_n <= 1'b1;
    transfers_wait();
    write_done = write_answered;
    read_done  = read_answered;
    data       = read_value;
    if (!write_done || !read_done)
      fail({label, ": write or read offered through a configuration reset not answered"});
    else if (data !== WEIGHT_RESET)
      fail($sformatf("%s: WEIGHT read %h after the reset, expected %h", label, data, WEIGHT_RESET));
    axi_read(ADDR_LAMBDA, 1'b0, data, read_done);
    if (!read_done) fail({label, ": read after configuration reset not answered"});
    else check_read_value(ADDR_LAMBDA, data, label);
  endtask

  task automatic cfg_reset_mid_traffic(input string label);
    cfg_hold_begin();
    cfg_reset_offered(label);
    cfg_hold_end();
  endtask

  // --------------------------------------------------------------------------
  // Port edges of each reset
  // --------------------------------------------------------------------------
  // Pulses of 1 to 4 cycles with the engine idle and nothing offered. The
  // monitor then holds both stream readies high at every edge outside the
  // reset window, which fixes the edge at which they stop and resume.
  // Pulses below the minimum length are included, because only in them does
  // the ports' own reset register, not the synchronizer output or the ready
  // flops, decide an edge.
  task automatic core_port_edges();
    repeat (RESUME_EDGE + 4) @(negedge clk);
    core_idle_probe = 1'b1;
    for (int length = 1; length <= MIN_RESET; length++) begin
      @(negedge clk);
      rst_n <= 1'b0;
      repeat (length) @(negedge clk);
      rst_n <= 1'b1;
      repeat (RESUME_EDGE + 4) @(negedge clk);
    end
    core_idle_probe = 1'b0;
  endtask

  // Both responses wait at the port when the pin falls. They must stay up
  // through assertion edge 2 and fall at edge 3, and neither is given later.
  task automatic cfg_held_edges(input int length);
    axi_acquire();
    repeat (2 * (RESUME_EDGE + 2)) @(negedge clk);
    axi_mode = 2;
    write_start(ADDR_LAMBDA, 32'h0000_0123, 4'hf, 1'b0);
    read_start(ADDR_WEIGHT, 1'b0, 1'b0, "");
    while (!(s_axil_bvalid && s_axil_rvalid)) @(negedge clk);
    @(negedge clk);
    axil_rst_n <= 1'b0;
    repeat (2 * length) @(negedge clk);
    axil_rst_n <= 1'b1;
    transfers_wait();
    if (write_answered || read_answered)
      fail($sformatf("response given after a %0d-cycle configuration reset", length));
    axi_mode = 0;
    axi_release();
  endtask

  // A write and a read first seen at assertion edge offer are taken at the
  // next edge, unless that edge lies in the reset window, which ends at
  // release edge 4; then they are taken at release edge 5.
  task automatic cfg_take_edges(input int length, input int offer);
    int expected;
    int write_at;
    int read_at;
    axi_acquire();
    repeat (2 * (RESUME_EDGE + 2)) @(negedge clk);
    @(posedge axil_clk);
    for (int index = 1; index <= length + 1 || index <= offer; index++) begin
      @(negedge clk);
      if (index == 1) axil_rst_n <= 1'b0;
      if (index == length + 1) axil_rst_n <= 1'b1;
      if (index == offer) begin
        write_start(ADDR_LAMBDA, 32'h0000_0246 + offer, 4'hf, 1'b1);
        read_start(ADDR_WEIGHT, 1'b1, 1'b1, $sformatf("read offered at edge %0d of a %0d-cycle reset", offer, length));
      end
      @(posedge axil_clk);
    end
    transfers_wait();
    axi_release();

    expected = offer + 1;
    if (expected >= STOP_EDGE && expected <= length + RESUME_EDGE) expected = length + RESUME_EDGE + 1;
    write_at = int'(aw_edge - cfg_first_edge) + 1;
    read_at  = int'(ar_edge - cfg_first_edge) + 1;
    if (write_at != expected || read_at != expected)
      fail($sformatf("%0d-cycle configuration reset, offers first seen at edge %0d: write taken at edge %0d, read at edge %0d, expected %0d",
                     length, offer, write_at, read_at, expected));
    reg_check(ADDR_LAMBDA, $sformatf("LAMBDA after a %0d-cycle reset with an offer at edge %0d", length, offer));
  endtask

  task automatic cfg_port_edges();
    for (int length = 1; length <= MIN_RESET; length++) begin
      cfg_held_edges(length);
      for (int offer = 1; offer <= STOP_EDGE; offer++) cfg_take_edges(length, offer);
    end
  endtask

  task automatic test_resets();
    logic [31:0] data;
    bit          done;
    load_case(case_name == "" ? "workload" : case_name);

    // stop and resume edges of every ready and valid
    core_port_edges();
    cfg_port_edges();

    // core reset alone keeps the registers
    reg_write(ADDR_LAMBDA, 32'h0000_0a5c, 4'hf);
    reg_write(ADDR_WEIGHT, 32'h0005_817f, 4'hf);
    core_reset_pulse(4, 1);
    reg_check(ADDR_LAMBDA, "LAMBDA after core reset");
    reg_check(ADDR_WEIGHT, "WEIGHT after core reset");
    status_expect(32'h0, 32'hffff_ffff, "STATUS after core reset");

    // configuration reset alone clears them
    axi_acquire();
    blk_lambda = LAMBDA_RESET;
    cfg_reset_offered("configuration reset alone");
    axi_release();
    reg_check(ADDR_WEIGHT, "WEIGHT after configuration reset");

    // core reset alone in mid traffic, with a result held at the port
    res_begin_pass();
    start_pass(1'b0);
    wait_results(2);
    res_mode = 1;
    repeat (300) @(negedge clk);
    while (!res_valid && res_count < res_expect.size()) @(negedge clk);
    stream_hold_begin();
    start_pass_writes();
    if (!res_valid) fail("resets: no result waiting at the port when the core reset began");
    axi_acquire();
    @(negedge clk);
    rst_n <= 1'b0;
    fork
      stop_streams();
    join_none
    repeat (STOP_EDGE - 1) @(negedge clk);
    while (ref_active || blk_active) @(negedge clk);
    // offered through the reset, so the first cycle after it carries an access
    cfg_hold = 1'b0;
    res_mode = 0;
    res_begin_pass();
    launch_streams(pass_ref_first, pass_blk_first, 1'b1);
    repeat (4 - STOP_EDGE + 1) @(negedge clk);
    rst_n      <= 1'b1;
    ref_resume = -1;
    blk_resume = -1;
    axi_read(ADDR_LAMBDA, 1'b1, data, done);
    axi_release();
    if (!done) fail("read after a core reset not answered");
    else check_read_value(ADDR_LAMBDA, data, "LAMBDA after core reset in traffic");
    reg_check(ADDR_WEIGHT, "WEIGHT after core reset in traffic");
    repeat (40) @(posedge clk);
    $display("resets: ref_ready rose at edge %0d and blk_ready at edge %0d after the core reset pin rose",
             ref_resume, blk_resume);

    // configuration reset alone in mid traffic
    wait_results(2);
    cfg_reset_mid_traffic("configuration reset in traffic");

    // both together, each at its minimum length
    wait_results(4);
    axi_acquire();
    @(negedge clk);
    rst_n      <= 1'b0;
    axil_rst_n <= 1'b0;
    fork
      stop_streams();
    join_none
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    read_start(ADDR_WEIGHT, 1'b1, 1'b0, "");
    repeat (4) @(negedge clk);
    axil_rst_n <= 1'b1;
    transfers_wait();
    done = read_answered;
    data = read_value;
    if (!done) fail("read offered through both resets not answered");
    else check_read_value(ADDR_WEIGHT, data, "WEIGHT after both resets");
    axi_release();
    while (ref_active || blk_active) @(negedge clk);
    reg_check(ADDR_LAMBDA, "LAMBDA after both resets");
    status_expect(32'h0, 32'hffff_ffff, "STATUS after both resets");

    // traffic after all resets
    run_case("traffic after resets");
  endtask

  // --------------------------------------------------------------------------
  // Reset at each phase of a transfer
  // --------------------------------------------------------------------------
  // The transfer's valids rise at the falling edge of axil_clk after the
  // base edge. The reset pin falls at axil_clk rising edge phase (0..4) after
  // the base, moved on by clock_edge (0 rising clk with axil_clk, 1 falling
  // clk, 2 rising clk without axil_clk, 3 falling clk).
  task automatic phased_transfer(input bit config_reset, input bit is_write, input int phase, input int clock_edge,
                                 input logic [31:0] value, output bit done, output logic [31:0] data);
    int kind;
    @(posedge axil_clk);
    if (is_write)
      write_start(ADDR_LAMBDA, value, 4'hf, 1'b0);
    else
      read_start(config_reset ? ADDR_WEIGHT : ADDR_STATUS, 1'b0, 1'b1,
                 $sformatf("read at phase %0d edge %0d", phase, clock_edge));

    // reset pulse while the transfer runs
    repeat (phase) @(posedge axil_clk);
    case (clock_edge)
      0: kind = 0;
      1: begin @(negedge clk); kind = 1; end
      2: begin @(posedge clk); kind = 0; end
      default: begin @(negedge clk); @(posedge clk); @(negedge clk); kind = 1; end
    endcase
    if (config_reset) begin
      axil_rst_n <= 1'b0;
      repeat (8) edge_wait(kind);
      axil_rst_n <= 1'b1;
    end else begin
      rst_n <= 1'b0;
      fork
        stop_streams();
      join_none
      repeat (4) edge_wait(kind);
      rst_n <= 1'b1;
    end

    transfers_wait();
    done = is_write ? write_answered : read_answered;
    data = is_write ? 32'h0 : read_value;
  endtask

  task automatic test_reset_phase();
    logic [31:0] data;
    bit          done;
    int          combos;
    load_case(case_name == "" ? "workload" : case_name);
    combos = 0;

    // configuration reset at each phase, streams running
    res_begin_pass();
    start_pass(1'b0);
    wait_results(1);
    for (int is_write = 0; is_write < 2; is_write++)
      for (int phase = 0; phase < 5; phase++)
        for (int clock_edge = 0; clock_edge < 4; clock_edge++) begin
          cfg_hold_begin();
          phased_transfer(1'b1, is_write[0], phase, clock_edge, blk_lambda, done, data);
          axi_read(ADDR_LAMBDA, 1'b1, data, done);
          if (!done) fail($sformatf("phase %0d edge %0d: read after configuration reset not answered", phase, clock_edge));
          else check_read_value(ADDR_LAMBDA, data, $sformatf("LAMBDA after configuration reset, phase %0d edge %0d", phase, clock_edge));
          axi_read(ADDR_WEIGHT, 1'b0, data, done);
          if (!done) fail($sformatf("phase %0d edge %0d: second read after configuration reset not answered", phase, clock_edge));
          else check_read_value(ADDR_WEIGHT, data, $sformatf("WEIGHT after configuration reset, phase %0d edge %0d", phase, clock_edge));
          cfg_hold_end();
          combos++;
          repeat (20) @(negedge clk);
        end
    finish_pass("traffic through configuration resets");

    // core reset at each phase; the streams restart after each
    core_reset_idle();
    for (int is_write = 0; is_write < 2; is_write++)
      for (int phase = 0; phase < 5; phase++)
        for (int clock_edge = 0; clock_edge < 4; clock_edge++) begin
          res_begin_pass();
          start_pass(1'b0);
          wait_results(1);
          axi_acquire();
          phased_transfer(1'b0, is_write[0], phase, clock_edge, lambda_shadow ^ 32'h0000_0555, done, data);
          if (!done) fail($sformatf("transfer dropped by a core reset, phase %0d edge %0d", phase, clock_edge));
          axi_release();
          while (ref_active || blk_active) @(negedge clk);
          res_begin_pass();
          reg_check(ADDR_LAMBDA, $sformatf("LAMBDA after core reset, phase %0d edge %0d", phase, clock_edge));
          combos++;
        end

    run_case("traffic after phased resets");
    $display("reset_phase: %0d resets applied", combos);
  endtask

  // --------------------------------------------------------------------------
  // One-cycle core reset in the tile pipelines
  // --------------------------------------------------------------------------
  // A one-cycle pulse gives the tiles a single reset edge, which must clear
  // every valid flop of their pipelines. It falls while the first block of
  // ties runs, where every candidate costs 0. The first block of extremes
  // costs 31,420 everywhere, so a tile result that outlives the pulse would
  // become its result. Eight successive delays put the reset edge on the last
  // stages of each tile once.
  localparam int PULSE_DELAY = 30;
  localparam int PULSE_STEPS = 8;

  task automatic short_pulse(input int delay);
    int beats;
    int last_beat;
    load_case("ties");
    res_begin_pass();
    start_pass(1'b0);

    // last beat of the nine columns that the first block reads
    beats = 0;
    for (last_beat = 0; last_beat < ref_lines.size(); last_beat++) begin
      if (ref_lines[last_beat][79:76] == 4'h0) beats++;
      if (beats == 9 * 64) break;
    end
    wait (ref_active && ref_line > last_beat);

    // Offers stay up through release edge 1, at which a port may still
    // take them, so the streams stop only after the pin has risen.
    repeat (delay) @(negedge clk);
    rst_n <= 1'b0;
    @(negedge clk);
    rst_n <= 1'b1;
    stop_streams();
    repeat (RESUME_EDGE + 2) @(posedge clk);

    load_case("extremes");
    res_begin_pass();
    start_pass(1'b0);
    wait_results(1);

    // rest of the case dropped by a minimum reset
    @(negedge clk);
    rst_n <= 1'b0;
    fork
      stop_streams();
    join_none
    repeat (MIN_RESET) @(negedge clk);
    rst_n <= 1'b1;
    while (ref_active || blk_active) @(negedge clk);
    res_begin_pass();
    repeat (RESUME_EDGE + 2) @(posedge clk);
  endtask

  task automatic test_short_resets();
    string traffic;
    traffic = (case_name == "") ? "rate_terms" : case_name;
    for (int step = 0; step < PULSE_STEPS; step++) short_pulse(PULSE_DELAY + step);
    $display("short_resets: %0d one-cycle core resets applied", PULSE_STEPS);
    load_case(traffic);
    run_case({traffic, " after short resets"});
  endtask

  // --------------------------------------------------------------------------
  // Result count
  // --------------------------------------------------------------------------
  // The test drives res_ready itself from here on, and one result waits at
  // the port until the edge chosen for its transfer.
  task automatic result_wait_at_port(input string label);
    res_mode = 3;
    @(negedge clk);
    res_ready <= 1'b0;
    @(negedge clk);
    while (!res_valid && res_count < res_expect.size()) @(negedge clk);
    if (!res_valid) fail({label, ": no result left to hold at the port"});
  endtask

  // From an axil_clk edge E, the read is offered after E + 1, seen at E + 2
  // and taken at E + 4. The waiting result is transferred gap clk edges
  // earlier: at the same edge, at the clk edge between two axil_clk edges,
  // or at E + 2.
  task automatic read_near_transfer(input int gap);
    string  label;
    longint read_at;
    label = $sformatf("RESULTS read %0d clk edges after a transfer", gap);
    result_wait_at_port(label);
    axi_acquire();
    @(posedge axil_clk);
    for (int step = 0; step <= 4; step++) begin
      @(negedge clk);
      res_ready <= (step == 3 - gap);
      if (step == 1) read_start(ADDR_RESULTS, 1'b1, 1'b1, label);
      if (step == 3) read_at = cycle;
    end
    transfers_wait();
    axi_release();

    if (!read_answered)
      fail({label, ": read not answered"});
    else if (ar_core_edge != read_at)
      fail($sformatf("%s: read taken at cycle %0d, offered for cycle %0d", label, ar_core_edge, read_at));
    else if (res_cycles.size() == 0 || res_cycles[res_cycles.size() - 1] != read_at - gap)
      fail($sformatf("%s: no result transferred at cycle %0d", label, read_at - gap));
    reg_check(ADDR_RESULTS, {label, ", next read"});
  endtask

  // One core reset of the given length with a result waiting at the port,
  // which is transferred at assertion edge 2. A single read is taken at
  // edge target, counted from assertion edge 1 on through the release. The
  // pin falls before a clk-only edge or before an axil_clk edge, whichever
  // puts the target on an axil_clk edge, and the read is offered two edges
  // ahead of it. The streams withdraw their beats only once the ports are
  // held low, because a pulse of one cycle has released the pin by edge 2.
  task automatic read_in_core_reset(input int length, input int target);
    string       label;
    int          start;
    int          read_edge;
    logic [15:0] previous;
    logic [15:0] expected;
    label = $sformatf("RESULTS read at edge %0d of a %0d-cycle core reset", target, length);
    result_wait_at_port(label);
    axi_acquire();
    @(posedge axil_clk);
    start = 2 + target % 2;
    for (int step = 0; step <= start + length + RESUME_EDGE + 2; step++) begin
      @(negedge clk);
      if (step == start) begin
        previous = results_model;
        rst_n <= 1'b0;
      end
      if (step == start + STOP_EDGE - 1) begin
        fork
          stop_streams();
        join_none
      end
      if (step == start + length) rst_n <= 1'b1;
      res_ready <= (step == start + 1);
      if (step == start + target - 3) read_start(ADDR_RESULTS, 1'b1, 1'b0, "");
    end
    transfers_wait();
    axi_release();

    // old count through edge 2, one more through edge 4, then zero
    if (target < 3)
      expected = previous;
    else if (target <= CLEAR_EDGE)
      expected = previous + 16'd1;
    else
      expected = 16'd0;
    read_edge = int'(ar_core_edge - core_first_edge) + 1;
    if (!read_answered) begin
      fail({label, ": read not answered"});
    end else if (read_edge != target) begin
      fail($sformatf("%s: read taken at edge %0d", label, read_edge));
    end else if (res_cycles.size() == 0 || res_cycles[res_cycles.size() - 1] != core_first_edge + 1) begin
      fail({label, ": the waiting result was not transferred at assertion edge 2"});
    end else begin
      if (read_value !== {16'd0, expected})
        fail($sformatf("%s: read %h, expected %h (%0d before the reset)", label, read_value, {16'd0, expected}, previous));
      if (results_read !== expected)
        fail($sformatf("%s: the bench's count gives %h, the reset sequence %h", label, results_read, expected));
    end
  endtask

  task automatic test_results();
    load_case(case_name == "" ? "rate_terms" : case_name);

    // reads at, one and two clk edges after a transfer
    res_begin_pass();
    start_pass(1'b0);
    wait_results(1);
    for (int round = 0; round < 2; round++)
      for (int gap = 0; gap <= 2; gap++) read_near_transfer(gap);
    res_mode = 0;
    finish_pass("results, reads beside transfers");

    // a read at every edge of core resets of 1 to 4 cycles, traffic restarted
    // after each
    core_reset_idle();
    for (int length = 1; length <= MIN_RESET; length++) begin
      for (int target = 1; target <= length + RESUME_EDGE + 1; target++) begin
        res_mode = 0;
        res_begin_pass();
        start_pass(1'b0);
        wait_results(1);
        read_in_core_reset(length, target);
        while (ref_active || blk_active) @(negedge clk);
      end
      $display("results: reads at edges 1 to %0d of %0d-cycle core resets", length + RESUME_EDGE + 1, length);
    end
    res_mode = 0;

    // core reset alone in traffic, results taken at random
    res_begin_pass();
    start_pass(1'b0);
    res_mode = 2;
    wait_results(3);
    axi_acquire();
    @(negedge clk);
    rst_n <= 1'b0;
    fork
      stop_streams();
    join_none
    read_start(ADDR_RESULTS, 1'b1, 1'b1, "RESULTS read as a core reset in traffic begins");
    repeat (MIN_RESET) @(negedge clk);
    rst_n <= 1'b1;
    transfers_wait();
    read_start(ADDR_RESULTS, 1'b1, 1'b1, "RESULTS read as a core reset in traffic ends");
    transfers_wait();
    axi_release();
    res_mode = 0;
    while (ref_active || blk_active) @(negedge clk);

    // unused words and a write to RESULTS, in traffic
    res_begin_pass();
    start_pass(1'b0);
    wait_results(1);
    for (int address = 'h1c; address <= 'hfc; address += 'h10)
      reg_check(8'(address), $sformatf("address %h in traffic", 8'(address)));
    reg_check(ADDR_RESULTS | 8'h3, "RESULTS at offset 3");
    reg_write(ADDR_RESULTS, 32'h0000_0000, 4'hf);
    reg_check(ADDR_RESULTS, "RESULTS after a write of 0");
    reg_write(ADDR_RESULTS, 32'hffff_ffff, 4'hf);
    reg_check(ADDR_RESULTS, "RESULTS after a write of ones");
    reg_check(ADDR_LAMBDA, "LAMBDA after writes to RESULTS");
    reg_check(ADDR_WEIGHT, "WEIGHT after writes to RESULTS");
    if (res_count >= res_expect.size())
      fail("results: traffic ended before the reads of unused words");

    // configuration reset alone in traffic, with a read offered through it
    cfg_hold_begin();
    @(negedge clk);
    axil_rst_n <= 1'b0;
    repeat (4) @(negedge clk);
    read_start(ADDR_RESULTS, 1'b1, 1'b1, "RESULTS offered through a configuration reset in traffic");
    repeat (4) @(negedge clk);
    axil_rst_n <= 1'b1;
    transfers_wait();
    if (!read_answered) fail("results: read offered through a configuration reset not answered");
    cfg_hold_end();
    finish_pass("results, configuration reset in traffic");

    // the case again at full rate
    core_reset_idle();
    run_case(case_name);
  endtask

  // --------------------------------------------------------------------------
  // STATUS at the edges of a release and of a fill
  // --------------------------------------------------------------------------
  // Two scenarios run from a core reset with both streams at full rate. In
  // the release scenario the window is filled, row 0 of column 0 is offered
  // again and waits, and a block at column 0 then releases that column; its
  // last read is at edge L, two edges before the row is taken. In the fill
  // scenario a block at column 7 is loaded first and the window filled after
  // it; row 63 of column 15 is taken at edge A. Every sample is equal and
  // LAMBDA is 0, so each block returns cost 0 at vector (0, 0).
  //
  // Each run takes one STATUS read at one clk edge. A first run of each
  // scenario finds its edge at the ports, and later runs expect it at the
  // same distance from the reset and check that it stays there. A run starts
  // one clk cycle late where its read would fall between axil_clk edges.
  localparam int          WINDOW_BEATS  = 16 * 64;
  localparam logic [63:0] FLAT_ROW      = {8{8'h5a}};
  localparam logic [63:0] RELEASE_BLOCK = 64'h0000_0000_0000_0400;
  localparam logic [63:0] FILL_BLOCK    = 64'h0000_0000_0000_0407;
  localparam int          EVENT_LIMIT   = 400;

  longint status_offer = -1;

  // A read for edge T is offered after edge T - 3, seen at T - 2 and taken
  // at T, which both have to be axil_clk edges.
  task automatic status_cycle();
    @(negedge clk);
    if (cycle == status_offer) read_start(ADDR_STATUS, 1'b1, 1'b0, "");
  endtask

  // valid stays high after the last beat, so a further beat is offered
  task automatic flat_ref_beats(input int count, output longint last_edge);
    int taken;
    taken     = 0;
    last_edge = -1;
    ref_data  <= FLAT_ROW;
    ref_valid <= 1'b1;
    while (taken < count) begin
      @(posedge clk);
      if (ref_ready) begin
        taken++;
        last_edge = cycle;
      end
      status_cycle();
    end
  endtask

  task automatic flat_block(input logic [63:0] command);
    int taken;
    taken     = 0;
    blk_data  <= command;
    blk_valid <= 1'b1;
    while (taken < 9) begin
      @(posedge clk);
      if (blk_ready) taken++;
      status_cycle();
      if (taken > 0) blk_data <= FLAT_ROW;
      if (taken == 9) blk_valid <= 1'b0;
    end
  endtask

  // Edges are counted from assertion edge 1 of the reset. With read_at
  // below 0 no read is made.
  task automatic status_scenario(input bit fill, input int delay, input int read_at, output int found,
                                 output logic [31:0] data, output int taken_at);
    longint origin;
    longint event_edge;
    axi_acquire();
    @(posedge axil_clk);
    repeat (delay) @(posedge clk);
    @(negedge clk);
    origin       = cycle;
    status_offer = (read_at < 0) ? -1 : origin + longint'(read_at) - 2;
    rst_n <= 1'b0;
    repeat (MIN_RESET) @(negedge clk);
    rst_n <= 1'b1;
    res_lines = {64'h0};
    res_begin_pass();
    repeat (RESUME_EDGE + 2) @(negedge clk);

    if (!fill) begin
      flat_ref_beats(WINDOW_BEATS, event_edge);
      flat_block(RELEASE_BLOCK);
      event_edge = -1;
      for (int step = 0; step < EVENT_LIMIT && event_edge < 0; step++) begin
        @(posedge clk);
        if (ref_ready) event_edge = cycle - 2;
        status_cycle();
      end
      ref_valid <= 1'b0;
      if (event_edge < 0) fail("status_edges, release: row 0 of column 0 not taken after the block");
    end else begin
      flat_block(FILL_BLOCK);
      flat_ref_beats(WINDOW_BEATS, event_edge);
      ref_valid <= 1'b0;
    end

    // rest of the read, then the result
    while (cycle < status_offer || read_request) status_cycle();
    status_offer = -1;
    wait_results(1);
    axi_release();

    found    = int'(event_edge - origin);
    data     = read_value;
    taken_at = int'(ar_core_edge - origin);
    if (read_at >= 0 && !read_answered) fail($sformatf("status_edges: read for edge %0d not answered", read_at));
  endtask

  // STATUS by read edge, offset from L or A. Column 0 is EMPTY from L on,
  // so bit 20 falls with bit 22 at L + 1. Column 15 is marked FILLED at
  // A + 3, three edges after its last row is taken, and the block at column 7
  // starts at A + 5. A read shows each change from the next edge on.
  function automatic logic [31:0] status_at(input bit fill, input int offset);
    if (!fill) return (offset <= 0) ? 32'h0050_ffff : 32'h0000_fffe;
    if (offset <= 0) return 32'h002f_7fff;
    if (offset <= 3) return 32'h0030_7fff;
    if (offset <= 5) return 32'h0010_ffff;
    return 32'h0050_ffff;
  endfunction

  task automatic test_status_edges();
    string       name;
    string       mark;
    bit          fill;
    int          first;
    int          found;
    int          seen;
    int          target;
    int          taken_at;
    logic [31:0] data;
    reg_write(ADDR_LAMBDA, 32'h0, 4'hf);
    for (int scenario = 0; scenario < 2; scenario++) begin
      fill      = scenario[0];
      name      = fill ? "fill" : "release";
      mark      = fill ? "A" : "L";
      first     = fill ? 0 : -4;
      case_name = name;
      status_scenario(fill, 0, -1, found, data, taken_at);
      $display("status_edges: %s, %s at edge %0d after the reset", name, mark, found);

      for (int offset = first; offset <= first + 8; offset++) begin
        string where;
        where  = $sformatf("%s%s%0d", mark, (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
        target = found + offset;
        status_scenario(fill, (target + 1) % 2, target, seen, data, taken_at);
        if (seen != found)
          fail($sformatf("status_edges, %s: %s at edge %0d, %0d in the first run", name, mark, seen, found));
        else if (taken_at != target)
          fail($sformatf("status_edges, %s: read for %s taken at edge %0d, not %0d", name, where, taken_at, target));
        else if (data !== status_at(fill, offset))
          fail($sformatf("status_edges, %s: STATUS read at %s is %h, expected %h", name, where, data,
                         status_at(fill, offset)));
        else
          $display("status_edges: %s, STATUS at %s %h", name, where, data);
      end
    end
    case_name = "";
  endtask

  // Every test ends with a read of RESULTS against the bench's own count.
  task automatic results_final();
    logic [31:0] data;
    reg_read(ADDR_RESULTS, data);
    check_read_value(ADDR_RESULTS, data, "RESULTS at the end of the test");
    $display("test %s: RESULTS %0d at the end, %0d counted by the bench", test_name, data, results_read);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("then=%s", then_name));
    ref_rng = next_random(32'h9e37_79b9 ^ seed);
    blk_rng = next_random(32'h7f4a_7c15 ^ (seed * 3));
    res_rng = next_random(32'h94d0_49bb ^ (seed * 5));
    axi_rng = next_random(32'hbf58_476d ^ (seed * 7));
    poll_rng = next_random(32'h1656_67b1 ^ (seed * 11));
    hold_rng = next_random(32'h27d4_eb2f ^ (seed * 13));
    $display("test %s, seed %0d", test_name, seed);

    // both resets from the start, judged from the third edge on
    rst_n      = 1'b0;
    axil_rst_n = 1'b0;
    checks_on  = 1'b1;
    repeat (8) @(negedge clk);
    rst_n      <= 1'b1;
    axil_rst_n <= 1'b1;
    repeat (2 * RESUME_EDGE + 4) @(negedge clk);

    register_check();

    case (test_name)
      "workload":      test_workload();
      "row_change":    test_row_change();
      "rate_terms":    begin load_case(case_name == "" ? "rate_terms" : case_name); run_case("rate_terms"); end
      "weight_change": test_weight_change();
      "ties":          begin load_case(case_name == "" ? "ties" : case_name); run_case("ties"); end
      "extremes":      begin load_case(case_name == "" ? "extremes" : case_name); run_case("extremes"); end
      "sweep":         begin load_case(case_name == "" ? "sweep" : case_name); run_case("sweep"); end
      "stalls":        test_stalls();
      "resets":        test_resets();
      "reset_phase":   test_reset_phase();
      "short_resets":  test_short_resets();
      "results":       test_results();
      "status_edges":  test_status_edges();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    results_final();

    // The sign-off takes twelve runs at most, so a second test can follow
    // the first in the same run.
    if (then_name != "") begin
      $display("test %s: %0d cycles", test_name, cycle);
      test_name = then_name;
      case (test_name)
        "status_edges":  test_status_edges();
        default:         fail($sformatf("unknown test %s after another", test_name));
      endcase
      results_final();
    end

    $display("test %s: %0d cycles", test_name, cycle);
    finish_run();
  end

endmodule

/* verilator lint_on INITIALDLY */
