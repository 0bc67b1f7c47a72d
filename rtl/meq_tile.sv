// ----------------------------------------------------------------------------
// meq_tile.sv
// Butterfly row of two complex FIRs with CMA error
// ----------------------------------------------------------------------------

module meq_tile
  import meq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [WINDOW_BITS-1:0] win_own,
  input  logic [WINDOW_BITS-1:0] win_cross,
  input  logic                   coef_load,
  input  logic [FILTER_BITS-1:0] coef_own,
  input  logic [FILTER_BITS-1:0] coef_cross,
  input  logic [15:0]            cma_radius,
  output logic [15:0]            sym,
  output logic [15:0]            err,
  input  logic                   scan_en,
  input  logic [1:0]             scan_in,
  output logic [1:0]             scan_out
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // Widths are the least that hold every sum exactly, so that no register bit
  // is a copy of its neighbour. Every complex product lies within 16384 in
  // magnitude, and each group takes three or four products.
  localparam int PRODUCT_PEAK  = 16384;
  localparam int PRODUCTS      = 2 * TAPS;
  localparam int TERM_BITS     = 14;
  localparam int GROUPS        = (PRODUCTS + 3) / 4;
  localparam int PARTIAL_BITS  = $clog2(4 * PRODUCT_PEAK) + 1;
  localparam int SUM_BITS      = $clog2(PRODUCTS * PRODUCT_PEAK + 1) + 1;

  // Chains are stitched after synthesis
  assign scan_out = 2'b00;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  // rst_q has no reset of its own, so the tile follows the top one edge late
  logic rst_q;
  logic tile_reset;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign tile_reset = !rst_q;

  logic [WINDOW_BITS-1:0] window_own_q;
  logic [WINDOW_BITS-1:0] window_cross_q;
  logic [15:0]            radius_q;

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      window_own_q   <= '0;
      window_cross_q <= '0;
      radius_q       <= '0;
    end else begin
      window_own_q   <= win_own;
      window_cross_q <= win_cross;
      radius_q       <= cma_radius;
    end
  end

  // ==========================================================================
  // Coefficient registers
  // ==========================================================================

  logic                   coef_clk;
  logic [FILTER_BITS-1:0] coef_own_q;
  logic [FILTER_BITS-1:0] coef_cross_q;

  // Reset opens the gate too, so that the synchronous reset is clocked in
  meq_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_load || tile_reset),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  // Reset set is +0.5 at the centre tap of the own filter
  localparam logic [FILTER_BITS-1:0] COEF_OWN_RESET = FILTER_BITS'(64) << (16 * CENTRE);

  always_ff @(posedge coef_clk) begin
    if (tile_reset) begin
      coef_own_q   <= COEF_OWN_RESET;
      coef_cross_q <= '0;
    end else begin
      coef_own_q   <= coef_own;
      coef_cross_q <= coef_cross;
    end
  end

  // ==========================================================================
  // Real products, stage 2
  // ==========================================================================

  // Product m = 2n + s is tap n of the own (s = 0) or cross (s = 1) filter,
  // and its term k sits at bits TERM_BITS * (4m + k)
  logic [4*TERM_BITS*PRODUCTS-1:0] terms;

  for (genvar n = 0; n < TAPS; n++) begin : g_tap
    meq_tile_cmul u_own (
      .coef   (coef_own_q[16*n +: 16]),
      .sample (window_own_q[14*n +: 14]),
      .terms  (terms[4*TERM_BITS*(2*n) +: 4*TERM_BITS])
    );

    meq_tile_cmul u_cross (
      .coef   (coef_cross_q[16*n +: 16]),
      .sample (window_cross_q[14*n +: 14]),
      .terms  (terms[4*TERM_BITS*(2*n+1) +: 4*TERM_BITS])
    );
  end

  logic [4*TERM_BITS*PRODUCTS-1:0] tree2_q;

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      tree2_q <= '0;
    end else begin
      tree2_q <= terms;
    end
  end

  // ==========================================================================
  // Group sums, stage 3
  // ==========================================================================

  // Terms are stored negated, so re = -term0 + term1 and -im = term2 + term3.
  // Summing -im keeps a group of four within 17 bits.
  function automatic logic signed [PARTIAL_BITS-1:0] term(input int m, input int k);
    return PARTIAL_BITS'(signed'(tree2_q[TERM_BITS*(4*m+k) +: TERM_BITS]));
  endfunction

  // Group g takes products g * PRODUCTS / GROUPS up to the next group's first.
  // Bit (2g + q) * PARTIAL_BITS + b is bit b of component q of group g, with
  // the imaginary component held negated.
  logic signed [PARTIAL_BITS-1:0] group_re;
  logic signed [PARTIAL_BITS-1:0] group_im_negated;
  logic        [2*PARTIAL_BITS*GROUPS-1:0] partial;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_re         = '0;
      group_im_negated = '0;
      for (int m = g * PRODUCTS / GROUPS; m < (g + 1) * PRODUCTS / GROUPS; m++) begin
        group_re         = group_re - term(m, 0) + term(m, 1);
        group_im_negated = group_im_negated + term(m, 2) + term(m, 3);
      end
      partial[PARTIAL_BITS*(2*g)   +: PARTIAL_BITS] = group_re;
      partial[PARTIAL_BITS*(2*g+1) +: PARTIAL_BITS] = group_im_negated;
    end
  end

  logic [2*PARTIAL_BITS*GROUPS-1:0] tree3_q;

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      tree3_q <= '0;
    end else begin
      tree3_q <= partial;
    end
  end

  // ==========================================================================
  // Filter output, stage 4
  // ==========================================================================

  // Bits below 5 cannot reach the rounded symbol, so they are not registered
  localparam int KEPT_BITS = SUM_BITS - 5;

  logic signed [SUM_BITS-1:0]    filter_re;
  logic signed [SUM_BITS-1:0]    filter_im;
  logic        [2*KEPT_BITS-1:0] filter_sum;

  always_comb begin
    filter_re = '0;
    filter_im = '0;
    for (int g = 0; g < GROUPS; g++) begin
      filter_re = filter_re + SUM_BITS'(signed'(tree3_q[PARTIAL_BITS*(2*g)   +: PARTIAL_BITS]));
      filter_im = filter_im - SUM_BITS'(signed'(tree3_q[PARTIAL_BITS*(2*g+1) +: PARTIAL_BITS]));
    end
    filter_sum = {filter_im[SUM_BITS-1:5], filter_re[SUM_BITS-1:5]};
  end

  logic [2*KEPT_BITS-1:0] tree4_q;

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      tree4_q <= '0;
    end else begin
      tree4_q <= filter_sum;
    end
  end

  // ==========================================================================
  // Symbol and error, stages 5 to 8
  // ==========================================================================

  meq_tile_cma #(
    .KEPT_BITS (KEPT_BITS)
  ) u_cma (
    .clk        (clk),
    .tile_reset (tile_reset),
    .filter_sum (tree4_q),
    .radius     (radius_q),
    .sym        (sym),
    .err        (err)
  );

endmodule
