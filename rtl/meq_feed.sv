// ----------------------------------------------------------------------------
// meq_feed.sv
// Sample input register, tile windows and store window select
// ----------------------------------------------------------------------------

module meq_feed
  import meq_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  smp_valid,
  input  logic [SMP_BITS-1:0]                   smp_data,
  input  logic [2:0]                            slot,
  output logic                                  smp_vq,
  output logic [POSITIONS-1:0][WINDOW_BITS-1:0] window_x,
  output logic [POSITIONS-1:0][WINDOW_BITS-1:0] window_y,
  output logic [2*WINDOW_BITS-1:0]              store_word
);

  // Only samples FIRST_SAMPLE .. LAST_SAMPLE reach a window, so only those
  // are registered. The register keeps the bit numbers of smp_data.
  localparam int LAST_SAMPLE = FIRST_SAMPLE + 2 * (POSITIONS - 1) + TAPS - 1;
  localparam int LOW_BIT     = 28 * FIRST_SAMPLE;
  localparam int HIGH_BIT    = 28 * (LAST_SAMPLE + 1) - 1;
  localparam int WORD_BITS   = 2 * WINDOW_BITS;
  localparam int MID_SAMPLE  = (FIRST_SAMPLE + LAST_SAMPLE) / 2;

  logic [HIGH_BIT:LOW_BIT]         smp_q;
  logic [POSITIONS-1:0]            ws_sel_q;
  logic [WORD_BITS-1:0]            ws1_q;
  logic [WORD_BITS-1:0]            ws2_q;
  logic [WORD_BITS-1:0]            ws1_next;
  logic [2:0]                      next_slot;
  logic [1:0]                      next_position;
  logic [LAST_SAMPLE:FIRST_SAMPLE] rst_local_q;

  // ==========================================================================
  // Local reset
  // ==========================================================================

  // One copy for each registered sample along the north band
  always_ff @(posedge clk) begin
    rst_local_q <= {(LAST_SAMPLE - FIRST_SAMPLE + 1){rst_n}};
  end

  // ==========================================================================
  // Sample input register
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int j = FIRST_SAMPLE; j <= LAST_SAMPLE; j++) begin
      if (!rst_local_q[j]) begin
        smp_q[28*j +: 28] <= '0;
      end else begin
        smp_q[28*j +: 28] <= smp_data[28*j +: 28];
      end
    end
  end

  // smp_valid enters beside the first sample
  always_ff @(posedge clk) begin
    if (!rst_local_q[FIRST_SAMPLE]) begin
      smp_vq <= 1'b0;
    end else begin
      smp_vq <= smp_valid;
    end
  end

  // ==========================================================================
  // Tile windows
  // ==========================================================================

  for (genvar k = 0; k < POSITIONS; k++) begin : g_position
    for (genvar n = 0; n < TAPS; n++) begin : g_tap
      localparam int SAMPLE = 2 * k + FIRST_SAMPLE + n;

      assign window_x[k][14*n +: 14] = smp_q[28*SAMPLE +: 14];
      assign window_y[k][14*n +: 14] = smp_q[28*SAMPLE + 14 +: 14];
    end
  end

  // ==========================================================================
  // Store window select
  // ==========================================================================

  // The select register runs one edge ahead, so ws1 takes the position of
  // the slot after the current one.
  assign next_slot     = slot + 3'd2;
  assign next_position = next_slot[2:1];

  // The select fans out along the whole strip, so it takes the middle copy
  always_ff @(posedge clk) begin
    if (!rst_local_q[MID_SAMPLE]) begin
      ws_sel_q <= 4'b0001;
    end else begin
      ws_sel_q <= 4'b0001 << next_position;
    end
  end

  always_comb begin
    ws1_next = '0;
    for (int k = 0; k < POSITIONS; k++) begin
      if (ws_sel_q[k]) begin
        ws1_next = ws1_next | smp_q[28*(2*k + FIRST_SAMPLE) +: WORD_BITS];
      end
    end
  end

  // Two stages, each about half the strip. Tap n of both takes the reset of
  // its westernmost source sample, on the way to the hub.
  always_ff @(posedge clk) begin
    for (int n = 0; n < TAPS; n++) begin
      if (!rst_local_q[FIRST_SAMPLE + n]) begin
        ws1_q[28*n +: 28] <= '0;
        ws2_q[28*n +: 28] <= '0;
      end else begin
        ws1_q[28*n +: 28] <= ws1_next[28*n +: 28];
        ws2_q[28*n +: 28] <= ws1_q[28*n +: 28];
      end
    end
  end

  assign store_word = ws2_q;

endmodule
