`timescale 1ns/1ps

// Media channel controller model: commands in acceptance order, copy data beats paired in order
module atu_tb_media
  import atu_tb_pkg::*;
  import atu_ref_model::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic judge,
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [95:0] cmd_data,
  input  logic wr_valid,
  output logic wr_ready,
  input  logic [511:0] wr_data,
  output logic rd_valid,
  input  logic rd_ready,
  output logic [511:0] rd_data
);

  typedef struct {
    logic [511:0] data;
    longint due;
  } beat_t;

  logic [95:0] write_commands [$];
  logic [511:0] write_beats [$];
  beat_t read_beats [$];
  int reset_edges_before = 0;
  logic cmd_pending = 1'b0;
  logic [95:0] cmd_last = '0;
  logic wr_pending = 1'b0;
  logic [511:0] wr_last = '0;
  int commands = 0;
  int copy_beats = 0;
  prng random;

  initial begin
    cmd_ready = 1'b0;
    wr_ready = 1'b0;
    rd_valid = 1'b0;
    rd_data = '0;
    random = new(run_seed * 131 + 64'(CHANNEL) + 7);
  end

  function automatic logic ready_value(int mode);
    if (mode == READY_ALWAYS) begin
      return 1'b1;
    end
    if (mode == READY_RANDOM) begin
      return random.chance(ready_percent);
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    reset_edges_before <= rst_n ? 0 : reset_edges_before + 1;
  end

  always @(posedge clk) begin
    logic [511:0] read_data;
    logic [95:0] command;
    bit in_reset;

    // Valids may drop once the reset has taken hold
    in_reset = !rst_n && reset_edges_before + 1 >= RESET_CLOSED_EDGE;

    if (judge) begin
      if ($isunknown(cmd_valid) || $isunknown(wr_valid) || $isunknown(rd_ready)) begin
        error($sformatf("channel %0d: a valid or ready is unknown", CHANNEL));
      end

      // Valid and data hold until the transfer
      if (cmd_pending && !in_reset && (!cmd_valid || cmd_data != cmd_last)) begin
        error($sformatf("channel %0d: command %h was withdrawn or changed before its transfer", CHANNEL, cmd_last));
      end
      if (wr_pending && !in_reset && (!wr_valid || wr_data != wr_last)) begin
        error($sformatf("channel %0d: write data was withdrawn or changed before its transfer", CHANNEL));
      end

      // Command
      if (cmd_valid && cmd_ready) begin
        commands++;
        if (share_counting[CHANNEL]) begin
          share_total[CHANNEL]++;
          share_copy[CHANNEL] += int'(cmd_data[4]);
        end
        if ($isunknown(cmd_data)) begin
          error($sformatf("channel %0d: command %h has unknown bits", CHANNEL, cmd_data));
        end else if (cmd_data[4]) begin
          scoreboard.on_copy_command(CHANNEL, cmd_data, now_cycle, read_data);
          if (cmd_data[95:72] == 24'h000000) begin
            read_beats.push_back('{read_data, now_cycle + longint'(read_latency)});
          end else begin
            write_commands.push_back(cmd_data);
          end
        end else begin
          scoreboard.on_command(CHANNEL, cmd_data, now_cycle);
        end
      end
      cmd_pending = cmd_valid && !cmd_ready;
      cmd_last = cmd_data;

      // Copy write data
      if (wr_valid && wr_ready) begin
        copy_beats++;
        write_beats.push_back(wr_data);
      end
      wr_pending = wr_valid && !wr_ready;
      wr_last = wr_data;
      while (write_commands.size() > 0 && write_beats.size() > 0) begin
        command = write_commands.pop_front();
        scoreboard.on_copy_write(CHANNEL, command, write_beats.pop_front(), now_cycle);
      end

      // Copy read data
      if (rd_valid && rd_ready) begin
        void'(read_beats.pop_front());
      end
    end

    cmd_ready <= ready_value(cmd_ready_mode[CHANNEL]);
    wr_ready <= ready_value(wr_ready_mode[CHANNEL]);
    if (rd_valid && !rd_ready) begin
      rd_valid <= 1'b1;
    end else if (read_beats.size() > 0 && read_beats[0].due <= now_cycle + 1) begin
      rd_valid <= ready_value(rd_valid_mode[CHANNEL]);
      rd_data <= read_beats[0].data;
    end else begin
      rd_valid <= 1'b0;
    end
    media_unpaired[CHANNEL] = write_commands.size() + write_beats.size();
    media_unpaired_commands[CHANNEL] = write_commands.size();
    media_unpaired_beats[CHANNEL] = write_beats.size();
    media_reads_owed[CHANNEL] = read_beats.size();
  end

endmodule
