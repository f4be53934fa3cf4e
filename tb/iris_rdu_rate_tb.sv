`timescale 1ns/1ps
// Port rates of iris_rdu on the idle block
module iris_rdu_rate_tb;
  import rdu_tb_pkg::*;

  // Clocks
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  real clk_period = 1.111;
  longint unsigned cycle = 0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", clk_period));
    high_ns = real'(int'(clk_period * 1000.0) / 2) / 1000.0;
    forever begin
      #(clk_period - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // reg_clk, asynchronous and off the clk edges
  initial #3.3 forever #5.0 reg_clk = ~reg_clk;

  // Resets, checks and random numbers
  logic rst_n = 1'b0, reg_rst_n = 1'b0, controller_reset = 1'b1, checks_on = 1'b0;
  logic [63:0] seed, random_state;

  // Register port, idle but checked
  logic        reg_req, reg_write, reg_ack;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata, reg_rdata;

  rdu_reg_host u_host (
    .enable (checks_on),
    .busy   (),
    .*
  );

  // Clients, each with its reference model
  request_t        directed [CLIENTS][$];
  int unsigned     client_backlog [CLIENTS];
  int unsigned     expected_beats [CLIENTS];
  int unsigned     beats_checked [CLIENTS];
  longint unsigned accept_log [CLIENTS][$];
  longint unsigned beat_log [CLIENTS][$];

  for (genvar client = 0; client < CLIENTS; client++) begin : g_client
    logic         arvalid, arready, rvalid, rready, rlast;
    logic [5:0]   arid, rid;
    logic [63:0]  araddr;
    logic [7:0]   arlen;
    logic [2:0]   arsize;
    logic [1:0]   arburst, rresp;
    logic [255:0] rdata;

    rdu_axi_client #(.CLIENT(client)) u_client (
      .stall_percent (8'd0),
      .stall_max     (8'd0),
      .backlog       (client_backlog[client]),
      .*
    );

    rdu_reference_model #(.CLIENT(client)) u_reference (
      .enable               (checks_on),
      .flush                (1'b0),
      .reset_window         (!rst_n),
      .pending_beats        (expected_beats[client]),
      .outstanding_requests (),
      .max_outstanding      (),
      .beats_checked        (beats_checked[client]),
      .error_beats          (),
      .waits_on_channel     (),
      .*
    );

    // Requests reach the client at the falling edge, ahead of the rising edge that presents them
    always @(negedge clk)
      while (directed[client].size() > 0) u_client.push(directed[client].pop_front());

    // AR and R handshakes
    always @(posedge clk) begin
      if (arvalid && arready) accept_log[client].push_back(cycle);
      if (rvalid && rready) beat_log[client].push_back(cycle);
    end
  end

  // Controllers without jitter, with beat 0 one cycle after a data credit
  localparam int MC_QUEUE_DEPTH = 16;
  localparam int MC_LATENCY = 20;
  localparam int MC_CREDIT_DELAY = 1;

  logic [CHANNELS-1:0] links_ready;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic         cmd_valid, cmd_credit, rd_valid, rd_beat, rd_credit, link_up, ctrl_up;
    logic [3:0]   cmd_bank;
    logic [14:0]  cmd_row;
    logic [4:0]   cmd_column;
    logic [18:0]  cmd_tag, rd_tag;
    logic [255:0] rd_data;
    int unsigned  data_credit_pulses;

    rdu_mc_model #(.CHANNEL(channel)) u_controller (
      .queue_depth       (5'(MC_QUEUE_DEPTH)),
      .latency           (8'(MC_LATENCY)),
      .jitter            (8'd0),
      .credit_delay      (2'(MC_CREDIT_DELAY)),
      .issue_interval    (4'd2),
      .pause             (1'b0),
      .announce_gap      (3'd0),
      .drop_at_beat0     (1'b0),
      .cut_at_beat0      (1'b0),
      .drop_before_beat0 (1'b0),
      .drop_at_beat1     (1'b0),
      .queued            (),
      .in_dram           (),
      .old_reads_dropped (),
      .idle              (),
      .beat_after_drop   (),
      .*
    );

    rdu_mc_link_checker #(.CHANNEL(channel)) u_link_checker (
      .enable          (checks_on),
      .command_credits (),
      .data_credits    (),
      .commands        (),
      .bursts          (),
      .link_error      (),
      .*
    );

    assign links_ready[channel] = ctrl_up && data_credit_pulses >= LANDING_CREDITS;
  end

  // Design under test, its ports joined to the client and channel signals by name
  `define RATE_TB_AXI(n, name) .axi``n``_``name (g_client[n].name),
  `define RATE_TB_MC(n, name) .mc``n``_``name (g_channel[n].name),
  `define RATE_TB_CLIENT(n) \
    `RATE_TB_AXI(n, arvalid) `RATE_TB_AXI(n, arready) `RATE_TB_AXI(n, arid) `RATE_TB_AXI(n, araddr) \
    `RATE_TB_AXI(n, arlen) `RATE_TB_AXI(n, arsize) `RATE_TB_AXI(n, arburst) `RATE_TB_AXI(n, rvalid) \
    `RATE_TB_AXI(n, rready) `RATE_TB_AXI(n, rid) `RATE_TB_AXI(n, rdata) `RATE_TB_AXI(n, rresp) `RATE_TB_AXI(n, rlast)
  `define RATE_TB_CHANNEL(n) \
    `RATE_TB_MC(n, cmd_valid) `RATE_TB_MC(n, cmd_bank) `RATE_TB_MC(n, cmd_row) `RATE_TB_MC(n, cmd_column) \
    `RATE_TB_MC(n, cmd_tag) `RATE_TB_MC(n, cmd_credit) `RATE_TB_MC(n, rd_valid) `RATE_TB_MC(n, rd_beat) \
    `RATE_TB_MC(n, rd_tag) `RATE_TB_MC(n, rd_data) `RATE_TB_MC(n, rd_credit) `RATE_TB_MC(n, link_up) `RATE_TB_MC(n, ctrl_up)

  iris_rdu dut (
    `RATE_TB_CLIENT(0) `RATE_TB_CLIENT(1) `RATE_TB_CLIENT(2) `RATE_TB_CLIENT(3)
    `RATE_TB_CHANNEL(0) `RATE_TB_CHANNEL(1) `RATE_TB_CHANNEL(2) `RATE_TB_CHANNEL(3)
    .scan_in   (9'd0),
    .scan_out  (),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .*
  );

  `undef RATE_TB_AXI
  `undef RATE_TB_MC
  `undef RATE_TB_CLIENT
  `undef RATE_TB_CHANNEL

  // Watchdog
  localparam longint unsigned WATCHDOG_CYCLES = 50000;

  always @(posedge clk) begin
    if (cycle == WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: still running after %0d cycles", cycle));
      finish_run();
    end
  end

  // Requests
  logic [14:0] row_counter = 15'h2000;

  function automatic int unsigned draw(int unsigned range);
    random_state = next_random(random_state);
    return int'(random_state[63:32] % range);
  endfunction

  function automatic logic [14:0] fresh_row();
    row_counter++;
    return row_counter;
  endfunction

  function automatic request_t read_request(int unsigned channel, int unsigned bank);
    request_t request;
    request.id = 6'(draw(64));
    request.address = {32'(draw(32'hffff_ffff)), fresh_row(), 4'(bank), 2'(channel), 5'(draw(32)), 6'd0};
    request.length = 8'd1;
    request.size = 3'd5;
    request.burst = 2'b01;
    return request;
  endfunction

  // Start-up. Both resets are held from time 0 for their minimum lengths and released between clock
  // edges, and the controllers then leave reset and announce their credits.
  localparam int MAIN_RESET_CYCLES = 32;
  localparam int REGISTER_RESET_CYCLES = 4;
  localparam int WAIT_LIMIT = 5000;

  task automatic start_up();
    fork
      begin
        repeat (MAIN_RESET_CYCLES) @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
      end
      begin
        repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
        #2.5;
        reg_rst_n = 1'b1;
      end
    join
    checks_on = 1'b1;
    @(negedge clk);
    controller_reset = 1'b0;
    for (int waited = 0; links_ready != '1 && waited < WAIT_LIMIT; waited++) @(posedge clk);
    if (links_ready != '1) fail("the controller links did not come up");
    repeat (20) @(posedge clk);
  endtask

  // Until every request has left its client and every expected beat has arrived
  function automatic int unsigned pending();
    pending = 0;
    for (int client = 0; client < CLIENTS; client++)
      pending += expected_beats[client] + client_backlog[client] + directed[client].size();
  endfunction

  task automatic drain();
    for (int waited = 0; waited < WAIT_LIMIT; waited++) begin
      @(posedge clk);
      if (pending() == 0) return;
    end
    fail($sformatf("%0d beats or requests still pending after %0d cycles", pending(), WAIT_LIMIT));
  endtask

  // Rate checks
  function automatic bit counts_match(string check, int client, int unsigned reads);
    if (accept_log[client].size() == reads && beat_log[client].size() == 2 * reads) return 1'b1;
    fail($sformatf("%s: client %0d made %0d AR and %0d R handshakes, expected %0d and %0d", check, client,
                   accept_log[client].size(), beat_log[client].size(), reads, 2 * reads));
    return 1'b0;
  endfunction

  // The first step other than one cycle between entries first to last of a log. Position is the entry
  // after that step, or first when there is none.
  function automatic int unsigned first_gap(longint unsigned handshakes [$], int unsigned first,
                                            int unsigned last, output int unsigned position);
    int unsigned index;
    index = first + 1;
    while (index <= last && index < handshakes.size() && handshakes[index] == handshakes[index - 1] + 1) index++;
    position = (index <= last && index < handshakes.size()) ? index : first;
    return (position == first) ? 1 : int'(handshakes[index] - handshakes[index - 1]);
  endfunction

  // Each client in turn sends 33 reads spread over the channels, so that each partition gets one every
  // four cycles. The first 32 fill the client's slots at one read per cycle. The 33rd waits for a slot,
  // and with rready high it is taken in the first cycle in which beat 1 of the oldest read can be on R.
  task automatic accept_rate();
    for (int client = 0; client < CLIENTS; client++) begin
      int unsigned step;
      int unsigned position;
      accept_log[client].delete();
      beat_log[client].delete();
      @(negedge clk);
      for (int index = 0; index < 33; index++)
        directed[client].push_back(read_request(index % CHANNELS, (index / CHANNELS + 4 * client) % 16));
      drain();
      if (!counts_match("accept rate", client, 33)) continue;

      step = first_gap(accept_log[client], 0, 31, position);
      if (step != 1)
        fail($sformatf("accept rate: client %0d read %0d of 32 taken %0d cycles after the one before, expected 1",
                       client, position + 1, step));
      if (accept_log[client][32] != beat_log[client][1])
        fail($sformatf("accept rate: client %0d read 33 taken %0d cycles after beat 1 of the oldest read, expected 0",
                       client, longint'(accept_log[client][32]) - longint'(beat_log[client][1])));
      else if (step == 1)
        $display("accept rate: client %0d, 32 reads in 32 cycles, read 33 %0d cycles after read 1", client,
                 accept_log[client][32] - accept_log[client][0]);
    end
  endtask

  // Client c streams 24 reads to channel c + 1, all four at once, so that no two streams share a
  // partition or a client. The four two-entry registers in front of an idle partition (ingress, switch
  // input, switch link, partition input) fill at one read per cycle, so the first eight reads are
  // taken back to back. The partition then takes a read every two cycles and returns a beat per cycle,
  // so the 48 beats leave on R in 48 consecutive cycles.
  task automatic stream_rate();
    int unsigned step;
    int unsigned position;
    int unsigned channel;
    foreach (accept_log[client]) accept_log[client].delete();
    foreach (beat_log[client]) beat_log[client].delete();
    @(negedge clk);
    for (int client = 0; client < CLIENTS; client++)
      for (int index = 0; index < 24; index++)
        directed[client].push_back(read_request((client + 1) % CHANNELS, index % 16));
    drain();

    for (int client = 0; client < CLIENTS; client++) begin
      channel = (client + 1) % CHANNELS;
      if (!counts_match("stream rate", client, 24)) continue;
      step = first_gap(accept_log[client], 0, 7, position);
      if (step != 1)
        fail($sformatf("stream rate: client %0d to mc%0d, read %0d of 8 taken %0d cycles after the one before, expected 1",
                       client, channel, position + 1, step));
      step = first_gap(beat_log[client], 0, 47, position);
      if (step != 1)
        fail($sformatf("stream rate: mc%0d to client %0d, beat %0d of 48 on R %0d cycles after the one before, expected 1",
                       channel, client, position + 1, step));
      else
        $display("stream rate: mc%0d to client %0d, 48 beats in 48 cycles", channel, client);
    end
  endtask

  task automatic finish_run();
    for (int client = 0; client < CLIENTS; client++)
      $display("client %0d: %0d beats checked", client, beats_checked[client]);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // Run
  initial begin
    string test_name;
    int unsigned seed_value;
    test_name = "accept";
    seed_value = 21;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    seed = mix(64'(seed_value));
    random_state = seed;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed_value, clk_period);

    start_up();
    if (test_name == "accept") accept_rate();
    else if (test_name == "stream") stream_rate();
    else fail($sformatf("unknown test %s", test_name));
    finish_run();
  end

endmodule
