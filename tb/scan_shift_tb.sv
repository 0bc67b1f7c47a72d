// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Scan chain flush test of a stitched netlist
// ----------------------------------------------------------------------------

module scan_shift_tb;

  timeunit      1ns;
  timeprecision 100fs;

  parameter bit  TILE         = 1'b0;

  localparam int CHAINS       = TILE ? 2 : 17;
  localparam int PATTERN_BITS = 64;
  localparam int HISTORY      = 1 << 16;

  // --------------------------------------------------------------------------
  // Clocks and design under test
  // --------------------------------------------------------------------------

  // Both clocks shift at the 5 ns of the scan_shift mode, in phase
  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #2.5 clk = ~clk;

  if (TILE) begin : level
    meq_tile dut (
      .clk        (clk),
      .rst_n      (1'b1),
      .win_own    ('0),
      .win_cross  ('0),
      .coef_load  (1'b0),
      .coef_own   ('0),
      .coef_cross ('0),
      .cma_radius ('0),
      .sym        (),
      .err        (),
      .scan_en    (1'b1),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
    );
  end else begin : level
    meq_slice dut (
      .clk            (clk),
      .rst_n          (1'b1),
      .cfg_clk        (clk),
      .cfg_rst_n      (1'b1),
      .smp_valid      (1'b0),
      .smp_data       ('0),
      .sym_valid      (),
      .sym_data       (),
      .coef_in_valid  (1'b0),
      .coef_in_data   ('0),
      .coef_out_valid (),
      .coef_out_data  (),
      .reg_req        (1'b0),
      .reg_write      (1'b0),
      .reg_addr       ('0),
      .reg_wdata      ('0),
      .reg_ack        (),
      .reg_rdata      (),
      .scan_en        (1'b1),
      .scan_in        (scan_in),
      .scan_out       (scan_out)
    );
  end

  // --------------------------------------------------------------------------
  // Shift history
  // --------------------------------------------------------------------------

  // shifted_in[c][k] is the bit that edge k takes into chain c
  bit shifted_in [CHAINS][HISTORY];
  int edge_count = 0;

  function automatic bit pattern_bit(int chain, int index);
    logic [15:0] state = 16'hACE1 ^ 16'(chain * 16'h1F35);
    for (int step = 0; step <= index; step++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
    return state[0];
  endfunction

  // Bits for one edge, then a return at the falling edge, where the outputs are read
  task automatic shift(input logic [CHAINS-1:0] bits);
    scan_in = bits;
    edge_count++;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifted_in[chain][edge_count] = bits[chain];
    end
    @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Flush and pattern
  // --------------------------------------------------------------------------

  int scan_flops;
  int limit;
  int length [CHAINS];
  int total;
  int longest;
  int errors = 0;
  int first_edge;

  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $error("scan: +scan_flops is missing");
      $finish;
    end
    limit = scan_flops + 16;
    if (2 * limit + PATTERN_BITS >= HISTORY) begin
      $error("scan: %0d flops exceed the history", scan_flops);
      $finish;
    end

    // Zeros until every chain's output is known, which gives its length
    foreach (length[chain]) begin
      length[chain] = 0;
    end
    while (edge_count < limit) begin
      int pending;
      pending = 0;
      shift('0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 && !$isunknown(scan_out[chain])) begin
          length[chain] = edge_count;
        end
        if (length[chain] == 0) begin
          pending++;
        end
      end
      if (pending == 0) begin
        break;
      end
    end

    total = 0;
    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] == 0) begin
        $error("scan: chain %0d output still unknown after %0d edges", chain, limit);
        errors++;
      end
      total += length[chain];
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    // A pattern of its own on every chain, then zeros until the longest flushes.
    // Every stage passes SI to QN, so a chain of n stages inverts n times.
    first_edge = edge_count + 1;
    for (int index = 0; index < PATTERN_BITS + longest; index++) begin
      logic [CHAINS-1:0] bits;
      bits = '0;
      if (index < PATTERN_BITS) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          bits[chain] = pattern_bit(chain, index);
        end
      end
      shift(bits);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int   source;
        logic expected;
        source = edge_count - length[chain] + 1;
        if (length[chain] == 0 || source < first_edge || source >= first_edge + PATTERN_BITS) begin
          continue;
        end
        expected = shifted_in[chain][source] ^ length[chain][0];
        if (scan_out[chain] !== expected) begin
          if (errors < 20) begin
            $error("scan: chain %0d edge %0d out %b expected %b", chain, edge_count, scan_out[chain], expected);
          end
          errors++;
        end
      end
    end

    // Results
    foreach (length[chain]) begin
      $display("CHAIN %2d length %5d inversions %s", chain, length[chain], length[chain][0] ? "odd" : "even");
    end
    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_longest_chain %0d", longest);
    $display("FIGURE scan_flops_in_chains %0d", total);
    $display("FIGURE scan_edges %0d", edge_count);
    if (total != scan_flops) begin
      $error("scan: chains hold %0d flops, netlist has %0d", total, scan_flops);
      errors++;
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("scan: %0d errors", errors);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
