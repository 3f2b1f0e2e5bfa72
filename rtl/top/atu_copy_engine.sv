// Migration copy engine
// The engine copies one 2 MiB block from its old to its new media block in
// batches of 64 lines and drives the broadcast that steers the slices
// meanwhile. Each batch is fenced, read on the old channel into the staging
// buffer and then written to the new channel line by line, and W passes a line
// once the media port has taken both its command and its data. The accepted
// halves and the owed read beats are counted in the power-on domain, so after a
// reset of rst_n alone the engine completes half-accepted writes, drains the
// owed beats and resumes from W.
module atu_copy_engine
  import atu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic power_on_rst_n,
  input  logic scan_en,

  // Configuration from the control block, captured at start
  input  logic cfg_start,
  input  logic cfg_retry,
  input  logic [1:0] cfg_slice,
  input  logic [16:0] cfg_block,
  input  logic [13:0] cfg_old,
  input  logic [13:0] cfg_new,
  input  logic [11:0] cfg_entry,

  // Status
  output logic status_active,
  output logic status_copying,
  output logic status_ecc_stop,
  output logic status_done,
  output logic [15:0] status_watermark,

  // Entry rewrite through the control block's table port
  output logic rewrite_valid,
  input  logic rewrite_ready,
  output logic [1:0] rewrite_slice,
  output logic [11:0] rewrite_index,
  output logic [13:0] rewrite_media,
  input  logic rewrite_done,
  input  logic rewrite_error,

  // Broadcast source, without the window base
  output logic bc_active,
  output logic bc_fence,
  output logic bc_invalidate,
  output logic [1:0] bc_block_slice,
  output logic [16:0] bc_block,
  output logic [13:0] bc_old_media_block,
  output logic [13:0] bc_new_media_block,
  output logic [15:0] bc_watermark,
  output logic [15:0] bc_read_pointer,

  // Fence status of each slice, after the return stations
  input  logic [SLICES-1:0] slice_clear,

  // Copy commands into the egress crossbar; one ready for each channel
  output logic cmd_valid,
  input  logic [CHANNELS-1:0] cmd_ready,
  output logic [CMD_W-1:0] cmd_data,
  input  logic [CHANNELS-1:0] cmd_done,
  input  logic [CHANNELS-1:0] cmd_done_write,

  // Copy data at the media pins
  output logic [CHANNELS-1:0] med_wr_valid,
  input  logic [CHANNELS-1:0] med_wr_ready,
  output logic [CHANNELS-1:0][LINE_W-1:0] med_wr_data,
  input  logic [CHANNELS-1:0] med_rd_valid,
  output logic [CHANNELS-1:0] med_rd_ready,
  input  logic [CHANNELS-1:0][LINE_W-1:0] med_rd_data
);

  // The fence wait covers the two broadcast stations, the slice's registered
  // view with its pipeline-depth wait and snapshot (12), and the two return
  // stations.
  localparam logic [4:0] FENCE_CYCLES = 5'd16;
  localparam logic [4:0] INVALIDATE_CYCLES = 5'd16;

  // Lines read from the staging buffer ahead of the write pin station
  localparam logic [5:0] DATA_WINDOW = 6'd4;

  typedef enum logic [2:0] {
    IDLE,
    FENCE,
    READ,
    WRITE,
    DROP,
    REWRITE_REQUEST,
    REWRITE_WAIT,
    INVALIDATE
  } state_t;

  // Configuration, power-on domain
  logic [1:0] block_slice;
  logic [16:0] block;
  logic [13:0] old_block;
  logic [13:0] new_block;
  logic [11:0] entry;
  logic [CHANNELS-1:0] old_select;
  logic [CHANNELS-1:0] new_select;
  logic [CHANNELS-1:0] cfg_old_select;
  logic [CHANNELS-1:0] cfg_new_select;

  // Progress, power-on domain
  logic active;
  logic done;
  logic ecc_stop;
  logic [15:0] watermark;
  logic [15:0] command_done_line;
  logic [15:0] data_done_line;
  logic [6:0] reads_owed;
  logic [15:0] accepted_end;

  // Sequencing, rst_n domain
  state_t state;
  state_t state_next;
  logic [4:0] wait_count;
  logic [15:0] read_pointer;
  logic [15:0] read_issue_line;
  logic [15:0] read_receive_line;
  logic [15:0] write_issue_line;
  logic [15:0] data_issue_line;
  logic [15:0] data_load_line;
  logic fence;
  logic invalidate;
  logic rewrite_pending;
  logic command_valid;
  logic [CHANNELS-1:0] command_select;
  logic stage1_valid;
  logic [5:0] stage1_slot;
  logic stage2_valid;
  logic [5:0] stage2_slot;
  logic station_valid;
  logic [5:0] station_slot;

  // Events
  logic start_accept;
  logic retry_accept;
  logic rewrite_taken;
  logic rewrite_answer;
  logic finish;
  logic stop;
  logic fence_exit;
  logic write_entry;
  logic write_command_done;
  logic read_command_done;
  logic data_beat_done;
  logic read_beat_done;
  logic watermark_step;
  logic [6:0] owed_next;

  // Commands
  logic command_taken;
  logic command_free;
  logic read_issue_now;
  logic write_issue_now;
  logic command_load;
  logic command_write;
  logic [14:0] command_line;
  logic [13:0] command_block;
  command_t command;

  // Data paths
  logic [CHANNELS-1:0] read_owed_several;
  logic [CHANNELS-1:0] read_owed_one;
  logic [CHANNELS-1:0] read_keep;
  logic [CHANNELS-1:0] pin_read_valid;
  logic [CHANNELS-1:0][LINE_W-1:0] pin_read_data;
  logic [CHANNELS-1:0] read_accepted;
  logic [CHANNELS-1:0] write_offer;
  logic [CHANNELS-1:0] write_ready;
  logic [CHANNELS-1:0] write_accepted;
  logic read_phase;
  logic beat_stored;
  logic [LINE_W-1:0] stage_write_data;
  logic [LINE_W-1:0] stage_read_data;
  logic [5:0] expected_slot;
  logic [5:0] data_in_flight;
  logic station_match;
  logic pin_free;
  logic data_move;
  logic data_lost;
  logic data_rewind;
  logic data_issue_now;

  logic config_clk;
  logic progress_clk;
  logic control_clk;
  logic command_clk;

  // Media acceptance
  assign write_command_done = |(cmd_done & cmd_done_write);
  assign read_command_done = |(cmd_done & ~cmd_done_write);
  assign data_beat_done = |write_accepted;
  assign read_beat_done = |read_accepted;

  assign watermark_step = (command_done_line != watermark) & (data_done_line != watermark);
  assign owed_next = reads_owed + {6'd0, read_command_done} - {6'd0, read_beat_done};

  // Control events
  assign start_accept = cfg_start & ~active & rst_n;
  assign retry_accept = cfg_retry & active & ecc_stop & (state == IDLE);
  assign rewrite_taken = rewrite_pending & rewrite_ready;
  assign rewrite_answer = rewrite_done & ((state == REWRITE_WAIT) | rewrite_taken);
  assign stop = rewrite_answer & rewrite_error;
  assign finish = (state == INVALIDATE) & (wait_count >= INVALIDATE_CYCLES);

  // Configuration capture
  always_comb begin
    cfg_old_select = '0;
    cfg_new_select = '0;
    cfg_old_select[cfg_old[13:12]] = 1'b1;
    cfg_new_select[cfg_new[13:12]] = 1'b1;
  end

  atu_clock_gate u_config_gate (
    .clk(clk),
    .enable(start_accept | ~power_on_rst_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!power_on_rst_n) begin
      block_slice <= '0;
      block <= '0;
      old_block <= '0;
      new_block <= '0;
      entry <= '0;
      old_select <= '0;
      new_select <= '0;
    end else begin
      block_slice <= cfg_slice;
      block <= cfg_block;
      old_block <= cfg_old;
      new_block <= cfg_new;
      entry <= cfg_entry;
      old_select <= cfg_old_select;
      new_select <= cfg_new_select;
    end
  end

  // Progress and accepted halves
  atu_clock_gate u_progress_gate (
    .clk(clk),
    .enable(active | start_accept | ~power_on_rst_n),
    .test_enable(scan_en),
    .gated_clk(progress_clk)
  );

  always_ff @(posedge progress_clk) begin
    if (!power_on_rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
      ecc_stop <= 1'b0;
      watermark <= '0;
      command_done_line <= '0;
      data_done_line <= '0;
      reads_owed <= '0;
      accepted_end <= '0;
    end else if (start_accept) begin
      active <= 1'b1;
      done <= 1'b0;
      ecc_stop <= 1'b0;
      watermark <= '0;
      command_done_line <= '0;
      data_done_line <= '0;
      accepted_end <= '0;
    end else begin
      if (finish) begin
        active <= 1'b0;
        done <= 1'b1;
      end

      if (stop) begin
        ecc_stop <= 1'b1;
      end else if (retry_accept) begin
        ecc_stop <= 1'b0;
      end

      if (write_command_done) begin
        command_done_line <= command_done_line + 16'd1;
      end

      if (data_beat_done) begin
        data_done_line <= data_done_line + 16'd1;
      end

      if (watermark_step) begin
        watermark <= watermark + 16'd1;
      end

      reads_owed <= owed_next;
      accepted_end <= (command_done_line > data_done_line) ? command_done_line : data_done_line;
    end
  end

  // Sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (active & ~ecc_stop) begin
          if (read_pointer != watermark) begin
            state_next = WRITE;
          end else if (reads_owed != 7'd0) begin
            state_next = DROP;
          end else if (watermark[15]) begin
            state_next = REWRITE_REQUEST;
          end else begin
            state_next = FENCE;
          end
        end else if (retry_accept) begin
          state_next = REWRITE_REQUEST;
        end
      end

      FENCE: begin
        if ((wait_count >= FENCE_CYCLES) & slice_clear[block_slice]) begin
          state_next = READ;
        end
      end

      READ: begin
        if (read_receive_line == read_pointer) begin
          state_next = WRITE;
        end
      end

      WRITE: begin
        if (watermark == read_pointer) begin
          state_next = IDLE;
        end
      end

      DROP: begin
        if (owed_next == 7'd0) begin
          state_next = IDLE;
        end
      end

      REWRITE_REQUEST, REWRITE_WAIT: begin
        if (rewrite_answer) begin
          state_next = rewrite_error ? IDLE : INVALIDATE;
        end else if (rewrite_taken) begin
          state_next = REWRITE_WAIT;
        end
      end

      INVALIDATE: begin
        if (finish) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign fence_exit = (state == FENCE) & (state_next == READ);
  assign write_entry = (state != WRITE) & (state_next == WRITE);

  // Copy commands, one register toward the egress crossbar
  assign command_taken = command_valid & |(cmd_ready & command_select);
  assign command_free = ~command_valid | command_taken;
  assign read_issue_now = (state == READ) & command_free & (read_issue_line != read_pointer);
  assign write_issue_now = (state == WRITE) & command_free & (write_issue_line != read_pointer);
  assign command_load = read_issue_now | write_issue_now;

  atu_clock_gate u_command_gate (
    .clk(clk),
    .enable(command_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= write_issue_now;
    command_line <= read_issue_now ? read_issue_line[14:0] : write_issue_line[14:0];
    command_block <= read_issue_now ? old_block : new_block;
    command_select <= read_issue_now ? old_select : new_select;
  end

  always_comb begin
    command.opcode = {23'd0, command_write};
    command.tag = {1'b0, command_line};
    command.source = 12'hFFF;
    command.media_address = {command_block, command_line, 6'd0};
    command.ingress_port = 2'd0;
    command.migrated = 1'b0;
    command.corrected = 1'b0;
    command.copy = 1'b1;
    command.reserved = 4'd0;
  end

  assign cmd_data = command;
  assign cmd_valid = command_valid;

  // Read beats into the staging buffer. The pin register takes the beat of
  // this cycle off the owed count itself, so ready stays high exactly while a
  // beat is owed.
  assign read_phase = (state == READ) | (state == DROP);
  assign read_owed_several = old_select & {CHANNELS{read_phase & (owed_next > 7'd1)}};
  assign read_owed_one = old_select & {CHANNELS{read_phase & (owed_next == 7'd1)}};
  assign read_keep = old_select & {CHANNELS{state == READ}};
  assign beat_stored = |pin_read_valid;

  always_comb begin
    stage_write_data = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      stage_write_data = stage_write_data | (pin_read_data[channel] & {LINE_W{old_select[channel]}});
    end
  end

  // Lines out of the staging buffer. A line waits in the read station until
  // the write pin station's registered ready shows a free entry. If both
  // entries are still full when a later read lands, the line is read again.
  assign expected_slot = data_load_line[5:0];
  assign data_in_flight = data_issue_line[5:0] - data_load_line[5:0];
  assign station_match = (state == WRITE) & station_valid & (station_slot == expected_slot);
  assign pin_free = |(write_ready & new_select);
  assign data_move = station_match & pin_free;
  assign data_lost = station_match & ~pin_free & stage2_valid;
  assign data_issue_now = (state == WRITE) & ~data_rewind & (data_issue_line != read_pointer) & (data_in_flight < DATA_WINDOW);
  assign write_offer = new_select & {CHANNELS{station_match}};

  // Sequencing registers
  atu_clock_gate u_control_gate (
    .clk(clk),
    .enable(active | start_accept | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  // In reset R returns to the end of the accepted halves. That is W unless a
  // write was accepted in half, and a fabric write to such a line must wait
  // until the missing half has gone out.
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      read_pointer <= accepted_end;
      read_issue_line <= '0;
      read_receive_line <= '0;
      write_issue_line <= '0;
      data_issue_line <= '0;
      data_load_line <= '0;
      fence <= 1'b0;
      invalidate <= 1'b0;
      rewrite_pending <= 1'b0;
      command_valid <= 1'b0;
      data_rewind <= 1'b0;
      stage1_valid <= 1'b0;
      stage1_slot <= '0;
      stage2_valid <= 1'b0;
      stage2_slot <= '0;
      station_valid <= 1'b0;
      station_slot <= '0;
    end else begin
      state <= state_next;

      if (state_next != state) begin
        wait_count <= '0;
      end else if (wait_count != 5'd31) begin
        wait_count <= wait_count + 5'd1;
      end

      // Read pointer
      if (start_accept) begin
        read_pointer <= '0;
      end else if (fence_exit) begin
        read_pointer <= {watermark[15:6] + 10'd1, 6'd0};
      end

      // Batch reads
      if (fence_exit) begin
        read_issue_line <= watermark;
        read_receive_line <= watermark;
      end else begin
        if (read_issue_now) begin
          read_issue_line <= read_issue_line + 16'd1;
        end

        if (beat_stored) begin
          read_receive_line <= read_receive_line + 16'd1;
        end
      end

      // Batch writes
      if (write_entry) begin
        write_issue_line <= command_done_line;
        data_issue_line <= data_done_line;
        data_load_line <= data_done_line;
      end else begin
        if (write_issue_now) begin
          write_issue_line <= write_issue_line + 16'd1;
        end

        if (data_move) begin
          data_load_line <= data_load_line + 16'd1;
        end

        if (data_rewind) begin
          data_issue_line <= data_load_line;
        end else if (data_issue_now) begin
          data_issue_line <= data_issue_line + 16'd1;
        end
      end

      // Broadcast and rewrite flags
      fence <= state_next == FENCE;
      invalidate <= (state_next == INVALIDATE) & (state != INVALIDATE);
      rewrite_pending <= state_next == REWRITE_REQUEST;
      command_valid <= command_load | (command_valid & ~command_taken);

      // Staging read pipeline
      data_rewind <= data_lost;
      stage1_valid <= data_issue_now;
      stage1_slot <= data_issue_line[5:0];
      stage2_valid <= stage1_valid;
      stage2_slot <= stage1_slot;
      if (stage2_valid) begin
        station_valid <= 1'b1;
        station_slot <= stage2_slot;
      end else if (data_move | (state != WRITE)) begin
        station_valid <= 1'b0;
      end
    end
  end

  // Staging buffer
  atu_staging_buffer u_staging (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(beat_stored),
    .write_address(read_receive_line[5:0]),
    .write_data(stage_write_data),
    .read_valid(data_issue_now),
    .read_address(data_issue_line[5:0]),
    .read_data(stage_read_data)
  );

  // Pin registers and stations of each media channel
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    atu_copy_channel u_channel (
      .clk(clk),
      .rst_n(rst_n),
      .power_on_rst_n(power_on_rst_n),
      .scan_en(scan_en),
      .read_owed_several(read_owed_several[channel]),
      .read_owed_one(read_owed_one[channel]),
      .read_keep(read_keep[channel]),
      .med_rd_valid(med_rd_valid[channel]),
      .med_rd_ready(med_rd_ready[channel]),
      .med_rd_data(med_rd_data[channel]),
      .read_valid(pin_read_valid[channel]),
      .read_data(pin_read_data[channel]),
      .read_accepted(read_accepted[channel]),
      .write_offer(write_offer[channel]),
      .write_ready(write_ready[channel]),
      .write_load_data(stage_read_data),
      .med_wr_valid(med_wr_valid[channel]),
      .med_wr_ready(med_wr_ready[channel]),
      .med_wr_data(med_wr_data[channel]),
      .write_accepted(write_accepted[channel])
    );
  end

  // Outputs
  assign status_active = active;
  assign status_copying = active & ~watermark[15];
  assign status_ecc_stop = ecc_stop;
  assign status_done = done;
  assign status_watermark = watermark;

  assign rewrite_valid = rewrite_pending;
  assign rewrite_slice = block_slice;
  assign rewrite_index = entry;
  assign rewrite_media = new_block;

  assign bc_active = active;
  assign bc_fence = fence;
  assign bc_invalidate = invalidate;
  assign bc_block_slice = block_slice;
  assign bc_block = block;
  assign bc_old_media_block = old_block;
  assign bc_new_media_block = new_block;
  assign bc_watermark = watermark;
  assign bc_read_pointer = read_pointer;

endmodule
