// ----------------------------------------------------------------------------
// result_count_harness.sv : width, wrap and reset of the result counter
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module result_count_harness;

  localparam int  FIRST_TRANSFERS = 300;
  localparam int  WRAP_TRANSFERS  = 70000;
  localparam int  LAST_TRANSFERS  = 1000;
  localparam int  MAX_ERRORS      = 8;

  // --------------------------------------------------------------------------
  // Clock and counter
  // --------------------------------------------------------------------------

  logic        clk      = 1'b0;
  logic        reset    = 1'b0;
  logic        transfer = 1'b0;
  wire  [15:0] count;

  ime_result_count dut (
    .clk      (clk),
    .reset    (reset),
    .transfer (transfer),
    .count    (count)
  );

  always #0.4165 clk = ~clk;

  // --------------------------------------------------------------------------
  // Expected count
  // --------------------------------------------------------------------------

  // The count is compared at every rising edge, before the edge moves it,
  // from the first reset on.
  bit          judging   = 1'b0;
  logic [15:0] expected  = '0;
  longint      cycles    = 0;
  longint      transfers = 0;
  int          wraps     = 0;
  int          resets    = 0;
  int          errors    = 0;

  always @(posedge clk) begin
    if (judging) begin
      cycles++;
      if (count !== expected) begin
        errors++;
        if (errors <= MAX_ERRORS)
          $display("COUNT mismatch at cycle %0d: count %h, expected %h (%0d transfers, %0d resets)",
                   cycles, count, expected, transfers, resets);
      end
    end
    if (reset) begin
      expected = 16'd0;
      resets++;
      judging = 1'b1;
    end else if (transfer) begin
      if (expected == 16'hffff) wraps++;
      expected = expected + 16'd1;
      transfers++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Inputs move at the falling edge. A transfer is offered in about two
  // cycles of three, with gaps of up to 7 cycles between runs.
  task automatic drive_transfers(input longint count_wanted);
    longint done;
    int     gap;
    done = 0;
    while (done < count_wanted) begin
      @(negedge clk);
      if ($urandom_range(2, 0) == 0) begin
        transfer <= 1'b0;
        gap = $urandom_range(7, 1);
        repeat (gap - 1) @(negedge clk);
      end else begin
        transfer <= 1'b1;
        done++;
      end
    end
    @(negedge clk);
    transfer <= 1'b0;
  endtask

  // One reset cycle, with a transfer offered at the same edge, which the
  // reset must win.
  task automatic reset_cycle();
    @(negedge clk);
    reset    <= 1'b1;
    transfer <= 1'b1;
    @(negedge clk);
    reset    <= 1'b0;
    transfer <= 1'b0;
  endtask

  initial begin
    // state unknown until the first reset
    repeat (3) @(negedge clk);
    reset <= 1'b1;
    repeat (2) @(negedge clk);
    reset <= 1'b0;

    drive_transfers(FIRST_TRANSFERS);
    reset_cycle();
    drive_transfers(WRAP_TRANSFERS);
    reset_cycle();
    drive_transfers(LAST_TRANSFERS);
    repeat (4) @(negedge clk);

    if (errors != 0) begin
      $display("COUNT FAIL %0d mismatches in %0d cycles, %0d transfers, %0d wraps", errors, cycles, transfers, wraps);
      $error("COUNT FAIL");
    end else if (wraps == 0 || resets < 3) begin
      $display("COUNT FAIL the run made %0d wraps and %0d resets", wraps, resets);
      $error("COUNT FAIL");
    end else begin
      $display("COUNT PASS %0d cycles, %0d transfers, %0d wraps from ffff to 0, %0d reset edges, every value checked",
               cycles, transfers, wraps, resets);
    end
    $finish;
  end

endmodule
