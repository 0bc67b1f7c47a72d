// ----------------------------------------------------------------------------
// meq_symbol_out.sv
// Symbol output register and its valid delay
// ----------------------------------------------------------------------------

module meq_symbol_out
  import meq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                smp_vq,
  input  logic [16*TILES-1:0] tile_sym,
  output logic                sym_valid,
  output logic [SYM_BITS-1:0] sym_data,
  output logic                sym_valid_next
);

  logic [SYM_BITS-1:0]  sym_q;
  logic                 sym_vq;
  logic [4:0]           sym_vpipe_q;
  logic [POSITIONS-1:0] rst_local_q;

  // Local reset, one for each position
  always_ff @(posedge clk) begin
    rst_local_q <= {POSITIONS{rst_n}};
  end

  // Tile t = 2k + p already sits at bit 16t of the port, so the word is a
  // plain concatenation.
  always_ff @(posedge clk) begin
    for (int k = 0; k < POSITIONS; k++) begin
      if (!rst_local_q[k]) begin
        sym_q[32*k +: 32] <= '0;
      end else begin
        sym_q[32*k +: 32] <= tile_sym[32*k +: 32];
      end
    end
  end

  // Valid delay, reset with position 0 beside the sym_valid pin
  always_ff @(posedge clk) begin
    if (!rst_local_q[0]) begin
      sym_vpipe_q <= '0;
      sym_vq      <= 1'b0;
    end else begin
      sym_vpipe_q <= {sym_vpipe_q[3:0], smp_vq};
      sym_vq      <= sym_vpipe_q[4];
    end
  end

  // The port registers drive the pins alone, other units take their own
  // copies from the tiles and from sym_valid_next.
  assign sym_valid      = sym_vq;
  assign sym_data       = sym_q;
  assign sym_valid_next = sym_vpipe_q[4];

endmodule
