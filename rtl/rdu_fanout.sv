// Landing buffer and fan-out. Returned bursts land in a ring of LAND_BURSTS
// entries (two gated 256-bit beat registers each). The walker follows each
// landed burst's waiter chain, one record read per two cycles, and queues
// {client, slot, last} for the return stage, which sends beat 0 and beat 1
// of the burst to each record in turn, once the entry's beat 1 has landed.
// After the last record's beat 1 the ring entry is released and a data credit
// goes back to the controller. The
// return link leaves through a main and a spare register, so ret_ready only
// steers those two and the fan-out waits on the registered spare flag.
module rdu_fanout
  import rdu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic phase,
  input  logic scan_en,

  // beats from the link
  input  logic land_valid,
  input  logic land_beat,
  input  logic [WAITER_INDEX_BITS-1:0] land_chain_head,
  input  logic [DATA_BITS-1:0] land_data,
  output logic land_release,

  // waiter list
  output logic read_valid,
  output logic [WAITER_INDEX_BITS-1:0] read_address,
  input  logic record_valid,
  input  logic [WAITER_INDEX_BITS-1:0] record_address,
  input  logic [WAITER_INDEX_BITS-1:0] record_next,
  input  logic [REORDER_SLOT_BITS-1:0] record_slot,
  input  logic [CLIENT_BITS-1:0] record_client,
  input  logic [WAITER_RECORDS-1:0] written,
  output logic free_record_valid,
  output logic [WAITER_INDEX_BITS-1:0] free_record_address,
  output logic free_end_valid,
  output logic [WAITER_INDEX_BITS-1:0] free_end_address,

  // return link
  output logic ret_valid,
  input  logic ret_ready,
  output logic [CLIENT_BITS-1:0] ret_client,
  output logic [REORDER_SLOT_BITS-1:0] ret_slot,
  output logic ret_beat,
  output logic [DATA_BITS-1:0] ret_data
);

  localparam int LAND_BEATS = 2 * LAND_BURSTS;
  localparam int QUEUE_DEPTH = 4;
  localparam int RETURN_FIELD_BITS = CLIENT_BITS + REORDER_SLOT_BITS + 1;

  // landing ring
  logic [LAND_INDEX_BITS-1:0] land_write_index;
  logic [LAND_INDEX_BITS-1:0] land_beat1_index;
  logic [LAND_BURSTS-1:0] landed;
  logic [LAND_BURSTS-1:0] beat1_landed;
  logic [WAITER_INDEX_BITS-1:0] chain_head [LAND_BURSTS];
  logic [LAND_BEATS-1:0] beat_enable;
  logic [LAND_BEATS-1:0] beat_clock;
  logic [DATA_BITS-1:0] beat_selected [LAND_BEATS];

  // walker
  logic [LAND_INDEX_BITS-1:0] walk_index;
  logic [LAND_INDEX_BITS-1:0] walk_index_following;
  logic walk_started;
  logic cursor_valid;
  logic [WAITER_INDEX_BITS-1:0] cursor_address;
  logic next_written;
  logic chain_continue;
  logic chain_end;
  logic start_burst;
  logic next_valid;
  logic [WAITER_INDEX_BITS-1:0] next_address;
  logic room;

  // return queue
  logic [CLIENT_BITS-1:0] queue_client [QUEUE_DEPTH];
  logic [REORDER_SLOT_BITS-1:0] queue_slot [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_last;
  logic [1:0] queue_write_pointer;
  logic [1:0] queue_read_pointer;
  logic [2:0] queue_count;
  logic queue_push;
  logic queue_pop;

  // return stage
  logic out_beat;
  logic [LAND_INDEX_BITS-1:0] out_index;
  logic [LAND_INDEX_BITS-1:0] out_index_following;
  logic [LAND_BEATS-1:0] out_select;
  logic [LAND_BEATS-1:0] out_select_next;
  logic out_load;
  logic out_whole;
  logic out_last;
  logic [RETURN_FIELD_BITS-1:0] out_fields;
  logic [DATA_BITS-1:0] out_data;

  // return register pair
  logic spare_valid;
  logic [RETURN_FIELD_BITS-1:0] spare_fields;
  logic [DATA_BITS-1:0] spare_data;
  logic spare_load;
  logic spare_clock;
  logic main_fill;
  logic [RETURN_FIELD_BITS-1:0] main_fields;
  logic [RETURN_FIELD_BITS-1:0] fill_fields;
  logic [RETURN_FIELD_BITS-1:0] take_fields;
  logic [RETURN_FIELD_BITS-1:0] keep_fields;
  logic [DATA_BITS-1:0] fill_data;
  logic [DATA_BITS-1:0] keep_data;
  logic main_clock;

  // ring landing
  always_ff @(posedge clk) begin
    if (reset) begin
      land_write_index <= '0;
      land_beat1_index <= '0;
    end else if (land_valid && !land_beat) begin
      land_write_index <= ring_following(land_write_index);
      land_beat1_index <= land_write_index;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < LAND_BURSTS; e++) begin
      if (land_valid && !land_beat && (land_write_index == LAND_INDEX_BITS'(e))) begin
        chain_head[e] <= land_chain_head;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < LAND_BURSTS; e++) begin
      beat_enable[2*e] = land_valid && !land_beat && (land_write_index == LAND_INDEX_BITS'(e));
      beat_enable[2*e+1] = land_valid && land_beat && (land_beat1_index == LAND_INDEX_BITS'(e));
    end
  end

  // A burst cut by a link error before its beat 1 is never returned, because
  // its beat-1 register still holds another line.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat1_landed <= '0;
    end else begin
      for (int e = 0; e < LAND_BURSTS; e++) begin
        if (beat_enable[2*e]) begin
          beat1_landed[e] <= 1'b0;
        end else if (beat_enable[2*e+1]) begin
          beat1_landed[e] <= 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < LAND_BEATS; i++) begin : g_beat
    rdu_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_enable[i]),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (beat_clock[i])
    );

    logic [DATA_BITS-1:0] beat_data;

    always_ff @(posedge beat_clock[i]) begin
      beat_data <= land_data;
    end

    assign beat_selected[i] = out_select[i] ? beat_data : '0;
  end

  // walker
  assign walk_index_following = ring_following(walk_index);
  assign next_written = written[record_next];
  assign chain_continue = record_valid && next_written;
  assign chain_end = record_valid && !next_written;
  assign start_burst = !record_valid && !cursor_valid && !walk_started && landed[walk_index];

  always_comb begin
    next_valid = 1'b0;
    next_address = cursor_address;
    if (chain_continue) begin
      next_valid = 1'b1;
      next_address = record_next;
    end else if (chain_end) begin
      next_valid = landed[walk_index_following];
      next_address = chain_head[walk_index_following];
    end else if (cursor_valid) begin
      next_valid = 1'b1;
    end else if (start_burst) begin
      next_valid = 1'b1;
      next_address = chain_head[walk_index];
    end
  end

  // Two records can be in flight towards the queue, one registered now and
  // one read now.
  assign room = queue_count <= 3'd2;
  assign read_valid = !phase && next_valid && room;
  assign read_address = next_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      cursor_valid <= 1'b0;
    end else begin
      cursor_valid <= next_valid && !read_valid;
    end
  end

  always_ff @(posedge clk) begin
    cursor_address <= next_address;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_index <= '0;
      walk_started <= 1'b0;
      landed <= '0;
    end else begin
      if (chain_end) begin
        walk_index <= walk_index_following;
        walk_started <= next_valid;
      end else if (start_burst) begin
        walk_started <= 1'b1;
      end
      for (int e = 0; e < LAND_BURSTS; e++) begin
        if (land_valid && !land_beat && (land_write_index == LAND_INDEX_BITS'(e))) begin
          landed[e] <= 1'b1;
        end else if (chain_end && (walk_index == LAND_INDEX_BITS'(e))) begin
          landed[e] <= 1'b0;
        end
      end
    end
  end

  assign free_record_valid = record_valid;
  assign free_record_address = record_address;
  assign free_end_valid = chain_end;
  assign free_end_address = record_next;

  // return queue
  assign queue_push = record_valid;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_client[queue_write_pointer] <= record_client;
      queue_slot[queue_write_pointer] <= record_slot;
      queue_last[queue_write_pointer] <= chain_end;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      queue_write_pointer <= queue_write_pointer + 2'(queue_push);
      queue_read_pointer <= queue_read_pointer + 2'(queue_pop);
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // return stage
  assign out_whole = beat1_landed[out_index];
  assign out_load = (queue_count != '0) && !spare_valid && out_whole;
  assign out_last = queue_last[queue_read_pointer];
  assign queue_pop = out_load && out_beat;
  assign land_release = out_load && out_beat && out_last;
  assign out_index_following = ring_following(out_index);
  assign out_fields = {queue_client[queue_read_pointer], queue_slot[queue_read_pointer], out_beat};

  always_comb begin
    out_data = '0;
    for (int i = 0; i < LAND_BEATS; i++) begin
      out_data = out_data | beat_selected[i];
    end
  end

  always_comb begin
    out_select_next = '0;
    if (!out_beat) begin
      out_select_next[2*out_index+1] = 1'b1;
    end else if (out_last) begin
      out_select_next[2*out_index_following] = 1'b1;
    end else begin
      out_select_next[2*out_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_beat <= 1'b0;
      out_index <= '0;
      out_select <= LAND_BEATS'(1);
    end else if (out_load) begin
      out_beat <= !out_beat;
      out_select <= out_select_next;
      if (out_beat && out_last) begin
        out_index <= out_index_following;
      end
    end
  end

  // spare register
  // The spare copies every beat sent while the main register is full, even
  // when ret_ready empties the main register in that cycle, so the pin stays
  // out of this clock gate. Only spare_valid says whether the copy is kept.
  assign spare_load = out_load && ret_valid;

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_fields <= out_fields;
    end
  end

  rdu_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_data <= out_data;
  end

  // main register
  // Both next states are formed from flops, and ret_ready is only the select
  // between them, because the pin arrives late in the cycle.
  assign main_fill = out_load || spare_valid;
  assign fill_fields = spare_valid ? spare_fields : out_fields;
  assign take_fields = main_fill ? fill_fields : main_fields;
  assign keep_fields = ret_valid ? main_fields : take_fields;
  assign fill_data = spare_valid ? spare_data : out_data;
  assign keep_data = ret_valid ? ret_data : fill_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      ret_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      ret_valid <= ret_ready ? main_fill : (ret_valid || out_load);
      spare_valid <= ret_ready ? 1'b0 : (ret_valid && main_fill);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      main_fields <= '0;
    end else begin
      main_fields <= ret_ready ? take_fields : keep_fields;
    end
  end

  assign {ret_client, ret_slot, ret_beat} = main_fields;

  rdu_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_fill),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (main_clock)
  );

  always_ff @(posedge main_clock) begin
    ret_data <= ret_ready ? fill_data : keep_data;
  end

  function automatic logic [LAND_INDEX_BITS-1:0] ring_following(input logic [LAND_INDEX_BITS-1:0] index);
    return (index == LAND_INDEX_BITS'(LAND_BURSTS - 1)) ? '0 : index + LAND_INDEX_BITS'(1);
  endfunction

endmodule
