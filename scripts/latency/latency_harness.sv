// ----------------------------------------------------------------------------
// latency_harness.sv : last-read-to-result and tile latency measurement
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// Inputs move with nonblocking assignments on the clock edge, so every
// sample taken in an always block below is the level before that edge.
/* verilator lint_off INITIALDLY */

module latency_harness;

  localparam int     SCAN_PORTS   = 105;
  localparam int     TILES        = 8;
  localparam int     BOUND        = 17;
  localparam int     READ_WINDOW  = 8;
  localparam longint IDLE_LIMIT   = 20000;

  // --------------------------------------------------------------------------
  // Clocks and pins
  // --------------------------------------------------------------------------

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
  logic                  s_axil_wvalid  = 1'b0;
  wire                   s_axil_wready;
  wire  [1:0]            s_axil_bresp;
  wire                   s_axil_bvalid;
  logic                  s_axil_bready  = 1'b0;
  wire                   s_axil_arready;
  wire  [31:0]           s_axil_rdata;
  wire  [1:0]            s_axil_rresp;
  wire                   s_axil_rvalid;
  wire  [SCAN_PORTS-1:0] scan_out;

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
    .s_axil_wstrb   (4'hf),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (8'h00),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .scan_en        (1'b0),
    .scan_in        ({SCAN_PORTS{1'b0}}),
    .scan_out       (scan_out)
  );

  // axil_clk toggles on every rising edge of clk, so their rising edges align
  initial begin
    forever begin
      #0.417;
      clk      = 1'b1;
      axil_clk = ~axil_clk;
      #0.416;
      clk      = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  string       case_dir;
  logic [79:0] ref_lines [$];
  logic [79:0] blk_lines [$];
  int          expected_results;
  int          commands;

  function automatic void read_stream(input string path, ref logic [79:0] lines [$]);
    int          file;
    string       text;
    logic [79:0] word;
    bit          ended;
    file  = $fopen(path, "r");
    ended = 1'b0;
    if (file == 0) $fatal(1, "LATENCY FAIL cannot open %s", path);
    while (!ended && $fgets(text, file) > 0) begin
      if ($sscanf(text, "%h", word) != 1) continue;
      lines.push_back(word);
      ended = (word[79:76] == 4'hf);
    end
    $fclose(file);
    if (!ended) $fatal(1, "LATENCY FAIL %s has no end line", path);
  endfunction

  function automatic int count_results(input string path);
    int          file;
    string       text;
    logic [63:0] word;
    int          count;
    file  = $fopen(path, "r");
    count = 0;
    if (file == 0) $fatal(1, "LATENCY FAIL cannot open %s", path);
    while ($fgets(text, file) > 0) begin
      if ($sscanf(text, "%h", word) != 1) continue;
      if (word == '1) break;
      count++;
    end
    $fclose(file);
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Reset and run control
  // --------------------------------------------------------------------------

  longint edge_count = 0;
  longint last_progress = 0;
  bit     running = 1'b0;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/rate_terms";
    read_stream({case_dir, "/ref.hex"}, ref_lines);
    read_stream({case_dir, "/blk.hex"}, blk_lines);
    expected_results = count_results({case_dir, "/res.hex"});
    commands = 0;
    foreach (blk_lines[i]) if (blk_lines[i][79:76] == 4'h0) commands++;
    if (commands % 9 != 0 || commands / 9 != expected_results)
      $fatal(1, "LATENCY FAIL %s: %0d block beats for %0d results", case_dir, commands, expected_results);

    repeat (12) @(posedge clk);
    rst_n      <= 1'b1;
    axil_rst_n <= 1'b1;
    res_ready  <= 1'b1;
    repeat (8) @(posedge clk);
    running    <= 1'b1;
  end

  always @(posedge clk) begin
    edge_count++;
    if (running && edge_count - last_progress > IDLE_LIMIT)
      $fatal(1, "LATENCY FAIL no progress for %0d cycles at edge %0d", IDLE_LIMIT, edge_count);
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite writes of both streams, one at a time
  // --------------------------------------------------------------------------

  int          ref_request = 0;
  int          ref_answer  = 0;
  int          blk_request = 0;
  int          blk_answer  = 0;
  logic [79:0] ref_write;
  logic [79:0] blk_write;
  int          axil_state  = 0;
  bit          axil_owner  = 1'b0;

  always @(posedge axil_clk) begin
    case (axil_state)
      0: begin
        if (ref_request != ref_answer || blk_request != blk_answer) begin
          axil_owner     = (ref_request == ref_answer);
          s_axil_awaddr  <= axil_owner ? blk_write[71:64] : ref_write[71:64];
          s_axil_wdata   <= axil_owner ? blk_write[31:0] : ref_write[31:0];
          s_axil_awvalid <= 1'b1;
          s_axil_wvalid  <= 1'b1;
          axil_state     = 1;
        end
      end
      1: begin
        if (s_axil_awready && s_axil_wready) begin
          s_axil_awvalid <= 1'b0;
          s_axil_wvalid  <= 1'b0;
          s_axil_bready  <= 1'b1;
          axil_state     = 2;
        end
      end
      default: begin
        if (s_axil_bvalid) begin
          s_axil_bready <= 1'b0;
          if (axil_owner) blk_answer <= blk_answer + 1;
          else            ref_answer <= ref_answer + 1;
          axil_state = 0;
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Stream drivers
  // --------------------------------------------------------------------------

  int ref_position = 0;
  int blk_position = 0;
  bit ref_waiting  = 1'b0;
  bit blk_waiting  = 1'b0;

  always @(posedge clk) begin
    if (running) begin
      if (ref_valid && ref_ready) begin
        ref_position++;
        last_progress = edge_count;
      end
      if (ref_waiting && ref_request == ref_answer) begin
        ref_waiting = 1'b0;
        ref_position++;
      end
      case (ref_lines[ref_position][79:76])
        4'h0: begin
          ref_valid <= 1'b1;
          ref_data  <= ref_lines[ref_position][63:0];
        end
        4'h1: begin
          ref_valid <= 1'b0;
          if (!ref_waiting) begin
            ref_write   = ref_lines[ref_position];
            ref_request <= ref_request + 1;
            ref_waiting = 1'b1;
          end
        end
        default: ref_valid <= 1'b0;
      endcase

      if (blk_valid && blk_ready) begin
        blk_position++;
        last_progress = edge_count;
      end
      if (blk_waiting && blk_request == blk_answer) begin
        blk_waiting = 1'b0;
        blk_position++;
      end
      case (blk_lines[blk_position][79:76])
        4'h0: begin
          blk_valid <= 1'b1;
          blk_data  <= blk_lines[blk_position][63:0];
        end
        4'h1: begin
          blk_valid <= 1'b0;
          if (!blk_waiting) begin
            blk_write   = blk_lines[blk_position];
            blk_request <= blk_request + 1;
            blk_waiting = 1'b1;
          end
        end
        default: blk_valid <= 1'b0;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Row reads at the window memories
  // --------------------------------------------------------------------------

  // Every row of the sequencer's plan stage is read at the first later edge
  // at which each bank of that plan shows the read on its wrapper pins, in
  // the raw and the weighted copy alike. Strip 3 row 38 is a block's last.
  wire [3:0]      raw_ce  = {dut.u_win_raw3.ce, dut.u_win_raw2.ce, dut.u_win_raw1.ce, dut.u_win_raw0.ce};
  wire [3:0]      raw_we  = {dut.u_win_raw3.we, dut.u_win_raw2.we, dut.u_win_raw1.we, dut.u_win_raw0.we};
  wire [3:0][7:0] raw_adr = {dut.u_win_raw3.addr, dut.u_win_raw2.addr, dut.u_win_raw1.addr, dut.u_win_raw0.addr};
  wire [3:0]      wgt_ce  = {dut.u_win_wgt3.ce, dut.u_win_wgt2.ce, dut.u_win_wgt1.ce, dut.u_win_wgt0.ce};
  wire [3:0]      wgt_we  = {dut.u_win_wgt3.we, dut.u_win_wgt2.we, dut.u_win_wgt1.we, dut.u_win_wgt0.we};
  wire [3:0][7:0] wgt_adr = {dut.u_win_wgt3.addr, dut.u_win_wgt2.addr, dut.u_win_wgt1.addr, dut.u_win_wgt0.addr};

  typedef struct packed {
    logic [3:0]      banks;
    logic [3:0][7:0] address;
    logic [1:0]      strip;
    logic [5:0]      row;
    logic            last;
  } plan_row_t;

  plan_row_t plans       [$];
  longint    plan_edges  [$];
  longint    row_edges   [$];
  logic [7:0] row_places [$];
  longint    read_edges  [$];
  int        blocks_read = 0;

  always @(posedge clk) begin
    bit        seen;
    plan_row_t plan;
    if (plans.size() != 0) begin
      plan = plans[0];
      seen = 1'b1;
      for (int bank = 0; bank < 4; bank++) begin
        if (plan.banks[bank]) begin
          seen &= raw_ce[bank] && !raw_we[bank] && raw_adr[bank] == plan.address[bank];
          seen &= wgt_ce[bank] && !wgt_we[bank] && wgt_adr[bank] == plan.address[bank];
        end
      end
      if (seen) begin
        row_edges.push_back(edge_count);
        row_places.push_back({plan.strip, plan.row});
        if (plan.last) begin
          read_edges.push_back(edge_count);
          blocks_read++;
        end
        void'(plans.pop_front());
        void'(plan_edges.pop_front());
      end else if (edge_count - plan_edges[0] > READ_WINDOW) begin
        $fatal(1, "LATENCY FAIL strip %0d row %0d planned at edge %0d never reached the banks %b", plan.strip,
               plan.row, plan_edges[0], plan.banks);
      end
    end
    if (running && dut.u_sequencer.plan_valid) begin
      if (dut.u_sequencer.read_enable == 4'd0)
        $fatal(1, "LATENCY FAIL row planned with no bank read at edge %0d", edge_count);
      plans.push_back({dut.u_sequencer.read_enable, dut.u_sequencer.read_address, dut.u_sequencer.plan_strip,
                       dut.u_sequencer.plan_row, dut.u_sequencer.at_last});
      plan_edges.push_back(edge_count);
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  // A result taken at edge k stood on res_data from edge k - 1, and that
  // edge is the one counted, because res_ready is high throughout.
  int     results       = 0;
  int     block_latency [$];

  always @(posedge clk) begin
    if (running && res_valid && res_ready) begin
      last_progress = edge_count;
      if (read_edges.size() == 0)
        $fatal(1, "LATENCY FAIL result %0d at edge %0d before its last-row read", results, edge_count);
      block_latency.push_back(int'(edge_count - 1 - read_edges.pop_front()));
      results++;
    end
  end

  // --------------------------------------------------------------------------
  // Tile passes
  // --------------------------------------------------------------------------

  wire [TILES-1:0]      tile_row_valid = {dut.u_tile7.row_valid, dut.u_tile6.row_valid, dut.u_tile5.row_valid,
                                          dut.u_tile4.row_valid, dut.u_tile3.row_valid, dut.u_tile2.row_valid,
                                          dut.u_tile1.row_valid, dut.u_tile0.row_valid};
  wire [TILES-1:0][5:0] tile_row_y     = {dut.u_tile7.row_y, dut.u_tile6.row_y, dut.u_tile5.row_y,
                                          dut.u_tile4.row_y, dut.u_tile3.row_y, dut.u_tile2.row_y,
                                          dut.u_tile1.row_y, dut.u_tile0.row_y};
  wire [TILES-1:0][1:0] tile_row_strip = {dut.u_tile7.row_strip, dut.u_tile6.row_strip, dut.u_tile5.row_strip,
                                          dut.u_tile4.row_strip, dut.u_tile3.row_strip, dut.u_tile2.row_strip,
                                          dut.u_tile1.row_strip, dut.u_tile0.row_strip};
  wire [TILES-1:0]      tile_best      = {dut.u_tile7.best_valid, dut.u_tile6.best_valid, dut.u_tile5.best_valid,
                                          dut.u_tile4.best_valid, dut.u_tile3.best_valid, dut.u_tile2.best_valid,
                                          dut.u_tile1.best_valid, dut.u_tile0.best_valid};

  // Every tile sees the rows in the order in which they were read. Tile t
  // ends its passes at region rows t + 7, t + 15, t + 23 and t + 31. The
  // count from the read, like the one to res_data, ends at the edge that
  // loaded best_valid.
  longint pass_edges [TILES][$];
  longint pass_reads [TILES][$];
  int     tile_rows [TILES];
  int     tile_passes [TILES];
  int     tile_low [TILES];
  int     tile_high [TILES];
  int     total_low [TILES];
  int     total_high [TILES];

  initial begin
    for (int tile = 0; tile < TILES; tile++) begin
      tile_rows[tile]   = 0;
      tile_passes[tile] = 0;
      tile_low[tile]    = 1 << 30;
      tile_high[tile]   = -1;
      total_low[tile]   = 1 << 30;
      total_high[tile]  = -1;
    end
  end

  always @(posedge clk) begin
    int latency;
    int total;
    if (running) begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (tile_best[tile]) begin
          if (pass_edges[tile].size() == 0)
            $fatal(1, "LATENCY FAIL tile %0d best_valid at edge %0d with no pass ended", tile, edge_count);
          latency = int'(edge_count - pass_edges[tile].pop_front());
          total   = int'(edge_count - 1 - pass_reads[tile].pop_front());
          tile_passes[tile]++;
          if (latency < tile_low[tile])  tile_low[tile]  = latency;
          if (latency > tile_high[tile]) tile_high[tile] = latency;
          if (total < total_low[tile])   total_low[tile]  = total;
          if (total > total_high[tile])  total_high[tile] = total;
        end
        if (tile_row_valid[tile]) begin
          if (tile_rows[tile] >= row_edges.size())
            $fatal(1, "LATENCY FAIL tile %0d took a row at edge %0d before it was read", tile, edge_count);
          if (row_places[tile_rows[tile]] != {tile_row_strip[tile], tile_row_y[tile]})
            $fatal(1, "LATENCY FAIL tile %0d took strip %0d row %0d where strip %0d row %0d was read", tile,
                   tile_row_strip[tile], tile_row_y[tile], row_places[tile_rows[tile]][7:6],
                   row_places[tile_rows[tile]][5:0]);
          if (tile_row_y[tile] >= 6'd7 && tile_row_y[tile] <= 6'd38 && int'(tile_row_y[tile] - 6'd7) % TILES == tile) begin
            pass_edges[tile].push_back(edge_count);
            pass_reads[tile].push_back(row_edges[tile_rows[tile]]);
          end
          tile_rows[tile]++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    int  worst;
    int  best;
    int  errors;
    if (running && results == expected_results) begin
      repeat (40) @(posedge clk);
      errors = 0;
      worst  = -1;
      best   = 1 << 30;
      foreach (block_latency[i]) begin
        $display("block %0d  last read to result  %0d cycles", i, block_latency[i]);
        if (block_latency[i] > worst) worst = block_latency[i];
        if (block_latency[i] < best)  best  = block_latency[i];
      end
      if (blocks_read != results) begin
        $display("LATENCY FAIL %0d last-row reads for %0d results", blocks_read, results);
        errors++;
      end
      for (int tile = 0; tile < TILES; tile++) begin
        $display("FIGURE tile_latency_cycles.tile%0d %0d", tile, tile_high[tile]);
        $display("tile %0d  row to best_valid %0d to %0d cycles, row read to best_ register %0d to %0d, %0d passes, %0d unanswered",
                 tile, tile_low[tile], tile_high[tile], total_low[tile], total_high[tile], tile_passes[tile],
                 pass_edges[tile].size());
        if (tile_passes[tile] != 16 * results || pass_edges[tile].size() != 0) begin
          $display("LATENCY FAIL tile %0d answered %0d passes of %0d", tile, tile_passes[tile], 16 * results);
          errors++;
        end
        if (tile_low[tile] != tile_high[tile] || tile_high[tile] != tile_high[0]
            || total_low[tile] != total_high[tile] || total_high[tile] != total_high[0]) begin
          $display("LATENCY FAIL tile %0d latency %0d to %0d (%0d to %0d from the read), tile 0 has %0d (%0d)", tile,
                   tile_low[tile], tile_high[tile], total_low[tile], total_high[tile], tile_high[0], total_high[0]);
          errors++;
        end
      end
      $display("FIGURE latency_cycles %0d", worst);
      if (worst > BOUND) begin
        $display("LATENCY FAIL block latency %0d cycles over the bound of %0d", worst, BOUND);
        errors++;
      end
      if (errors != 0) begin
        $fatal(1, "LATENCY FAIL %0d cycles (bound %0d, tiles %0d), %0d faults, case %s", worst, BOUND,
               tile_high[0], errors, case_dir);
      end
      $display("LATENCY PASS %0d cycles (%0d to %0d over %0d blocks, bound %0d), every tile %0d cycles, case %s",
               worst, best, worst, results, BOUND, tile_high[0], case_dir);
      $finish;
    end
  end

endmodule
