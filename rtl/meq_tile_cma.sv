// ----------------------------------------------------------------------------
// meq_tile_cma.sv
// Symbol rounding and constant-modulus error
// ----------------------------------------------------------------------------

module meq_tile_cma #(
  parameter int KEPT_BITS = 15
) (
  input  logic                   clk,
  input  logic                   tile_reset,
  input  logic [2*KEPT_BITS-1:0] filter_sum,
  input  logic [15:0]            radius,
  output logic [15:0]            sym,
  output logic [15:0]            err
);

  // ==========================================================================
  // Symbol, stage 5
  // ==========================================================================

  // The filter sum arrives without its five lowest bits, so rounding at
  // bit 6 becomes an increment followed by a shift of one
  logic signed [KEPT_BITS-1:0] sum_re;
  logic signed [KEPT_BITS-1:0] sum_im;
  logic signed [KEPT_BITS:0]   sum_re_rounded;
  logic signed [KEPT_BITS:0]   sum_im_rounded;

  assign sum_re = filter_sum[KEPT_BITS-1:0];
  assign sum_im = filter_sum[2*KEPT_BITS-1:KEPT_BITS];

  assign sum_re_rounded = ((KEPT_BITS+1)'(sum_re) + 1) >>> 1;
  assign sum_im_rounded = ((KEPT_BITS+1)'(sum_im) + 1) >>> 1;

  logic [15:0] sym_q;

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      sym_q <= '0;
    end else begin
      sym_q <= {saturate(24'(sum_im_rounded)), saturate(24'(sum_re_rounded))};
    end
  end

  assign sym = sym_q;

  // ==========================================================================
  // Squared magnitude, stage 6
  // ==========================================================================

  logic signed [7:0]  sym_re;
  logic signed [7:0]  sym_im;
  logic signed [15:0] square_re;
  logic signed [15:0] square_im;
  logic        [15:0] magnitude;

  assign sym_re = sym_q[7:0];
  assign sym_im = sym_q[15:8];

  assign square_re = sym_re * sym_re;
  assign square_im = sym_im * sym_im;

  // Largest value is 2 * 128 * 128 = 32768, unsigned in 16 bits
  assign magnitude = square_re + square_im;

  logic [15:0] magnitude_q;
  logic [15:0] sym_delay_q;

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      magnitude_q <= '0;
      sym_delay_q <= '0;
    end else begin
      magnitude_q <= magnitude;
      sym_delay_q <= sym_q;
    end
  end

  // ==========================================================================
  // Modulus product, stage 7
  // ==========================================================================

  // The symbol is split into a signed high and an unsigned low nibble, and
  // each nibble's product with the distance is registered on its own
  logic signed [16:0] distance;
  logic signed [4:0]  low_re;
  logic signed [4:0]  low_im;
  logic signed [3:0]  high_re;
  logic signed [3:0]  high_im;
  logic signed [16:0] partial_low_re;
  logic signed [16:0] partial_low_im;
  logic signed [19:0] partial_high_re;
  logic signed [19:0] partial_high_im;

  assign distance = signed'({1'b0, radius}) - signed'({1'b0, magnitude_q});

  assign low_re  = signed'({1'b0, sym_delay_q[3:0]});
  assign low_im  = signed'({1'b0, sym_delay_q[11:8]});
  assign high_re = sym_delay_q[7:4];
  assign high_im = sym_delay_q[15:12];

  // The four lowest bits of the low product pass to the sum unchanged and
  // lie below the rounding point, so they are dropped here
  assign partial_low_re  = 17'((21'(low_re) * 21'(distance)) >>> 4);
  assign partial_low_im  = 17'((21'(low_im) * 21'(distance)) >>> 4);
  assign partial_high_re = high_re * distance;
  assign partial_high_im = high_im * distance;

  logic [73:0] modulus_q;

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      modulus_q <= '0;
    end else begin
      modulus_q <= {partial_high_im, partial_low_im, partial_high_re, partial_low_re};
    end
  end

  // ==========================================================================
  // Error, stage 8
  // ==========================================================================

  // Sums are the modulus products shifted right by 4, so rounding at bit 14
  // adds 512 and shifts by 10
  logic signed [19:0] modulus_re;
  logic signed [19:0] modulus_im;
  logic signed [10:0] error_re_rounded;
  logic signed [10:0] error_im_rounded;

  assign modulus_re = 20'(signed'(modulus_q[16:0])) + signed'(modulus_q[36:17]);
  assign modulus_im = 20'(signed'(modulus_q[53:37])) + signed'(modulus_q[73:54]);

  assign error_re_rounded = 11'((21'(modulus_re) + 21'sd512) >>> 10);
  assign error_im_rounded = 11'((21'(modulus_im) + 21'sd512) >>> 10);

  logic [15:0] err_q;

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      err_q <= '0;
    end else begin
      err_q <= {saturate(24'(error_im_rounded)), saturate(24'(error_re_rounded))};
    end
  end

  assign err = err_q;

  // ==========================================================================
  // Saturation to 8 bits
  // ==========================================================================

  function automatic logic [7:0] saturate(input logic signed [23:0] value);
    if (value > 24'sd127) begin
      return 8'h7F;
    end
    if (value < -24'sd128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

endmodule
