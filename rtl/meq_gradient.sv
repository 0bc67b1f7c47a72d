// ----------------------------------------------------------------------------
// meq_gradient.sv
// Hub error select, gradient products and step shift
// ----------------------------------------------------------------------------

module meq_gradient
  import meq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2:0]             slot,
  input  logic [16*TILES-1:0]    coll,
  input  logic                   sym_valid_next,
  input  logic [WINDOW_BITS-1:0] win_own,
  input  logic [WINDOW_BITS-1:0] win_cross,
  input  logic [1:0]             gear_next,
  input  logic [3:0]             shift0_next,
  input  logic [3:0]             shift1_next,
  input  logic [3:0]             shift2_next,
  output logic [32*TAPS-1:0]     delta_own,
  output logic [32*TAPS-1:0]     delta_cross,
  output logic                   delta_pol,
  output logic                   delta_valid
);

  localparam int TERMS      = 2 * TAPS;
  localparam int ERR_COPIES = TAPS;

  logic [3:0]               hub_vpipe_q;
  logic                     hub_v_q;
  logic [16*ERR_COPIES-1:0] hub_err_q;
  logic                     hub_pol_q;
  logic [TILES-1:0]         err_sel_q;
  logic [2:0]               next_slot;
  logic [15:0]              err_selected;
  logic [60*TERMS-1:0]      grad_q;
  logic                     grad_pol_q;
  logic                     grad_v_q;
  logic [3:0]               shift_q;
  logic [32*TERMS-1:0]      delta_q;
  logic                     delta_pol_q;
  logic                     delta_v_q;
  logic [14*TERMS-1:0]      window;
  logic [60*TERMS-1:0]      product;
  logic [32*TERMS-1:0]      scaled;
  logic [3:0]               shift_next;
  logic                     rst_local_q;

  // ==========================================================================
  // Local reset
  // ==========================================================================

  always_ff @(posedge clk) begin
    rst_local_q <= rst_n;
  end

  // ==========================================================================
  // Hub error register
  // ==========================================================================

  // The select register runs one edge ahead, one-hot, so that the slot
  // counter does not drive the error multiplexer.
  assign next_slot = slot + 3'd1;

  always_comb begin
    err_selected = '0;
    for (int t = 0; t < TILES; t++) begin
      if (err_sel_q[t]) begin
        err_selected = err_selected | coll[16*t +: 16];
      end
    end
  end

  // sym_valid_next trails smp_vq by five edges, so five more reach the
  // word whose error is selected here. The error register is copied once
  // for every two window taps (eight multipliers), to shorten its fan-out.
  always_ff @(posedge clk) begin
    if (!rst_local_q) begin
      err_sel_q   <= 8'b0000_0001;
      hub_vpipe_q <= '0;
      hub_v_q     <= 1'b0;
      hub_err_q   <= '0;
      hub_pol_q   <= 1'b0;
    end else begin
      err_sel_q   <= 8'b0000_0001 << next_slot;
      hub_vpipe_q <= {hub_vpipe_q[2:0], sym_valid_next};
      hub_v_q     <= hub_vpipe_q[3];
      hub_err_q   <= {ERR_COPIES{err_selected}};
      hub_pol_q   <= slot[0];
    end
  end

  // ==========================================================================
  // Gradient products
  // ==========================================================================

  assign window = {win_cross, win_own};

  // The four real products of e * conj(w) are registered apart and summed
  // in the step stage, which leaves one multiplier in this stage.
  for (genvar n = 0; n < TERMS; n++) begin : g_product
    localparam int COPY = n / 2;

    logic signed [7:0]  err_i;
    logic signed [7:0]  err_q;
    logic signed [6:0]  win_i;
    logic signed [6:0]  win_q;
    logic signed [14:0] ii;
    logic signed [14:0] qq;
    logic signed [14:0] qi;
    logic signed [14:0] iq;

    assign err_i = hub_err_q[16*COPY +: 8];
    assign err_q = hub_err_q[16*COPY + 8 +: 8];
    assign win_i = window[14*n +: 7];
    assign win_q = window[14*n + 7 +: 7];

    assign ii = err_i * win_i;
    assign qq = err_q * win_q;
    assign qi = err_q * win_i;
    assign iq = err_i * win_q;

    assign product[60*n +: 60] = {iq, qi, qq, ii};
  end

  always_ff @(posedge clk) begin
    if (!rst_local_q) begin
      grad_q     <= '0;
      grad_pol_q <= 1'b0;
      grad_v_q   <= 1'b0;
    end else begin
      grad_q     <= product;
      grad_pol_q <= hub_pol_q;
      grad_v_q   <= hub_v_q;
    end
  end

  // ==========================================================================
  // Step shift
  // ==========================================================================

  // The shift register is loaded from the next gear and STEP values, so
  // before each edge it holds SHIFT[gear] of the current ones.
  always_comb begin
    case (gear_next)
      2'd0:    shift_next = shift0_next;
      2'd1:    shift_next = shift1_next;
      default: shift_next = shift2_next;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_local_q) begin
      shift_q <= 4'd8;
    end else begin
      shift_q <= shift_next;
    end
  end

  // Shifting {g, 0} right by s and then rounding off one bit gives
  // (g + 2^(s-1)) >>> s for s >= 1 and g itself for s = 0.
  for (genvar n = 0; n < TERMS; n++) begin : g_step
    logic signed [14:0] ii;
    logic signed [14:0] qq;
    logic signed [14:0] qi;
    logic signed [14:0] iq;
    logic signed [15:0] re;
    logic signed [15:0] im;

    assign ii = grad_q[60*n +: 15];
    assign qq = grad_q[60*n + 15 +: 15];
    assign qi = grad_q[60*n + 30 +: 15];
    assign iq = grad_q[60*n + 45 +: 15];

    assign re = ii + qq;
    assign im = qi - iq;

    for (genvar part = 0; part < 2; part++) begin : g_part
      logic signed [16:0] doubled;
      logic signed [16:0] shifted;
      logic signed [16:0] rounded;

      assign doubled = (part == 0) ? {re, 1'b0} : {im, 1'b0};
      assign shifted = doubled >>> shift_q;
      assign rounded = shifted + 17'sd1;

      assign scaled[32*n + 16*part +: 16] = rounded[16:1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_q) begin
      delta_q     <= '0;
      delta_pol_q <= 1'b0;
      delta_v_q   <= 1'b0;
    end else begin
      delta_q     <= scaled;
      delta_pol_q <= grad_pol_q;
      delta_v_q   <= grad_v_q;
    end
  end

  assign delta_own   = delta_q[32*TAPS-1:0];
  assign delta_cross = delta_q[64*TAPS-1:32*TAPS];
  assign delta_pol   = delta_pol_q;
  assign delta_valid = delta_v_q;

endmodule
