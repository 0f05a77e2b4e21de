// ----------------------------------------------------------------------------
// ime_config.sv : AXI4-Lite configuration registers
// ----------------------------------------------------------------------------

module ime_config (
  input  logic        axil_clk,
  input  logic        reset,
  input  logic        reset_early,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic [22:0] status,
  input  logic [15:0] results,
  output logic [11:0] lambda,
  output logic [18:0] weight
);

  localparam logic [5:0] LAMBDA_WORD  = 6'h00;
  localparam logic [5:0] WEIGHT_WORD  = 6'h01;
  localparam logic [5:0] STATUS_WORD  = 6'h02;
  localparam logic [5:0] RESULTS_WORD = 6'h03;

  logic port_closed;

  assign port_closed = reset_early | reset;

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  logic        write_ready_q;
  logic        bvalid_q;
  logic        write_fire;
  logic [11:0] lambda_q;
  logic [18:0] weight_q;

  // AW and W are taken together, one write at a time
  assign s_axil_awready = write_ready_q & ~port_closed;
  assign s_axil_wready  = write_ready_q & ~port_closed;
  assign write_fire     = s_axil_awvalid & s_axil_wvalid & s_axil_awready;

  always_ff @(posedge axil_clk) begin
    if (reset) begin
      write_ready_q <= 1'b0;
      bvalid_q      <= 1'b0;
    end else begin
      write_ready_q <= s_axil_awvalid & s_axil_wvalid & ~write_ready_q & ~bvalid_q;
      if (write_fire) begin
        bvalid_q <= 1'b1;
      end else if (s_axil_bvalid && s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (reset) begin
      lambda_q <= 12'h000;
      weight_q <= 19'h00001;
    end else if (write_fire) begin
      case (s_axil_awaddr[7:2])
        LAMBDA_WORD: begin
          if (s_axil_wstrb[0]) begin
            lambda_q[7:0] <= s_axil_wdata[7:0];
          end
          if (s_axil_wstrb[1]) begin
            lambda_q[11:8] <= s_axil_wdata[11:8];
          end
        end
        WEIGHT_WORD: begin
          if (s_axil_wstrb[0]) begin
            weight_q[7:0] <= s_axil_wdata[7:0];
          end
          if (s_axil_wstrb[1]) begin
            weight_q[15:8] <= s_axil_wdata[15:8];
          end
          if (s_axil_wstrb[2]) begin
            weight_q[18:16] <= s_axil_wdata[18:16];
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign s_axil_bvalid = bvalid_q & ~port_closed;
  assign s_axil_bresp  = 2'b00;
  assign lambda        = lambda_q;
  assign weight        = weight_q;

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic        read_ready_q;
  logic        rvalid_q;
  logic        read_fire;
  logic [31:0] read_value;
  logic [31:0] rdata_q;

  assign s_axil_arready = read_ready_q & ~port_closed;
  assign read_fire      = s_axil_arvalid & s_axil_arready;

  // STATUS and RESULTS come straight from core flops; the clocks are
  // related, so these are ordinary timed paths.
  always_comb begin
    case (s_axil_araddr[7:2])
      LAMBDA_WORD:  read_value = {20'd0, lambda_q};
      WEIGHT_WORD:  read_value = {13'd0, weight_q};
      STATUS_WORD:  read_value = {9'd0, status};
      RESULTS_WORD: read_value = {16'd0, results};
      default:      read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (reset) begin
      read_ready_q <= 1'b0;
      rvalid_q     <= 1'b0;
    end else begin
      read_ready_q <= s_axil_arvalid & ~read_ready_q & ~rvalid_q;
      if (read_fire) begin
        rvalid_q <= 1'b1;
      end else if (s_axil_rvalid && s_axil_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (read_fire) begin
      rdata_q <= read_value;
    end
  end

  assign s_axil_rvalid = rvalid_q & ~port_closed;
  assign s_axil_rdata  = rdata_q;
  assign s_axil_rresp  = 2'b00;

endmodule
