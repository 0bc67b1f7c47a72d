// ----------------------------------------------------------------------------
// meq_tile_tb.sv
// Cycle-checked testbench of the tile on its own
// ----------------------------------------------------------------------------

module meq_tile_tb;

  import meq_pkg::*;

  timeunit      1ns;
  timeprecision 100fs;

  localparam int SEGMENTS      = 10;
  localparam int SEGMENT_CLOCKS = 120;
  localparam int RESET_CLOCKS  = 3;
  localparam int CYCLES        = RESET_CLOCKS + SEGMENTS * SEGMENT_CLOCKS;
  localparam int ERROR_LIMIT   = 20;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b1;
  logic [WINDOW_BITS-1:0] win_own = '0;
  logic [WINDOW_BITS-1:0] win_cross = '0;
  logic                   coef_load = 1'b0;
  logic [FILTER_BITS-1:0] coef_own = '0;
  logic [FILTER_BITS-1:0] coef_cross = '0;
  logic [15:0]            cma_radius = '0;
  logic [15:0]            sym;
  logic [15:0]            err;
  logic                   scan_en = 1'b0;
  logic [1:0]             scan_in = '0;
  logic [1:0]             scan_out;

  meq_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .win_own    (win_own),
    .win_cross  (win_cross),
    .coef_load  (coef_load),
    .coef_own   (coef_own),
    .coef_cross (coef_cross),
    .cma_radius (cma_radius),
    .sym        (sym),
    .err        (err),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Reference registers, one per tile register stage
  // --------------------------------------------------------------------------

  typedef int taps_t [TAPS][2];

  bit     ref_rst_q;
  bit     ref_rst_known = 1'b0;
  bit     ref_known = 1'b0;
  taps_t  ref_w_own;
  taps_t  ref_w_cross;
  taps_t  ref_c_own;
  taps_t  ref_c_cross;
  int     ref_radius;
  int     ref_psum [2];
  int     ref_tree [2];
  int     ref_zf   [2];
  int     ref_sym  [2];
  int     ref_mag2;
  int     ref_z6   [2];
  int     ref_m    [2];
  int     ref_err  [2];

  int     errors = 0;
  bit     run_done = 1'b0;
  bit     [31:0] random_state = 32'h6D45_5131;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int rnd(input int value, input int shift);
    return (value + (1 << (shift - 1))) >>> shift;
  endfunction

  function automatic int sat8(input int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  function automatic taps_t unpack_window(input logic [WINDOW_BITS-1:0] word);
    taps_t taps;
    for (int n = 0; n < TAPS; n++)
      for (int q = 0; q < 2; q++)
        taps[n][q] = int'($signed(word[14*n + 7*q +: 7]));
    return taps;
  endfunction

  function automatic taps_t unpack_filter(input logic [FILTER_BITS-1:0] word);
    taps_t taps;
    for (int n = 0; n < TAPS; n++)
      for (int q = 0; q < 2; q++)
        taps[n][q] = int'($signed(word[16*n + 8*q +: 8]));
    return taps;
  endfunction

  function automatic taps_t reset_own();
    taps_t taps;
    for (int n = 0; n < TAPS; n++)
      taps[n] = '{0, 0};
    taps[CENTRE][0] = 64;
    return taps;
  endfunction

  function automatic taps_t cleared();
    taps_t taps;
    for (int n = 0; n < TAPS; n++)
      taps[n] = '{0, 0};
    return taps;
  endfunction

  task automatic finish_run(input bit passed);
    if (!run_done) begin
      run_done = 1'b1;
      if (passed)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end
    wait (1'b0);
  endtask

  task automatic report_error(input string message);
    errors++;
    $display("%s", message);
    if (errors >= ERROR_LIMIT) begin
      $display("Run tile stopped after %0d errors", errors);
      finish_run(1'b0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Reference clock edge
  // --------------------------------------------------------------------------

  task automatic reference_edge();
    int sum [2];

    // rst_q starts unknown, so nothing is known before its first load
    if (!ref_rst_known) begin
      ref_rst_q     = rst_n;
      ref_rst_known = 1'b1;
      return;
    end

    if (!ref_rst_q) begin
      ref_w_own   = cleared();
      ref_w_cross = cleared();
      ref_c_own   = reset_own();
      ref_c_cross = cleared();
      ref_radius  = 0;
      ref_psum    = '{0, 0};
      ref_tree    = '{0, 0};
      ref_zf      = '{0, 0};
      ref_sym     = '{0, 0};
      ref_mag2    = 0;
      ref_z6      = '{0, 0};
      ref_m       = '{0, 0};
      ref_err     = '{0, 0};
      ref_known   = 1'b1;
      ref_rst_q   = rst_n;
      return;
    end

    // Stages from the last one back, each from the registers before the edge
    for (int q = 0; q < 2; q++) begin
      ref_err[q] = sat8(rnd(ref_m[q], 14));
      ref_m[q]   = ref_z6[q] * (ref_radius - ref_mag2);
    end
    ref_mag2 = ref_sym[0] * ref_sym[0] + ref_sym[1] * ref_sym[1];
    ref_z6   = ref_sym;
    for (int q = 0; q < 2; q++)
      ref_sym[q] = sat8(rnd(ref_zf[q], 6));
    ref_zf   = ref_tree;
    ref_tree = ref_psum;

    sum = '{0, 0};
    for (int n = 0; n < TAPS; n++) begin
      sum[0] += ref_c_own[n][0] * ref_w_own[n][0] - ref_c_own[n][1] * ref_w_own[n][1]
              + ref_c_cross[n][0] * ref_w_cross[n][0] - ref_c_cross[n][1] * ref_w_cross[n][1];
      sum[1] += ref_c_own[n][0] * ref_w_own[n][1] + ref_c_own[n][1] * ref_w_own[n][0]
              + ref_c_cross[n][0] * ref_w_cross[n][1] + ref_c_cross[n][1] * ref_w_cross[n][0];
    end
    ref_psum = sum;

    // Pin registers
    ref_w_own   = unpack_window(win_own);
    ref_w_cross = unpack_window(win_cross);
    ref_radius  = int'(cma_radius);
    if (coef_load) begin
      ref_c_own   = unpack_filter(coef_own);
      ref_c_cross = unpack_filter(coef_cross);
    end
    ref_rst_q = rst_n;
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Segment modes: how often coef_load is high, whether the tile is reset
  // at the start of the segment and with which coef_load, and the sample
  // range. Coefficient inputs change every clock, so a load while
  // coef_load is low shows up in the next symbols.
  function automatic bit load_now(input int segment);
    case (segment)
      0:       return 1'b1;
      1:       return 1'b0;
      2:       return next_random() % 8 == 0;
      3:       return 1'b0;
      4:       return next_random() % 4 == 0;
      5:       return 1'b0;
      6:       return next_random() % 2 == 0;
      7:       return next_random() % 16 == 0;
      8:       return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit reset_now(input int segment, input int clock, output bit load);
    load = 1'b0;
    case (segment)
      3: return clock < 3;
      5: begin
        load = 1'b1;
        return clock < 4;
      end
      9: return clock >= 40 && clock < 42;
      default: return 1'b0;
    endcase
  endfunction

  task automatic drive(input int c);
    int  segment;
    int  clock;
    bit  reset_load;
    int  amplitude;
    logic [WINDOW_BITS-1:0] own_word;
    logic [WINDOW_BITS-1:0] cross_word;
    logic [FILTER_BITS-1:0] own_filter;
    logic [FILTER_BITS-1:0] cross_filter;

    if (c < RESET_CLOCKS) begin
      rst_n     = 1'b0;
      coef_load = 1'b0;
      return;
    end

    segment   = (c - RESET_CLOCKS) / SEGMENT_CLOCKS;
    clock     = (c - RESET_CLOCKS) % SEGMENT_CLOCKS;
    amplitude = (segment % 3 == 2) ? 16 : 64;

    for (int n = 0; n < TAPS; n++) begin
      for (int q = 0; q < 2; q++) begin
        own_word[14*n + 7*q +: 7]     = 7'(int'(next_random() % (2 * amplitude)) - amplitude);
        cross_word[14*n + 7*q +: 7]   = 7'(int'(next_random() % (2 * amplitude)) - amplitude);
        own_filter[16*n + 8*q +: 8]   = 8'(next_random());
        cross_filter[16*n + 8*q +: 8] = 8'(next_random() >> 4);
      end
    end

    // Small coefficients in the quieter segments, to keep symbols unsaturated
    if (amplitude == 16) begin
      for (int n = 0; n < TAPS; n++)
        for (int q = 0; q < 2; q++) begin
          own_filter[16*n + 8*q +: 8]   = 8'($signed(own_filter[16*n + 8*q +: 8]) >>> 3);
          cross_filter[16*n + 8*q +: 8] = 8'($signed(cross_filter[16*n + 8*q +: 8]) >>> 3);
        end
    end

    win_own    = own_word;
    win_cross  = cross_word;
    coef_own   = own_filter;
    coef_cross = cross_filter;
    if (clock == 0 || next_random() % 32 == 0)
      cma_radius = 16'(next_random() % 24576);

    rst_n     = !reset_now(segment, clock, reset_load);
    coef_load = rst_n ? load_now(segment) : reset_load;
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin : watchdog
    #(real'(CYCLES + 20) * 2.0);
    $display("CHECK watchdog: tile run still going at %0.3f ns", $realtime);
    finish_run(1'b0);
  end

  initial begin : run
    real period_ns;
    int  sym_expected [2];
    int  err_expected [2];

    period_ns = 0.727;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clk period %0.4f ns", period_ns);
    if (period_ns < 0.1 || period_ns > 1.9) begin
      $display("clk period %0.4f ns out of range", period_ns);
      finish_run(1'b0);
    end
    $display("Run tile: %0d clk cycles, TAPS %0d", CYCLES, TAPS);

    for (int c = 0; c < CYCLES; c++) begin
      #(period_ns / 2.0);
      clk = 1'b0;

      // Outputs after edge c - 1
      if (ref_known) begin
        sym_expected = ref_sym;
        err_expected = ref_err;
        if (sym !== {8'(sym_expected[1]), 8'(sym_expected[0])})
          report_error($sformatf("MISMATCH clk cycle %0d sym: got %h expected %h",
                                 c - 1, sym, {8'(sym_expected[1]), 8'(sym_expected[0])}));
        if (err !== {8'(err_expected[1]), 8'(err_expected[0])})
          report_error($sformatf("MISMATCH clk cycle %0d err: got %h expected %h",
                                 c - 1, err, {8'(err_expected[1]), 8'(err_expected[0])}));
      end

      drive(c);

      #(period_ns / 2.0);
      clk = 1'b1;
      reference_edge();
    end

    $display("Run tile: %0d errors", errors);
    finish_run(errors == 0);
  end

endmodule
