// ----------------------------------------------------------------------------
// meq_snapshot.sv
// Snapshot store with save and roll-back sequencer
// ----------------------------------------------------------------------------

module meq_snapshot
  import meq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  master,
  input  logic                  snap_enable,
  input  logic [15:0]           snap_period,
  input  logic [128*TAPS-1:0]   acc,
  input  logic                  reload,
  input  logic                  access,
  input  logic                  rollback_write,
  input  logic [2:0]            rollback_slot,
  input  logic                  refused_clear,
  output logic                  restore_start,
  output logic                  restore_running,
  output logic                  restore_valid,
  output logic [SNAP_WORDS-1:0] restore_select,
  output logic [63:0]           restore_data,
  output logic                  save_running,
  output logic                  restore_busy,
  output logic                  refused,
  output logic [7:0]            written,
  output logic [2:0]            next_slot
);

  localparam logic [4:0] LAST_WORD   = 5'(SNAP_WORDS - 1);
  localparam logic [4:0] SAVE_END    = 5'(SNAP_WORDS);
  localparam logic [4:0] RESTORE_END = 5'(SNAP_WORDS + 1);
  localparam logic [15:0] MIN_PERIOD = 16'd32;

  logic [15:0]           pc_q;
  logic [16:0]           pc_next;
  logic [15:0]           period;
  logic                  save_due;
  logic                  save_start;
  logic                  rollback_accept;
  logic                  rollback_decide;
  logic                  slot_ready;
  logic                  refuse;
  logic                  sequencer_enable;
  logic                  sequencer_clk;
  logic [63:0]           save_word;
  logic                  sram_enable;
  logic [7:0]            sram_address;
  logic [63:0]           sram_read_data;

  // Save
  logic                  save_running_q;
  logic [4:0]            save_count_q;
  logic                  save_we_q;
  logic [4:0]            save_word_q;
  logic [63:0]           save_data_q;
  logic [7:0]            written_q;
  logic [2:0]            next_slot_q;

  // Roll-back
  logic                  rb_pending_q;
  logic [2:0]            rb_slot_q;
  logic                  rb_written_q;
  logic [2:0]            rb_slot_next;
  logic [7:0]            written_next;
  logic                  save_end;
  logic                  refused_q;
  logic                  restore_running_q;
  logic [4:0]            restore_count_q;
  logic                  read_en_q;
  logic [4:0]            read_word_q;
  logic                  read_done_q;
  logic [4:0]            read_done_word_q;
  logic                  restore_valid_q;
  logic [SNAP_WORDS-1:0] restore_select_q;
  logic [63:0]           restore_data_q;
  logic                  rst_local_q;

  // ==========================================================================
  // Local reset
  // ==========================================================================

  always_ff @(posedge clk) begin
    rst_local_q <= rst_n;
  end

  // ==========================================================================
  // Period counter
  // ==========================================================================

  assign period   = (snap_period < MIN_PERIOD) ? MIN_PERIOD : snap_period;
  assign pc_next  = {1'b0, pc_q} + 17'd1;
  assign save_due = snap_enable && (pc_next == {1'b0, period});

  always_ff @(posedge clk) begin
    if (!rst_local_q || !snap_enable || save_due) begin
      pc_q <= '0;
    end else begin
      pc_q <= pc_next[15:0];
    end
  end

  // ==========================================================================
  // Sequencer decisions
  // ==========================================================================

  assign slot_ready      = master && rb_written_q;
  assign rollback_decide = rb_pending_q && !save_running_q;
  assign restore_start   = rollback_decide && slot_ready;
  assign refuse          = rollback_decide && !slot_ready;
  assign rollback_accept = rollback_write && !rb_pending_q && !restore_running_q;
  assign save_start      = save_due && !restore_running_q && !restore_start && !reload;

  // The gate opens on a superset of the sequencer's state changes. Any
  // register access stands in for the roll-back and W1C writes, so that no
  // address bit from the register port reaches the gate enable.
  assign sequencer_enable = !rst_local_q || save_due || save_running_q || rb_pending_q || restore_running_q || access;

  meq_clock_gate u_gate (
    .clk         (clk),
    .enable      (sequencer_enable),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  // ==========================================================================
  // Save
  // ==========================================================================

  always_comb begin
    save_word = '0;
    for (int i = 0; i < SNAP_WORDS; i++) begin
      if (save_count_q == 5'(i)) begin
        save_word = acc[64*i +: 64];
      end
    end
  end

  assign save_end = save_running_q && save_count_q == SAVE_END;

  always_comb begin
    written_next = written_q;
    if (save_end) begin
      written_next[next_slot_q] = 1'b1;
    end
  end

  always_ff @(posedge sequencer_clk) begin
    if (!rst_local_q) begin
      save_running_q <= 1'b0;
      save_count_q   <= '0;
      save_we_q      <= 1'b0;
      save_word_q    <= '0;
      save_data_q    <= '0;
      written_q      <= '0;
      next_slot_q    <= '0;
    end else begin
      save_we_q <= save_running_q && save_count_q < SAVE_END;

      if (save_running_q && save_count_q < SAVE_END) begin
        save_word_q <= save_count_q;
        save_data_q <= save_word;
      end

      if (save_start) begin
        save_running_q <= 1'b1;
        save_count_q   <= '0;
      end else if (save_running_q) begin
        save_count_q <= save_count_q + 5'd1;
      end

      if (save_end) begin
        save_running_q <= 1'b0;
        next_slot_q    <= next_slot_q + 3'd1;
      end
      written_q <= written_next;
    end
  end

  // ==========================================================================
  // Roll-back
  // ==========================================================================

  // The written flag of the roll-back slot is kept in a register of its
  // own, which takes the slot lookup off the restore start and so off the
  // reload decision of the accumulators.
  assign rb_slot_next = rollback_accept ? rollback_slot : rb_slot_q;

  always_ff @(posedge sequencer_clk) begin
    if (!rst_local_q) begin
      rb_pending_q      <= 1'b0;
      rb_slot_q         <= '0;
      rb_written_q      <= 1'b0;
      refused_q         <= 1'b0;
      restore_running_q <= 1'b0;
      restore_count_q   <= '0;
      read_en_q         <= 1'b0;
      read_word_q       <= '0;
      read_done_q       <= 1'b0;
      read_done_word_q  <= '0;
      restore_valid_q   <= 1'b0;
      restore_select_q  <= '0;
      restore_data_q    <= '0;
    end else begin
      rb_slot_q    <= rb_slot_next;
      rb_written_q <= written_next[rb_slot_next];

      if (rollback_accept) begin
        rb_pending_q <= 1'b1;
      end else if (rollback_decide) begin
        rb_pending_q <= 1'b0;
      end

      // A refusal in the same edge as a W1C write stays visible
      if (refuse) begin
        refused_q <= 1'b1;
      end else if (refused_clear) begin
        refused_q <= 1'b0;
      end

      if (restore_start) begin
        restore_running_q <= 1'b1;
        restore_count_q   <= '0;
        read_en_q         <= 1'b1;
        read_word_q       <= '0;
      end else if (restore_running_q) begin
        restore_count_q <= restore_count_q + 5'd1;
        if (restore_count_q == RESTORE_END) begin
          restore_running_q <= 1'b0;
        end
        if (read_en_q && read_word_q == LAST_WORD) begin
          read_en_q <= 1'b0;
        end else if (read_en_q) begin
          read_word_q <= read_word_q + 5'd1;
        end
      end

      // Read data registered one edge after the read
      read_done_q      <= read_en_q;
      read_done_word_q <= read_word_q;
      restore_valid_q  <= read_done_q;
      if (read_done_q) begin
        restore_data_q   <= sram_read_data;
        restore_select_q <= SNAP_WORDS'(1) << read_done_word_q;
      end
    end
  end

  // ==========================================================================
  // Snapshot SRAM
  // ==========================================================================

  assign sram_enable  = save_we_q || read_en_q;
  assign sram_address = save_we_q ? {next_slot_q, save_word_q} : {rb_slot_q, read_word_q};

  meq_snapshot_sram u_sram (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (save_we_q),
    .address      (sram_address),
    .write_data   (save_data_q),
    .read_data    (sram_read_data)
  );

  assign restore_running = restore_running_q;
  assign restore_valid   = restore_valid_q;
  assign restore_select  = restore_select_q;
  assign restore_data    = restore_data_q;
  assign save_running    = save_running_q;
  assign restore_busy    = rb_pending_q || restore_running_q;
  assign refused         = refused_q;
  assign written         = written_q;
  assign next_slot       = next_slot_q;

endmodule
