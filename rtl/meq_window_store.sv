// ----------------------------------------------------------------------------
// meq_window_store.sv
// Window delay line in six register files
// ----------------------------------------------------------------------------

module meq_window_store
  import meq_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [2*WINDOW_BITS-1:0] store_word,
  output logic [2:0]               slot,
  output logic [WINDOW_BITS-1:0]   win_own,
  output logic [WINDOW_BITS-1:0]   win_cross
);

  localparam int WORD_BITS = 2 * WINDOW_BITS;

  // Reading six entries behind the write brings each window to the hub
  // register ten edges after its capture, together with its tile error.
  localparam logic [5:0] READ_LAG = 6'd6;

  logic [5:0]             wp_q;
  logic [5:0]             rp_q;
  logic [STORE_BITS-1:0]  write_word;
  logic [STORE_BITS-1:0]  read_word;
  logic [WORD_BITS-1:0]   hub_win_q;
  logic [WINDOW_BITS-1:0] read_x;
  logic [WINDOW_BITS-1:0] read_y;
  logic                   rst_local_q;

  // ==========================================================================
  // Local reset
  // ==========================================================================

  always_ff @(posedge clk) begin
    rst_local_q <= rst_n;
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_local_q) begin
      wp_q <= '0;
      rp_q <= -READ_LAG;
    end else begin
      wp_q <= wp_q + 6'd1;
      rp_q <= rp_q + 6'd1;
    end
  end

  // The rotation slot is the low three bits of the write pointer
  assign slot = wp_q[2:0];

  // ==========================================================================
  // Register files
  // ==========================================================================

  assign write_word = {{(STORE_BITS - WORD_BITS){1'b0}}, store_word};

  meq_window_sram u_bank0 (
    .clk           (clk),
    .write_enable  (rst_local_q),
    .write_address (wp_q),
    .write_data    (write_word[63:0]),
    .read_enable   (rst_local_q),
    .read_address  (rp_q),
    .read_data     (read_word[63:0])
  );

  meq_window_sram u_bank1 (
    .clk           (clk),
    .write_enable  (rst_local_q),
    .write_address (wp_q),
    .write_data    (write_word[127:64]),
    .read_enable   (rst_local_q),
    .read_address  (rp_q),
    .read_data     (read_word[127:64])
  );

  meq_window_sram u_bank2 (
    .clk           (clk),
    .write_enable  (rst_local_q),
    .write_address (wp_q),
    .write_data    (write_word[191:128]),
    .read_enable   (rst_local_q),
    .read_address  (rp_q),
    .read_data     (read_word[191:128])
  );

  meq_window_sram u_bank3 (
    .clk           (clk),
    .write_enable  (rst_local_q),
    .write_address (wp_q),
    .write_data    (write_word[255:192]),
    .read_enable   (rst_local_q),
    .read_address  (rp_q),
    .read_data     (read_word[255:192])
  );

  meq_window_sram u_bank4 (
    .clk           (clk),
    .write_enable  (rst_local_q),
    .write_address (wp_q),
    .write_data    (write_word[319:256]),
    .read_enable   (rst_local_q),
    .read_address  (rp_q),
    .read_data     (read_word[319:256])
  );

  meq_window_sram u_bank5 (
    .clk           (clk),
    .write_enable  (rst_local_q),
    .write_address (wp_q),
    .write_data    (write_word[383:320]),
    .read_enable   (rst_local_q),
    .read_address  (rp_q),
    .read_data     (read_word[383:320])
  );

  // ==========================================================================
  // Hub window register
  // ==========================================================================

  for (genvar n = 0; n < TAPS; n++) begin : g_tap
    assign read_x[14*n +: 14] = read_word[28*n +: 14];
    assign read_y[14*n +: 14] = read_word[28*n + 14 +: 14];
  end

  // Swap to own and cross here, where the read data has slack to spare
  always_ff @(posedge clk) begin
    if (!rst_local_q) begin
      hub_win_q <= '0;
    end else if (slot[0]) begin
      hub_win_q <= {read_x, read_y};
    end else begin
      hub_win_q <= {read_y, read_x};
    end
  end

  assign win_own   = hub_win_q[WINDOW_BITS-1:0];
  assign win_cross = hub_win_q[2*WINDOW_BITS-1:WINDOW_BITS];

endmodule
