// Memory-controller link: link-up levels, command and data credits, the
// command register and the registered beat input. The link comes up on a
// rising edge of mc_ctrl_up seen while mc_link_up is high; a fall while up is
// a link error that stops commands, credits and beats until reset. A burst
// whose beat 0 is taken is taken whole: its beat 1, which the controller sends
// in the next cycle, lands even when the fall is seen between the two.
module rdu_mc_link
  import rdu_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // controller pins
  output logic mc_cmd_valid,
  output logic [BANK_BITS-1:0] mc_cmd_bank,
  output logic [ROW_BITS-1:0] mc_cmd_row,
  output logic [COLUMN_BITS-1:0] mc_cmd_column,
  output logic [TAG_BITS-1:0] mc_cmd_tag,
  input  logic mc_cmd_credit,
  input  logic mc_rd_valid,
  input  logic mc_rd_beat,
  input  logic [TAG_BITS-1:0] mc_rd_tag,
  input  logic [DATA_BITS-1:0] mc_rd_data,
  output logic mc_rd_credit,
  output logic mc_link_up,
  input  logic mc_ctrl_up,

  // commands
  input  logic credit_take,
  output logic credit_ready,
  input  logic fast_valid,
  input  logic [BANK_BITS-1:0] fast_bank,
  input  logic [ROW_BITS-1:0] fast_row,
  input  logic [COLUMN_BITS-1:0] fast_column,
  input  logic [TAG_BITS-1:0] fast_tag,
  input  logic issue_valid,
  input  logic [BANK_BITS-1:0] issue_bank,
  input  logic [ROW_BITS-1:0] issue_row,
  input  logic [COLUMN_BITS-1:0] issue_column,
  input  logic [TAG_BITS-1:0] issue_tag,

  // beats
  output logic land_valid,
  output logic land_beat,
  output logic [TAG_BITS-1:0] land_tag,
  output logic [DATA_BITS-1:0] land_data,

  // landing bursts freed by the fan-out
  input  logic land_release,

  output logic evt_issue,
  output logic evt_link_error
);

  logic ctrl_level;
  logic ctrl_level_last;
  logic ctrl_rise;
  logic ctrl_fall;
  logic link_error;
  logic command_credit_in;
  logic credit_counted;
  logic [COMMAND_CREDIT_BITS-1:0] command_credits;
  logic [COMMAND_CREDIT_BITS-1:0] command_credits_next;
  logic command_credits_held;
  logic command_load;
  logic [2:0] data_credit_backlog;
  logic data_credit_send;
  logic beat_valid;
  logic beat0_landed;
  logic link_up;

  // levels
  // The registered controller level resets high, so a level that is already
  // high after reset must fall and rise again before the link comes up.
  always_ff @(posedge clk) begin
    if (reset) begin
      mc_link_up <= 1'b0;
      ctrl_level <= 1'b1;
      ctrl_level_last <= 1'b1;
    end else begin
      mc_link_up <= 1'b1;
      ctrl_level <= mc_ctrl_up;
      ctrl_level_last <= ctrl_level;
    end
  end

  assign ctrl_rise = ctrl_level && !ctrl_level_last && mc_link_up && !link_up && !link_error;
  assign ctrl_fall = !ctrl_level && ctrl_level_last && link_up;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_up <= 1'b0;
      link_error <= 1'b0;
      evt_link_error <= 1'b0;
    end else begin
      link_up <= (link_up || ctrl_rise) && !ctrl_fall;
      link_error <= link_error || ctrl_fall;
      evt_link_error <= ctrl_fall;
    end
  end

  // command credits, counted from the cycle the rising edge is seen
  always_ff @(posedge clk) begin
    if (reset) begin
      command_credit_in <= 1'b0;
    end else begin
      command_credit_in <= mc_cmd_credit;
    end
  end

  assign credit_counted = command_credit_in && (link_up || ctrl_rise);
  assign command_credits_next = command_credits + COMMAND_CREDIT_BITS'(credit_counted) - COMMAND_CREDIT_BITS'(credit_take);
  assign credit_ready = link_up && command_credits_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_credits <= '0;
      command_credits_held <= 1'b0;
    end else begin
      command_credits <= command_credits_next;
      command_credits_held <= (command_credits_next != '0);
    end
  end

  // command register; fast-path and picked commands come in opposite phases
  assign command_load = link_up && (fast_valid || issue_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      mc_cmd_valid <= 1'b0;
      mc_cmd_bank <= '0;
      mc_cmd_row <= '0;
      mc_cmd_column <= '0;
      mc_cmd_tag <= '0;
      evt_issue <= 1'b0;
    end else begin
      mc_cmd_valid <= command_load;
      evt_issue <= command_load;
      if (command_load) begin
        mc_cmd_bank <= fast_valid ? fast_bank : issue_bank;
        mc_cmd_row <= fast_valid ? fast_row : issue_row;
        mc_cmd_column <= fast_valid ? fast_column : issue_column;
        mc_cmd_tag <= fast_valid ? fast_tag : issue_tag;
      end
    end
  end

  // data credits: the whole landing buffer when the link comes up, then one
  // for every landing burst freed
  assign data_credit_send = link_up && (land_release || (data_credit_backlog != '0));

  always_ff @(posedge clk) begin
    if (reset) begin
      data_credit_backlog <= '0;
      mc_rd_credit <= 1'b0;
    end else begin
      mc_rd_credit <= data_credit_send;
      if (ctrl_rise) begin
        data_credit_backlog <= 3'(LAND_BURSTS);
      end else if (data_credit_send && !land_release) begin
        data_credit_backlog <= data_credit_backlog - 3'd1;
      end
    end
  end

  // beat input register
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= mc_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    land_beat <= mc_rd_beat;
    land_tag <= mc_rd_tag;
    land_data <= mc_rd_data;
  end

  // Beat 1 lands after a landed beat 0 whatever the link state, so that a
  // burst sent whole before a link error is returned whole.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat0_landed <= 1'b0;
    end else begin
      beat0_landed <= land_valid && !land_beat;
    end
  end

  assign land_valid = beat_valid && (link_up || (land_beat && beat0_landed));

endmodule
