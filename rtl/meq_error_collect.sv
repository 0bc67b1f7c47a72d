// ----------------------------------------------------------------------------
// meq_error_collect.sv
// Error collection register of the eight tiles
// ----------------------------------------------------------------------------

module meq_error_collect
  import meq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [16*TILES-1:0] tile_err,
  output logic [16*TILES-1:0] coll
);

  logic [16*TILES-1:0] coll_q;
  logic                rst_local_q;

  // ==========================================================================
  // Local reset
  // ==========================================================================

  always_ff @(posedge clk) begin
    rst_local_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_q) begin
      coll_q <= '0;
    end else begin
      coll_q <= tile_err;
    end
  end

  assign coll = coll_q;

endmodule
