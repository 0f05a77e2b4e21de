// ----------------------------------------------------------------------------
// ime_reset.sv : reset synchronizers and reset pipeline registers
// ----------------------------------------------------------------------------

module ime_reset #(
  parameter int TILES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             axil_clk,
  input  logic             axil_rst_n,
  output logic             core_reset_early,
  output logic             reset_ports,
  output logic             reset_ref,
  output logic             reset_window,
  output logic             reset_block,
  output logic             reset_sequencer,
  output logic             reset_feeder,
  output logic             reset_merge,
  output logic [TILES-1:0] tile_rst_n,
  output logic             axil_reset_early,
  output logic             axil_reset
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  reset_sync u_core_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_out  (core_reset_early)
  );

  reset_sync u_axil_sync (
    .clk        (axil_clk),
    .reset_n_in (axil_rst_n),
    .reset_out  (axil_reset_early)
  );

  // --------------------------------------------------------------------------
  // Pipeline registers, one per consumer group
  // --------------------------------------------------------------------------

  // The stream ports take their own copy, to keep the gating of
  // ref_ready, blk_ready and res_valid off the unit reset trees.
  always_ff @(posedge clk) begin
    reset_ports     <= core_reset_early;
    reset_ref       <= core_reset_early;
    reset_window    <= core_reset_early;
    reset_block     <= core_reset_early;
    reset_sequencer <= core_reset_early;
    reset_feeder    <= core_reset_early;
    reset_merge     <= core_reset_early;
    tile_rst_n      <= {TILES{~core_reset_early}};
  end

  always_ff @(posedge axil_clk) begin
    axil_reset <= axil_reset_early;
  end

endmodule
