// ----------------------------------------------------------------------------
// reset_x_tb.sv
// Minimum-length reset of a netlist from unknown state
// ----------------------------------------------------------------------------

module reset_x_tb;

  timeunit      1ns;
  timeprecision 100fs;

  parameter bit     TILE           = 1'b0;

  // Time base in ticks of 100 fs, as in the vector testbench
  localparam longint CLK_PERIOD    = 7270;
  localparam longint CLK_HALF      = 3635;
  localparam longint CFG_PERIOD    = 40000;
  localparam longint CFG_FALL      = 10005;
  localparam int     RESET_CLOCKS  = 22;
  localparam int     RESET_CONFIGS = 4;
  localparam int     CHECK_CLOCKS  = 64;

  // --------------------------------------------------------------------------
  // Clocks and design under test
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  // clk rises at (c + 1) x 727 ps, cfg_clk at 4 ns x j + 3000.5 ps
  initial begin
    forever begin
      #(CLK_HALF * 100fs);
      clk = 1'b0;
      #((CLK_PERIOD - CLK_HALF) * 100fs);
      clk = 1'b1;
    end
  end

  initial begin
    #(CFG_FALL * 100fs);
    forever begin
      #((CFG_PERIOD / 2) * 100fs);
      cfg_clk = 1'b1;
      #((CFG_PERIOD / 2) * 100fs);
      cfg_clk = 1'b0;
    end
  end

  // Outputs that must be known once the resets have acted
  logic [63:0] watched;
  string       watched_names;

  if (TILE) begin : level
    logic [15:0] sym;
    logic [15:0] err;
    logic [1:0]  scan_out;

    meq_tile dut (
      .clk        (clk),
      .rst_n      (rst_n),
      .win_own    ('0),
      .win_cross  ('0),
      .coef_load  (1'b0),
      .coef_own   ('0),
      .coef_cross ('0),
      .cma_radius ('0),
      .sym        (sym),
      .err        (err),
      .scan_en    (1'b0),
      .scan_in    ('0),
      .scan_out   (scan_out)
    );

    assign watched = 64'({sym, err, scan_out});
    assign watched_names = "sym, err, scan_out";
  end else begin : level
    logic sym_valid;
    logic coef_out_valid;
    logic reg_ack;

    meq_slice dut (
      .clk            (clk),
      .rst_n          (rst_n),
      .cfg_clk        (cfg_clk),
      .cfg_rst_n      (cfg_rst_n),
      .smp_valid      (1'b0),
      .smp_data       ('0),
      .sym_valid      (sym_valid),
      .sym_data       (),
      .coef_in_valid  (1'b0),
      .coef_in_data   ('0),
      .coef_out_valid (coef_out_valid),
      .coef_out_data  (),
      .reg_req        (1'b0),
      .reg_write      (1'b0),
      .reg_addr       ('0),
      .reg_wdata      ('0),
      .reg_ack        (reg_ack),
      .reg_rdata      (),
      .scan_en        (1'b0),
      .scan_in        ('0),
      .scan_out       ()
    );

    assign watched = 64'({sym_valid, coef_out_valid, reg_ack});
    assign watched_names = "sym_valid, coef_out_valid, reg_ack";
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Each reset changes at a falling edge of its own clock and is held for
  // exactly the minimum length (22 clk periods, 4 cfg_clk periods)
  initial begin
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CLOCKS) @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (RESET_CONFIGS) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------

  // Outputs are read half a clk period after each edge, from the edge at
  // which the later of the two resets is released
  int unknown_clocks = 0;
  int first_unknown = -1;

  initial begin
    wait (rst_n === 1'b0 && (TILE || cfg_rst_n === 1'b0));
    wait (rst_n === 1'b1 && cfg_rst_n === 1'b1);
    for (int clock = 0; clock < CHECK_CLOCKS; clock++) begin
      @(negedge clk);
      if ($isunknown(watched)) begin
        if (first_unknown < 0) begin
          first_unknown = clock;
          $error("reset: unknown output after release, clock %0d: %b (%s)", clock, watched, watched_names);
        end
        unknown_clocks++;
      end
    end
    $display("FIGURE reset_checked_clocks %0d", CHECK_CLOCKS);
    $display("FIGURE reset_unknown_clocks %0d", unknown_clocks);
    if (unknown_clocks == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
    end
    $finish;
  end

endmodule
