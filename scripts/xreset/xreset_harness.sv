// ----------------------------------------------------------------------------
// xreset_harness.sv : four-state control outputs after minimum resets
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module xreset_harness;

  localparam int SCAN_PORTS  = 105;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 300;
  localparam int STEP_LIMIT  = 20000;

  // --------------------------------------------------------------------------
  // Clocks and pins
  // --------------------------------------------------------------------------

  logic                  clk        = 1'b0;
  logic                  axil_clk   = 1'b0;
  logic                  rst_n      = 1'b1;
  logic                  axil_rst_n = 1'b1;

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
  logic [7:0]            s_axil_araddr  = '0;
  logic                  s_axil_arvalid = 1'b0;
  wire                   s_axil_arready;
  wire  [31:0]           s_axil_rdata;
  wire  [1:0]            s_axil_rresp;
  wire                   s_axil_rvalid;
  logic                  s_axil_rready  = 1'b0;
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
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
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
  // Control outputs
  // --------------------------------------------------------------------------

  wire [7:0] control = {ref_ready, blk_ready, res_valid, s_axil_awready, s_axil_wready,
                        s_axil_bvalid, s_axil_arready, s_axil_rvalid};

  bit     judging  = 1'b0;
  longint samples  = 0;
  int     unknowns = 0;

  function automatic string control_text();
    return $sformatf("ref_ready %b blk_ready %b res_valid %b awready %b wready %b bvalid %b arready %b rvalid %b",
                     ref_ready, blk_ready, res_valid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                     s_axil_arready, s_axil_rvalid);
  endfunction

  // Both clock levels are sampled, so a control output that is unknown for
  // part of a cycle is caught as well.
  always @(clk) begin
    if (judging) begin
      samples++;
      if ($isunknown(control) || $isunknown(scan_out)) begin
        unknowns++;
        if (unknowns <= 8)
          $display("XRESET unknown at %.3f ns: %s scan_out %b", $realtime, control_text(), scan_out);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  string       case_dir;
  logic [79:0] ref_lines [$];
  logic [79:0] blk_lines [$];

  function automatic void read_stream(input string path, ref logic [79:0] lines [$]);
    int          file;
    string       text;
    logic [79:0] word;
    bit          ended;
    file  = $fopen(path, "r");
    ended = 1'b0;
    if (file == 0) begin
      $error("XRESET FAIL cannot open %s", path);
      $finish;
    end
    while (!ended && $fgets(text, file) > 0) begin
      if ($sscanf(text, "%h", word) != 1) continue;
      lines.push_back(word);
      ended = (word[79:76] == 4'hf);
    end
    $fclose(file);
    if (!ended) begin
      $error("XRESET FAIL %s has no end line", path);
      $finish;
    end
  endfunction

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    @(posedge axil_clk);
    s_axil_awaddr  <= address;
    s_axil_wdata   <= data;
    s_axil_awvalid <= 1'b1;
    s_axil_wvalid  <= 1'b1;
    do @(posedge axil_clk); while (!(s_axil_awready && s_axil_wready));
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid  <= 1'b0;
    s_axil_bready  <= 1'b1;
    do @(posedge axil_clk); while (!s_axil_bvalid);
    s_axil_bready  <= 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address);
    @(posedge axil_clk);
    s_axil_araddr  <= address;
    s_axil_arvalid <= 1'b1;
    do @(posedge axil_clk); while (!s_axil_arready);
    s_axil_arvalid <= 1'b0;
    s_axil_rready  <= 1'b1;
    do @(posedge axil_clk); while (!s_axil_rvalid);
    s_axil_rready  <= 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // One block of traffic
  // --------------------------------------------------------------------------

  // The block stream stops after the first block's nine beats, and the
  // reference stream once the fill, in ring order from column 0, has reached
  // the last of that block's nine columns. Writes of either file are made in
  // the order of its lines.
  int ref_needed;
  int ref_beats = 0;
  int blk_beats = 0;
  bit ref_done  = 1'b0;
  bit blk_done  = 1'b0;
  bit axil_busy = 1'b0;

  task automatic port_write(input logic [79:0] line);
    while (axil_busy) @(posedge clk);
    axil_busy = 1'b1;
    axil_write(line[71:64], line[31:0]);
    axil_busy = 1'b0;
  endtask

  task automatic drive_reference();
    foreach (ref_lines[i]) begin
      if (ref_lines[i][79:76] == 4'hf || ref_beats == ref_needed) break;
      if (ref_lines[i][79:76] == 4'h1) begin
        port_write(ref_lines[i]);
      end else begin
        @(posedge clk);
        ref_valid <= 1'b1;
        ref_data  <= ref_lines[i][63:0];
        do @(posedge clk); while (!ref_ready);
        ref_valid <= 1'b0;
        ref_beats++;
      end
    end
    ref_done = 1'b1;
  endtask

  task automatic drive_block();
    foreach (blk_lines[i]) begin
      if (blk_lines[i][79:76] == 4'hf || blk_beats == 9) break;
      if (blk_lines[i][79:76] == 4'h1) begin
        port_write(blk_lines[i]);
      end else begin
        @(posedge clk);
        blk_valid <= 1'b1;
        blk_data  <= blk_lines[i][63:0];
        do @(posedge clk); while (!blk_ready);
        blk_valid <= 1'b0;
        blk_beats++;
      end
    end
    blk_done = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // A reset pin is low for the minimum of 4 periods of its clock. Its first
  // edge is taken as missed by the synchronizer, the worst legal case, so
  // by default exactly 3 rising edges of its own clock see it low.
  int  results = 0;
  int  steps;
  int  reset_edges;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/rate_terms";
    read_stream({case_dir, "/ref.hex"}, ref_lines);
    read_stream({case_dir, "/blk.hex"}, blk_lines);
    foreach (blk_lines[i]) begin
      if (blk_lines[i][79:76] == 4'h0) begin
        ref_needed = 64 * ((blk_lines[i][3:0] + 9 > 16) ? 16 : blk_lines[i][3:0] + 9);
        break;
      end
    end

    if (!$value$plusargs("reset_edges=%d", reset_edges)) reset_edges = 3;

    // state unknown, pins inactive
    repeat (6) @(posedge clk);
    while (axil_clk) @(posedge clk);

    // both resets, from the edge at which axil_clk falls, so that the next
    // rising edge of clk is one of axil_clk as well
    rst_n      <= 1'b0;
    axil_rst_n <= 1'b0;
    repeat (reset_edges) @(posedge clk);
    rst_n      <= 1'b1;
    repeat (reset_edges) @(posedge clk);
    axil_rst_n <= 1'b1;
    judging    = 1'b1;

    // idle
    res_ready <= 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    // one block, then a status read
    fork
      drive_reference();
      drive_block();
    join_none
    steps = 0;
    while (results == 0 && steps < STEP_LIMIT) begin
      @(posedge clk);
      if (res_valid && res_ready) results++;
      steps++;
    end
    wait (ref_done && blk_done);
    axil_read(8'h08);
    repeat (TAIL_CYCLES) @(posedge clk);

    $display("FIGURE xreset_unknown_samples %0d", unknowns);
    if (unknowns != 0) begin
      $display("XRESET FAIL %0d of %0d samples of the control outputs unknown after minimum resets, %0d results",
               unknowns, samples, results);
      $error("XRESET FAIL unknown control outputs");
    end else if (results == 0) begin
      $display("XRESET FAIL no result within %0d cycles of the block (%0d reference and %0d block beats)",
               STEP_LIMIT, ref_beats, blk_beats);
      $error("XRESET FAIL no result");
    end else begin
      $display("XRESET PASS 0 of %0d samples unknown (resets seen by %0d edges, %0d cycles idle, one block, %0d cycles tail), case %s",
               samples, reset_edges, IDLE_CYCLES, TAIL_CYCLES, case_dir);
    end
    $finish;
  end

endmodule
