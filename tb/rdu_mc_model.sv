`timescale 1ns/1ps
// Memory-controller model of one pseudo-channel, on the credit link of the partition
module rdu_mc_model
  import rdu_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         controller_reset,
  input  logic [63:0]  seed,

  // Behaviour
  input  logic [4:0]   queue_depth,
  input  logic [7:0]   latency,
  input  logic [7:0]   jitter,
  input  logic [1:0]   credit_delay,
  input  logic [3:0]   issue_interval,
  input  logic         pause,
  input  logic [2:0]   announce_gap,
  input  logic         drop_at_beat0,
  input  logic         cut_at_beat0,
  input  logic         drop_before_beat0,
  input  logic         drop_at_beat1,

  // Link
  input  logic         cmd_valid,
  input  logic [3:0]   cmd_bank,
  input  logic [14:0]  cmd_row,
  input  logic [4:0]   cmd_column,
  input  logic [18:0]  cmd_tag,
  output logic         cmd_credit,
  output logic         rd_valid,
  output logic         rd_beat,
  output logic [18:0]  rd_tag,
  output logic [255:0] rd_data,
  input  logic         rd_credit,
  input  logic         link_up,
  output logic         ctrl_up,

  // Observation
  output int unsigned  queued,
  output int unsigned  in_dram,
  output int unsigned  old_reads_dropped,
  output logic         idle,
  output logic         beat_after_drop
);

  typedef struct {
    logic [18:0] tag;
    logic [25:0] line;
    longint unsigned ready;
  } read_t;

  read_t command_queue[$];
  read_t dram[$];
  longint unsigned data_credits[$];
  longint unsigned cycle = 0;
  logic [63:0] random_state = 64'd1;
  logic up = 1'b0;
  logic sending = 1'b0;
  logic beat0_due = 1'b0;
  read_t current;
  int unsigned up_cycles = 0;
  logic announced = 1'b0;
  int unsigned credits_to_send = 0;
  int unsigned since_issue = 0;

  initial begin
    cmd_credit = 1'b0;
    rd_valid = 1'b0;
    rd_beat = 1'b0;
    rd_tag = '0;
    rd_data = '0;
    ctrl_up = 1'b0;
    old_reads_dropped = 0;
    beat_after_drop = 1'b0;
  end

  function automatic int unsigned draw(int unsigned range);
    random_state = next_random(random_state);
    return (range == 0) ? 0 : int'(random_state[63:32] % range);
  endfunction

  // Link lost: drop every read of the partition; those already in DRAM finish unseen
  task automatic go_down();
    up = 1'b0;
    ctrl_up <= 1'b0;
    cmd_credit <= 1'b0;
    rd_valid <= 1'b0;
    command_queue.delete();
    data_credits.delete();
    sending = 1'b0;
    beat0_due = 1'b0;
    credits_to_send = 0;
    announced = 1'b0;
  endtask

  task automatic send_beat(logic beat);
    rd_valid <= 1'b1;
    rd_beat <= beat;
    rd_tag <= current.tag;
    rd_data <= line_data(seed, current.line, beat);
  endtask

  always @(posedge clk) begin
    cycle++;

    if (controller_reset) begin
      go_down();
      dram.delete();
      random_state = seed ^ (64'(CHANNEL + 1) * 64'h9e37_79b9_7f4a_7c15);
    end else if (!up) begin
      // Rest of the burst under way at the drop
      if (sending) begin
        send_beat(1'b1);
        sending = 1'b0;
        beat_after_drop <= 1'b1;
      end else if (beat0_due) begin
        send_beat(1'b0);
        sending = 1'b1;
        beat0_due = 1'b0;
        beat_after_drop <= 1'b1;
      end else begin
        rd_valid <= 1'b0;
        beat_after_drop <= 1'b0;
      end

      // Old reads leave DRAM and are dropped
      for (int index = dram.size() - 1; index >= 0; index--) begin
        if (dram[index].ready <= cycle) begin
          dram.delete(index);
          old_reads_dropped++;
        end
      end

      // The queue depth may be announced from the cycle in which mc_ctrl_up rises
      if (link_up && dram.size() == 0 && !drop_at_beat0 && !cut_at_beat0 && !drop_before_beat0 &&
          !drop_at_beat1) begin
        up = 1'b1;
        ctrl_up <= 1'b1;
        up_cycles = 0;
        since_issue = 0;
        if (announce_gap == 0) begin
          announced = 1'b1;
          credits_to_send = int'(queue_depth) - 1;
          cmd_credit <= 1'b1;
        end
      end
    end else if (!link_up) begin
      go_down();
    end else begin
      up_cycles++;
      if (!announced && up_cycles >= int'(announce_gap)) begin
        announced = 1'b1;
        credits_to_send += int'(queue_depth);
      end

      // Command in
      if (cmd_valid) begin
        read_t read;
        read.tag = cmd_tag;
        read.line = line_address(cmd_row, cmd_bank, 2'(CHANNEL), cmd_column);
        read.ready = 0;
        if (command_queue.size() >= int'(queue_depth))
          fail($sformatf("controller %0d: command queue overflow", CHANNEL));
        command_queue.push_back(read);
      end

      // Command queue into DRAM, one credit back for each
      since_issue++;
      if (!pause && command_queue.size() > 0 && since_issue >= int'(issue_interval)) begin
        read_t read;
        read = command_queue.pop_front();
        read.ready = cycle + longint'(latency) + longint'(draw(int'(jitter) + 1));
        dram.push_back(read);
        credits_to_send++;
        since_issue = 0;
      end

      if (credits_to_send > 0 && announced) begin
        cmd_credit <= 1'b1;
        credits_to_send--;
      end else begin
        cmd_credit <= 1'b0;
      end

      // A data credit seen now may carry beat 0 credit_delay cycles after its pulse
      if (rd_credit) data_credits.push_back(cycle + longint'(credit_delay) - 1);

      // Return, beats of a burst back to back; out of order between bursts
      if (sending) begin
        if (drop_at_beat1) go_down();
        send_beat(1'b1);
        sending = 1'b0;
      end else begin
        int chosen;
        chosen = -1;
        for (int index = 0; index < dram.size(); index++) begin
          if (dram[index].ready <= cycle && (chosen < 0 || dram[index].ready < dram[chosen].ready))
            chosen = index;
        end
        if (chosen >= 0 && data_credits.size() > 0 && data_credits[0] <= cycle) begin
          void'(data_credits.pop_front());
          current = dram[chosen];
          dram.delete(chosen);

          // Asked to drop: mc_ctrl_up falls with this beat 0 or one cycle ahead of it. A cut burst
          // loses its beat 1, as in a controller reset between the two beats.
          if (drop_before_beat0) begin
            go_down();
            beat0_due = 1'b1;
          end else begin
            if (drop_at_beat0 || cut_at_beat0) go_down();
            send_beat(1'b0);
            sending = !cut_at_beat0;
          end
        end else begin
          rd_valid <= 1'b0;
        end
      end
    end

    queued = command_queue.size();
    in_dram = dram.size();
    idle = up && announced && command_queue.size() == 0 && dram.size() == 0 && credits_to_send == 0 && !sending;
  end

endmodule
