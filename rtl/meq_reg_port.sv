// ----------------------------------------------------------------------------
// meq_reg_port.sv
// Four-phase register port crossing from cfg_clk to clk
// ----------------------------------------------------------------------------

module meq_reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst_n,
  output logic        access,
  output logic        cmd_write,
  output logic [7:0]  cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    BUSY = 2'd1,
    DONE = 2'd2
  } state_t;

  state_t      state_q;
  logic        req_level_q;
  logic        cmd_write_q;
  logic [7:0]  cmd_addr_q;
  logic [31:0] cmd_wdata_q;
  logic        reg_ack_q;
  logic [31:0] rdata_hold_q;
  logic        ack_s2;
  logic        req_s2;
  logic        core_ack_q;
  logic [31:0] core_rdata_q;
  logic        rst_local_q;

  // ==========================================================================
  // cfg_clk side
  // ==========================================================================

  meq_sync u_ack_sync (
    .clk (cfg_clk),
    .d   (core_ack_q),
    .q   (ack_s2)
  );

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state_q      <= IDLE;
      req_level_q  <= 1'b0;
      cmd_write_q  <= 1'b0;
      cmd_addr_q   <= '0;
      cmd_wdata_q  <= '0;
      reg_ack_q    <= 1'b0;
      rdata_hold_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (reg_req && !ack_s2) begin
            cmd_write_q <= reg_write;
            cmd_addr_q  <= reg_addr;
            cmd_wdata_q <= reg_wdata;
            req_level_q <= 1'b1;
            state_q     <= BUSY;
          end
        end
        BUSY: begin
          if (ack_s2) begin
            rdata_hold_q <= core_rdata_q;
            reg_ack_q    <= 1'b1;
            req_level_q  <= 1'b0;
            state_q      <= DONE;
          end
        end
        DONE: begin
          if (!reg_req && !ack_s2) begin
            reg_ack_q <= 1'b0;
            state_q   <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign reg_ack   = reg_ack_q;
  assign reg_rdata = rdata_hold_q;

  // ==========================================================================
  // clk side
  // ==========================================================================

  meq_sync u_req_sync (
    .clk (clk),
    .d   (req_level_q),
    .q   (req_s2)
  );

  // Local reset
  always_ff @(posedge clk) begin
    rst_local_q <= rst_n;
  end

  // cmd_* and core_rdata cross without synchronizers. Each is stable for
  // the whole time its qualifier (req_s2, ack_s2) is seen high.
  assign access    = rst_local_q && req_s2 && !core_ack_q;
  assign cmd_write = cmd_write_q;
  assign cmd_addr  = cmd_addr_q;
  assign cmd_wdata = cmd_wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_local_q) begin
      core_ack_q <= 1'b0;
    end else if (req_s2 && !core_ack_q) begin
      core_ack_q <= 1'b1;
    end else if (!req_s2 && core_ack_q) begin
      core_ack_q <= 1'b0;
    end
  end

  // No reset: every access loads it, a write with zero, so reg_rdata is
  // never an unknown power-up value once an access has completed
  always_ff @(posedge clk) begin
    if (access && cmd_write_q) begin
      core_rdata_q <= '0;
    end else if (access) begin
      core_rdata_q <= read_data;
    end
  end

endmodule
