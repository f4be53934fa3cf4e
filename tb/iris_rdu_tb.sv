`timescale 1ns/1ps
// Top-level testbench of iris_rdu
module iris_rdu_tb;
  import rdu_tb_pkg::*;

  // Register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [31:0] ID_VALUE = 32'h4952_4455;
  localparam logic [31:0] STATUS_ALL_UP = 32'h0000_010f;

  // Minimum reset lengths, in cycles of each reset's own clock
  localparam int MAIN_RESET_CYCLES = 32;
  localparam int REGISTER_RESET_CYCLES = 4;

  // Cycles the bench allows the reg_clk side to re-send CONTROL after a reset ends
  localparam int CONFIG_SETTLE_REG_CYCLES = 16;

  // Distinct lines ahead of the repeated line in the held rounds of the records run
  localparam int unsigned RECORD_ROUND_LINES [7] = '{96, 104, 112, 116, 120, 124, 126};

  // Requests per row in the DRAIN_CAP probe
  localparam int PROBE_LENGTH = 5;

  // Link drops of the linkbeat test, placed against the beats of one burst
  typedef enum int {
    DROP_WITH_BEAT0,
    DROP_CUT,
    DROP_BEFORE_BEAT0,
    DROP_WITH_BEAT1
  } drop_t;

  localparam int DROP_TIMINGS = 4;

  // Bursts landed in each partition since rst_n ahead of the one at the link drop, by drop timing,
  // which pick that burst's landing ring entry. With none, the entry holds whatever it held before
  // rst_n.
  localparam int unsigned DROP_EARLIER_BURSTS [DROP_TIMINGS][CHANNELS] = '{
    '{0, 6, 9, 11},
    '{7, 8, 10, 12},
    '{1, 2, 3, 4},
    '{6, 7, 8, 9}
  };

  // Run selection
  string test_name = "workload";
  int unsigned seed_value = 1;
  logic [63:0] seed = 64'd0;
  logic [63:0] random_state = 64'd0;

  // Clocks
  real clk_period = 1.111;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  longint unsigned cycle = 0;

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", clk_period));
    period_ps = int'(clk_period * 1000.0);
    forever begin
      #((period_ps / 2) * 0.001) clk = 1'b1;
      #((period_ps - period_ps / 2) * 0.001) clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed_value));
    #((mix(64'(seed_value)) % 64'd9973) * 0.001);
    forever #5.0 reg_clk = ~reg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Resets and controls
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic checks_on = 1'b0;
  logic register_checks_on = 1'b0;
  logic flush = 1'b0;
  logic hang_allowed = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  // Client ports
  logic         axi_arvalid [CLIENTS];
  logic         axi_arready [CLIENTS];
  logic [5:0]   axi_arid [CLIENTS];
  logic [63:0]  axi_araddr [CLIENTS];
  logic [7:0]   axi_arlen [CLIENTS];
  logic [2:0]   axi_arsize [CLIENTS];
  logic [1:0]   axi_arburst [CLIENTS];
  logic         axi_rvalid [CLIENTS];
  logic         axi_rready [CLIENTS];
  logic [5:0]   axi_rid [CLIENTS];
  logic [255:0] axi_rdata [CLIENTS];
  logic [1:0]   axi_rresp [CLIENTS];
  logic         axi_rlast [CLIENTS];

  // Controller ports
  logic         mc_cmd_valid [CHANNELS];
  logic [3:0]   mc_cmd_bank [CHANNELS];
  logic [14:0]  mc_cmd_row [CHANNELS];
  logic [4:0]   mc_cmd_column [CHANNELS];
  logic [18:0]  mc_cmd_tag [CHANNELS];
  logic         mc_cmd_credit [CHANNELS];
  logic         mc_rd_valid [CHANNELS];
  logic         mc_rd_beat [CHANNELS];
  logic [18:0]  mc_rd_tag [CHANNELS];
  logic [255:0] mc_rd_data [CHANNELS];
  logic         mc_rd_credit [CHANNELS];
  logic         mc_link_up [CHANNELS];
  logic         mc_ctrl_up [CHANNELS];

  // Register port
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_busy;

  iris_rdu dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .axi0_arvalid(axi_arvalid[0]),
    .axi0_arready(axi_arready[0]),
    .axi0_arid(axi_arid[0]),
    .axi0_araddr(axi_araddr[0]),
    .axi0_arlen(axi_arlen[0]),
    .axi0_arsize(axi_arsize[0]),
    .axi0_arburst(axi_arburst[0]),
    .axi0_rvalid(axi_rvalid[0]),
    .axi0_rready(axi_rready[0]),
    .axi0_rid(axi_rid[0]),
    .axi0_rdata(axi_rdata[0]),
    .axi0_rresp(axi_rresp[0]),
    .axi0_rlast(axi_rlast[0]),
    .axi1_arvalid(axi_arvalid[1]),
    .axi1_arready(axi_arready[1]),
    .axi1_arid(axi_arid[1]),
    .axi1_araddr(axi_araddr[1]),
    .axi1_arlen(axi_arlen[1]),
    .axi1_arsize(axi_arsize[1]),
    .axi1_arburst(axi_arburst[1]),
    .axi1_rvalid(axi_rvalid[1]),
    .axi1_rready(axi_rready[1]),
    .axi1_rid(axi_rid[1]),
    .axi1_rdata(axi_rdata[1]),
    .axi1_rresp(axi_rresp[1]),
    .axi1_rlast(axi_rlast[1]),
    .axi2_arvalid(axi_arvalid[2]),
    .axi2_arready(axi_arready[2]),
    .axi2_arid(axi_arid[2]),
    .axi2_araddr(axi_araddr[2]),
    .axi2_arlen(axi_arlen[2]),
    .axi2_arsize(axi_arsize[2]),
    .axi2_arburst(axi_arburst[2]),
    .axi2_rvalid(axi_rvalid[2]),
    .axi2_rready(axi_rready[2]),
    .axi2_rid(axi_rid[2]),
    .axi2_rdata(axi_rdata[2]),
    .axi2_rresp(axi_rresp[2]),
    .axi2_rlast(axi_rlast[2]),
    .axi3_arvalid(axi_arvalid[3]),
    .axi3_arready(axi_arready[3]),
    .axi3_arid(axi_arid[3]),
    .axi3_araddr(axi_araddr[3]),
    .axi3_arlen(axi_arlen[3]),
    .axi3_arsize(axi_arsize[3]),
    .axi3_arburst(axi_arburst[3]),
    .axi3_rvalid(axi_rvalid[3]),
    .axi3_rready(axi_rready[3]),
    .axi3_rid(axi_rid[3]),
    .axi3_rdata(axi_rdata[3]),
    .axi3_rresp(axi_rresp[3]),
    .axi3_rlast(axi_rlast[3]),
    .mc0_cmd_valid(mc_cmd_valid[0]),
    .mc0_cmd_bank(mc_cmd_bank[0]),
    .mc0_cmd_row(mc_cmd_row[0]),
    .mc0_cmd_column(mc_cmd_column[0]),
    .mc0_cmd_tag(mc_cmd_tag[0]),
    .mc0_cmd_credit(mc_cmd_credit[0]),
    .mc0_rd_valid(mc_rd_valid[0]),
    .mc0_rd_beat(mc_rd_beat[0]),
    .mc0_rd_tag(mc_rd_tag[0]),
    .mc0_rd_data(mc_rd_data[0]),
    .mc0_rd_credit(mc_rd_credit[0]),
    .mc0_link_up(mc_link_up[0]),
    .mc0_ctrl_up(mc_ctrl_up[0]),
    .mc1_cmd_valid(mc_cmd_valid[1]),
    .mc1_cmd_bank(mc_cmd_bank[1]),
    .mc1_cmd_row(mc_cmd_row[1]),
    .mc1_cmd_column(mc_cmd_column[1]),
    .mc1_cmd_tag(mc_cmd_tag[1]),
    .mc1_cmd_credit(mc_cmd_credit[1]),
    .mc1_rd_valid(mc_rd_valid[1]),
    .mc1_rd_beat(mc_rd_beat[1]),
    .mc1_rd_tag(mc_rd_tag[1]),
    .mc1_rd_data(mc_rd_data[1]),
    .mc1_rd_credit(mc_rd_credit[1]),
    .mc1_link_up(mc_link_up[1]),
    .mc1_ctrl_up(mc_ctrl_up[1]),
    .mc2_cmd_valid(mc_cmd_valid[2]),
    .mc2_cmd_bank(mc_cmd_bank[2]),
    .mc2_cmd_row(mc_cmd_row[2]),
    .mc2_cmd_column(mc_cmd_column[2]),
    .mc2_cmd_tag(mc_cmd_tag[2]),
    .mc2_cmd_credit(mc_cmd_credit[2]),
    .mc2_rd_valid(mc_rd_valid[2]),
    .mc2_rd_beat(mc_rd_beat[2]),
    .mc2_rd_tag(mc_rd_tag[2]),
    .mc2_rd_data(mc_rd_data[2]),
    .mc2_rd_credit(mc_rd_credit[2]),
    .mc2_link_up(mc_link_up[2]),
    .mc2_ctrl_up(mc_ctrl_up[2]),
    .mc3_cmd_valid(mc_cmd_valid[3]),
    .mc3_cmd_bank(mc_cmd_bank[3]),
    .mc3_cmd_row(mc_cmd_row[3]),
    .mc3_cmd_column(mc_cmd_column[3]),
    .mc3_cmd_tag(mc_cmd_tag[3]),
    .mc3_cmd_credit(mc_cmd_credit[3]),
    .mc3_rd_valid(mc_rd_valid[3]),
    .mc3_rd_beat(mc_rd_beat[3]),
    .mc3_rd_tag(mc_rd_tag[3]),
    .mc3_rd_data(mc_rd_data[3]),
    .mc3_rd_credit(mc_rd_credit[3]),
    .mc3_link_up(mc_link_up[3]),
    .mc3_ctrl_up(mc_ctrl_up[3]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // Controller models and their settings
  logic [4:0]  mc_queue_depth [CHANNELS];
  logic [7:0]  mc_latency [CHANNELS];
  logic [7:0]  mc_jitter [CHANNELS];
  logic [1:0]  mc_credit_delay [CHANNELS];
  logic [3:0]  mc_issue_interval [CHANNELS];
  logic        mc_pause [CHANNELS];
  logic [2:0]  mc_announce_gap [CHANNELS];
  logic        mc_drop_at_beat0 [CHANNELS];
  logic        mc_cut_at_beat0 [CHANNELS];
  logic        mc_drop_before_beat0 [CHANNELS];
  logic        mc_drop_at_beat1 [CHANNELS];
  logic        mc_reset [CHANNELS];
  int unsigned mc_queued [CHANNELS];
  int unsigned mc_in_dram [CHANNELS];
  int unsigned mc_old_reads_dropped [CHANNELS];
  logic        mc_idle [CHANNELS];
  logic        mc_beat_after_drop [CHANNELS];
  int unsigned link_command_credits [CHANNELS];
  int unsigned link_data_credits [CHANNELS];
  int unsigned link_data_credit_pulses [CHANNELS];
  int unsigned link_commands [CHANNELS];
  int unsigned link_bursts [CHANNELS];
  logic        link_error [CHANNELS];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    rdu_mc_model #(.CHANNEL(channel)) u_controller (
      .clk(clk),
      .controller_reset(mc_reset[channel]),
      .seed(seed),
      .queue_depth(mc_queue_depth[channel]),
      .latency(mc_latency[channel]),
      .jitter(mc_jitter[channel]),
      .credit_delay(mc_credit_delay[channel]),
      .issue_interval(mc_issue_interval[channel]),
      .pause(mc_pause[channel]),
      .announce_gap(mc_announce_gap[channel]),
      .drop_at_beat0(mc_drop_at_beat0[channel]),
      .cut_at_beat0(mc_cut_at_beat0[channel]),
      .drop_before_beat0(mc_drop_before_beat0[channel]),
      .drop_at_beat1(mc_drop_at_beat1[channel]),
      .cmd_valid(mc_cmd_valid[channel]),
      .cmd_bank(mc_cmd_bank[channel]),
      .cmd_row(mc_cmd_row[channel]),
      .cmd_column(mc_cmd_column[channel]),
      .cmd_tag(mc_cmd_tag[channel]),
      .cmd_credit(mc_cmd_credit[channel]),
      .rd_valid(mc_rd_valid[channel]),
      .rd_beat(mc_rd_beat[channel]),
      .rd_tag(mc_rd_tag[channel]),
      .rd_data(mc_rd_data[channel]),
      .rd_credit(mc_rd_credit[channel]),
      .link_up(mc_link_up[channel]),
      .ctrl_up(mc_ctrl_up[channel]),
      .queued(mc_queued[channel]),
      .in_dram(mc_in_dram[channel]),
      .old_reads_dropped(mc_old_reads_dropped[channel]),
      .idle(mc_idle[channel]),
      .beat_after_drop(mc_beat_after_drop[channel])
    );

    // The checker is off in each cycle in which the model sends a beat after it has dropped
    // mc_ctrl_up, because it takes any beat after the cycle of the fall as a controller fault. The
    // linkbeat test checks those beats itself.
    rdu_mc_link_checker #(.CHANNEL(channel)) u_link_checker (
      .clk(clk),
      .enable(checks_on && !mc_beat_after_drop[channel]),
      .cmd_valid(mc_cmd_valid[channel]),
      .cmd_bank(mc_cmd_bank[channel]),
      .cmd_column(mc_cmd_column[channel]),
      .cmd_tag(mc_cmd_tag[channel]),
      .cmd_credit(mc_cmd_credit[channel]),
      .rd_valid(mc_rd_valid[channel]),
      .rd_beat(mc_rd_beat[channel]),
      .rd_tag(mc_rd_tag[channel]),
      .rd_credit(mc_rd_credit[channel]),
      .link_up(mc_link_up[channel]),
      .ctrl_up(mc_ctrl_up[channel]),
      .command_credits(link_command_credits[channel]),
      .data_credits(link_data_credits[channel]),
      .data_credit_pulses(link_data_credit_pulses[channel]),
      .commands(link_commands[channel]),
      .bursts(link_bursts[channel]),
      .link_error(link_error[channel])
    );
  end

  // Clients, their traffic and reference models
  typedef enum int {
    TRAFFIC_OFF,
    TRAFFIC_WORKLOAD,
    TRAFFIC_SPREAD,
    TRAFFIC_MIXED,
    TRAFFIC_BANK,
    TRAFFIC_ERRORS
  } traffic_t;

  traffic_t    traffic_mode [CLIENTS];
  int unsigned generated [CLIENTS];
  request_t    directed [CLIENTS][$];
  logic [7:0]  stall_percent [CLIENTS];
  logic [7:0]  stall_max [CLIENTS];
  int unsigned client_backlog [CLIENTS];
  int unsigned expected_beats [CLIENTS];
  int unsigned outstanding [CLIENTS];
  int unsigned max_outstanding [CLIENTS];
  int unsigned beats_checked [CLIENTS];
  int unsigned error_beats [CLIENTS];
  logic [CHANNELS-1:0] waits_on_channel [CLIENTS];

  for (genvar client = 0; client < CLIENTS; client++) begin : g_client
    rdu_axi_client #(.CLIENT(client)) u_client (
      .clk(clk),
      .seed(seed),
      .stall_percent(stall_percent[client]),
      .stall_max(stall_max[client]),
      .arvalid(axi_arvalid[client]),
      .arready(axi_arready[client]),
      .arid(axi_arid[client]),
      .araddr(axi_araddr[client]),
      .arlen(axi_arlen[client]),
      .arsize(axi_arsize[client]),
      .arburst(axi_arburst[client]),
      .rvalid(axi_rvalid[client]),
      .rready(axi_rready[client]),
      .backlog(client_backlog[client])
    );

    rdu_reference_model #(.CLIENT(client)) u_reference (
      .clk(clk),
      .seed(seed),
      .enable(checks_on),
      .flush(flush),
      .reset_window(!rst_n),
      .arvalid(axi_arvalid[client]),
      .arready(axi_arready[client]),
      .arid(axi_arid[client]),
      .araddr(axi_araddr[client]),
      .arlen(axi_arlen[client]),
      .arsize(axi_arsize[client]),
      .arburst(axi_arburst[client]),
      .rvalid(axi_rvalid[client]),
      .rready(axi_rready[client]),
      .rid(axi_rid[client]),
      .rdata(axi_rdata[client]),
      .rresp(axi_rresp[client]),
      .rlast(axi_rlast[client]),
      .pending_beats(expected_beats[client]),
      .outstanding_requests(outstanding[client]),
      .max_outstanding(max_outstanding[client]),
      .beats_checked(beats_checked[client]),
      .error_beats(error_beats[client]),
      .waits_on_channel(waits_on_channel[client])
    );

    // Requests enter at the falling edge, so that the client presents them at the next rising edge
    always @(negedge clk) begin
      while (directed[client].size() > 0) u_client.push(directed[client].pop_front());
      if (traffic_mode[client] != TRAFFIC_OFF && client_backlog[client] < 4)
        u_client.push(next_request(client));
    end
  end

  rdu_reg_host u_host (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .enable(register_checks_on),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .busy(reg_busy)
  );

  // Random numbers of the test sequences
  function automatic int unsigned draw(int unsigned range);
    random_state = next_random(random_state);
    return (range == 0) ? 0 : int'(random_state[63:32] % range);
  endfunction

  function automatic int unsigned draw_between(int unsigned low, int unsigned high);
    return low + draw(high - low + 1);
  endfunction

  // Requests
  logic [14:0] row_counter = 15'h2000;

  function automatic logic [14:0] fresh_row();
    row_counter++;
    return row_counter;
  endfunction

  function automatic request_t read_request(int unsigned channel, int unsigned bank, int unsigned row,
                                            int unsigned column);
    request_t request;
    request.id = 6'(draw(64));
    request.address = {32'(draw(32'hffff_ffff)), 15'(row), 4'(bank), 2'(channel), 5'(column), 6'd0};
    request.length = 8'd1;
    request.size = 3'd5;
    request.burst = 2'b01;
    return request;
  endfunction

  // A request that the block must answer with SLVERR
  function automatic request_t bad_request();
    request_t request;
    int unsigned length;
    request = read_request(draw(4), draw(16), draw(8), draw(32));
    case (draw(4))
      0: begin
        length = draw(16);
        request.length = (draw(24) == 0) ? 8'd255 : ((length == 1) ? 8'd0 : 8'(length));
      end
      1: request.size = 3'(draw(5));
      2: request.burst = (draw(2) == 0) ? 2'b00 : 2'(2 + draw(2));
      default: request.address[5:0] = 6'(1 + draw(63));
    endcase
    if (draw(4) == 0) request.length = 8'(draw(8));
    if (good_request(request)) request.burst = 2'b10;
    return request;
  endfunction

  function automatic request_t next_request(int client);
    int unsigned index;
    index = generated[client];
    generated[client]++;
    case (traffic_mode[client])
      // Own channel for each client, moved on every 64 requests; a new row each time
      TRAFFIC_WORKLOAD:
        return read_request((client + index / 64) % CHANNELS, index % 16, {2'(client), 13'(index)}, draw(32));
      TRAFFIC_SPREAD:
        return read_request(draw(CHANNELS), draw(16), {2'(client), 13'(index)}, draw(32));
      TRAFFIC_MIXED:
        return read_request(draw(CHANNELS), draw(4), draw(3), draw(4));
      TRAFFIC_BANK:
        return read_request(draw(CHANNELS), 5, draw(10), draw(8));
      TRAFFIC_ERRORS:
        return (draw(4) == 0) ? bad_request() : read_request(draw(CHANNELS), draw(4), draw(3), draw(4));
      default:
        return read_request(0, 0, 0, 0);
    endcase
  endfunction

  task automatic push_request(int client, request_t request);
    directed[client].push_back(request);
  endtask

  function automatic void set_traffic(traffic_t mode);
    for (int client = 0; client < CLIENTS; client++) traffic_mode[client] = mode;
  endfunction

  function automatic void set_stalls(int unsigned percent, int unsigned longest);
    for (int client = 0; client < CLIENTS; client++) begin
      stall_percent[client] = 8'(percent);
      stall_max[client] = 8'(longest);
    end
  endfunction

  function automatic void set_controllers(int unsigned depth, int unsigned latency, int unsigned jitter,
                                          int unsigned credit_delay);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      mc_queue_depth[channel] = 5'(depth);
      mc_latency[channel] = 8'(latency);
      mc_jitter[channel] = 8'(jitter);
      mc_credit_delay[channel] = 2'(credit_delay);
    end
  endfunction

  // Port monitors
  typedef struct {
    longint unsigned cycle;
    logic [25:0] line;
    logic [18:0] tag;
  } link_event_t;

  logic            capture = 1'b0;
  link_event_t     command_log [CHANNELS][$];
  link_event_t     landing_log [CHANNELS][$];
  longint unsigned handshake_cycle [CLIENTS];
  int unsigned     good_accepted [CHANNELS];
  int unsigned     command_count [CHANNELS];
  longint unsigned beats_total = 0;
  longint unsigned quiet_cycles = 0;
  int unsigned     main_reset_cycles = 0;
  longint unsigned reset_fall_cycle = 0;
  logic            previous_ctrl_up [CHANNELS];
  logic            previous_cmd_valid [CHANNELS];
  logic            previous_link_up [CHANNELS];
  longint unsigned link_fall_cycle [CHANNELS];
  int unsigned     credit_at_rise [CHANNELS];
  int unsigned     back_to_back_commands [CHANNELS];
  int unsigned     arready_low_while_valid = 0;

  always @(posedge clk) begin
    if (flush) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        good_accepted[channel] = 0;
        command_count[channel] = 0;
      end
    end

    for (int client = 0; client < CLIENTS; client++) begin
      if (axi_arvalid[client] && axi_arready[client]) begin
        request_t request;
        request.address = axi_araddr[client];
        request.length = axi_arlen[client];
        request.size = axi_arsize[client];
        request.burst = axi_arburst[client];
        handshake_cycle[client] = cycle;
        if (good_request(request)) good_accepted[request.address[12:11]]++;
      end
      if (axi_arvalid[client] && !axi_arready[client] && rst_n) arready_low_while_valid++;
      if (axi_rvalid[client] && axi_rready[client]) beats_total++;
    end

    for (int channel = 0; channel < CHANNELS; channel++) begin
      link_event_t event_record;
      event_record.cycle = cycle;
      if (mc_ctrl_up[channel] && !previous_ctrl_up[channel] && mc_cmd_credit[channel]) credit_at_rise[channel]++;
      if (mc_cmd_valid[channel] && previous_cmd_valid[channel]) back_to_back_commands[channel]++;
      if (!mc_link_up[channel] && previous_link_up[channel]) link_fall_cycle[channel] = cycle;
      previous_link_up[channel] = mc_link_up[channel];
      previous_ctrl_up[channel] = mc_ctrl_up[channel];
      previous_cmd_valid[channel] = mc_cmd_valid[channel];
      if (mc_cmd_valid[channel]) begin
        command_count[channel]++;
        event_record.line = line_address(mc_cmd_row[channel], mc_cmd_bank[channel], 2'(channel),
                                         mc_cmd_column[channel]);
        event_record.tag = mc_cmd_tag[channel];
        if (capture) command_log[channel].push_back(event_record);
      end
      if (mc_rd_valid[channel] && !mc_rd_beat[channel] && capture) begin
        event_record.line = '0;
        event_record.tag = mc_rd_tag[channel];
        landing_log[channel].push_back(event_record);
      end
    end

    if (!rst_n) main_reset_cycles++;
    else main_reset_cycles = 0;
    if (main_reset_cycles == 1) reset_fall_cycle = cycle;

    // mc_link_up is a partition flop behind the two-flop synchronizer and the partition's register
    if (checks_on && main_reset_cycles > 6) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (mc_link_up[channel]) fail($sformatf("mc%0d_link_up high in reset", channel));
      end
    end
  end

  // Data credit of an isolated burst with one waiter: 7 or 8 cycles after its beat 0 on mc_rd_*
  logic            credit_timing = 1'b0;
  logic            credit_due [CHANNELS];
  longint unsigned beat0_cycle [CHANNELS];

  always @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (!credit_timing || !rst_n) begin
        credit_due[channel] = 1'b0;
      end else if (mc_rd_valid[channel] && !mc_rd_beat[channel]) begin
        if (credit_due[channel]) fail($sformatf("credit timing: mc%0d burst before the last one's credit", channel));
        credit_due[channel] = 1'b1;
        beat0_cycle[channel] = cycle;
      end else if (credit_due[channel] && mc_rd_credit[channel]) begin
        if (cycle - beat0_cycle[channel] < 7 || cycle - beat0_cycle[channel] > 8)
          fail($sformatf("credit timing: mc%0d data credit %0d cycles after beat 0, expected 7 or 8", channel,
                         cycle - beat0_cycle[channel]));
        credit_due[channel] = 1'b0;
      end else if (credit_due[channel] && cycle - beat0_cycle[channel] > 8) begin
        fail($sformatf("credit timing: mc%0d no data credit within 8 cycles of beat 0", channel));
        credit_due[channel] = 1'b0;
      end
    end
  end

  // Link drops: the cycle of each fall of mc_ctrl_up while mc_link_up is high, and the beats on
  // mc_rd_* during a drop trial
  typedef struct {
    longint unsigned cycle;
    logic beat;
    logic [18:0] tag;
  } beat_event_t;

  logic            ctrl_up_before_drop [CHANNELS] = '{default: 1'b0};
  logic            drop_watch = 1'b0;
  longint unsigned drop_fall_cycle [CHANNELS];
  beat_event_t     drop_beat_log [CHANNELS][$];

  always @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (mc_link_up[channel] && ctrl_up_before_drop[channel] && !mc_ctrl_up[channel])
        drop_fall_cycle[channel] = cycle;
      ctrl_up_before_drop[channel] = mc_ctrl_up[channel];
      if (drop_watch && mc_rd_valid[channel]) begin
        beat_event_t beat_event;
        beat_event.cycle = cycle;
        beat_event.beat = mc_rd_beat[channel];
        beat_event.tag = mc_rd_tag[channel];
        drop_beat_log[channel].push_back(beat_event);
      end
    end
  end

  // No client port takes a transfer in a clk cycle that begins with rst_n low at the pin
  always @(negedge clk) begin
    if (checks_on && main_reset_cycles > 0) begin
      for (int client = 0; client < CLIENTS; client++) begin
        if (axi_arready[client])
          fail($sformatf("axi%0d_arready high %0d clk edges into rst_n", client, main_reset_cycles));
        if (axi_rvalid[client])
          fail($sformatf("axi%0d_rvalid high %0d clk edges into rst_n", client, main_reset_cycles));
      end
    end
  end

  // Watchdogs
  longint unsigned watchdog_cycles = 400000;

  always @(posedge clk) begin
    int unsigned pending;
    logic beat_now;
    pending = 0;
    beat_now = 1'b0;
    for (int client = 0; client < CLIENTS; client++) begin
      pending += expected_beats[client];
      if (axi_rvalid[client] && axi_rready[client]) beat_now = 1'b1;
    end
    if (pending == 0 || beat_now || hang_allowed || !rst_n) quiet_cycles = 0;
    else quiet_cycles++;
    if (quiet_cycles > 6000) begin
      fail($sformatf("no R beat for %0d cycles with %0d beats outstanding", quiet_cycles, pending));
      finish_run();
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going at cycle %0d", cycle));
      finish_run();
    end
    if (error_count >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  end

  initial begin
    #3ms;
    $display("BENCH FAIL: watchdog at %0t", $time);
    $finish;
  end

  // Sequencing helpers
  task automatic wait_cycles(int unsigned cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_reg_cycles(int unsigned cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  // Place the next reset edge away from the clk edges
  task automatic reset_phase();
    @(posedge clk);
    #(clk_period * (0.1 + 0.8 * real'(draw(1000)) / 1000.0));
  endtask

  // rst_n alone for a number of clk cycles; the expected beats of the old requests go with it
  task automatic main_reset(int unsigned cycles);
    rst_n = 1'b0;
    #(clk_period * cycles);
    rst_n = 1'b1;
    flush = 1'b1;
    @(posedge clk);
    #(clk_period * 0.25);
    flush = 1'b0;
  endtask

  task automatic register_reset(int unsigned cycles);
    register_checks_on = 1'b1;
    reg_rst_n = 1'b0;
    #(10.0 * cycles);
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_links_up();
    int unsigned waited;
    bit up;
    waited = 0;
    do begin
      @(posedge clk);
      up = 1'b1;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (!(mc_ctrl_up[channel] && link_data_credit_pulses[channel] >= LANDING_CREDITS)) up = 1'b0;
      end
      waited++;
    end while (!up && waited < 5000);
    if (!up) fail("the controller links did not come up");
  endtask

  task automatic wait_config();
    wait_reg_cycles(CONFIG_SETTLE_REG_CYCLES);
  endtask

  function automatic void command_log_clear();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      command_log[channel].delete();
      landing_log[channel].delete();
    end
  endfunction

  // Power-up: resets at their minimum lengths, controllers released with the block
  task automatic start_up();
    for (int channel = 0; channel < CHANNELS; channel++) mc_reset[channel] = 1'b1;
    wait_cycles(3);
    fork
      begin
        reset_phase();
        rst_n = 1'b0;
        #(clk_period * MAIN_RESET_CYCLES);
        rst_n = 1'b1;
        checks_on = 1'b1;

        // From a random start the controller ports can show a command before the reset has
        // reached the partitions, so the port counts start again here, as after main_reset
        flush = 1'b1;
        @(posedge clk);
        #(clk_period * 0.25);
        flush = 1'b0;
      end
      begin
        @(posedge reg_clk);
        #2.5;
        reg_rst_n = 1'b0;
        #(10.0 * REGISTER_RESET_CYCLES);
        reg_rst_n = 1'b1;
        register_checks_on = 1'b1;
      end
    join
    @(negedge clk);
    for (int channel = 0; channel < CHANNELS; channel++) mc_reset[channel] = 1'b0;
    wait_links_up();
  endtask

  // All requests answered
  task automatic drain(int unsigned limit = 20000);
    int unsigned waited;
    int unsigned pending;
    waited = 0;
    do begin
      @(posedge clk);
      pending = 0;
      for (int client = 0; client < CLIENTS; client++) begin
        pending += expected_beats[client] + client_backlog[client] + directed[client].size();
        pending += int'(traffic_mode[client] != TRAFFIC_OFF);
      end
      waited++;
    end while (pending != 0 && waited < limit);
    if (pending != 0) begin
      for (int client = 0; client < CLIENTS; client++)
        $display("client %0d: %0d beats expected, %0d requests waiting", client, expected_beats[client],
                 client_backlog[client]);
      fail($sformatf("%0d beats or requests still pending after %0d cycles", pending, limit));
    end
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    for (int client = 0; client < CLIENTS; client++)
      $display("client %0d: %0d beats checked, most requests outstanding %0d", client, beats_checked[client],
               max_outstanding[client]);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // Register access
  logic [3:0] control_value = 4'd8;

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    logic completed;
    u_host.access(1'b0, address, 32'd0, data, completed);
    if (!completed) fail($sformatf("register read of 0x%02h abandoned", address));
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    logic completed;
    u_host.access(1'b1, address, data, ignored, completed);
    if (!completed) fail($sformatf("register write of 0x%02h abandoned", address));
    if (address == ADDRESS_CONTROL) control_value = data[3:0];
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string label);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", label, address, data,
                     expected, mask));
  endtask

  // Counters against the requests and commands seen at the ports since the last rst_n
  task automatic check_counters(string label);
    logic [31:0] arrivals;
    logic [31:0] attaches;
    logic [31:0] issued;
    drain();
    wait_cycles(20);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_register(8'(8'h10 + 16 * channel), arrivals);
      read_register(8'(8'h14 + 16 * channel), attaches);
      read_register(8'(8'h18 + 16 * channel), issued);
      $display("%s: partition %0d arrivals %0d attaches %0d issued %0d", label, channel, arrivals, attaches,
               issued);
      if (arrivals != good_accepted[channel])
        fail($sformatf("%s: ARRIVALS_%0d is %0d, %0d requests went to partition %0d", label, channel, arrivals,
                       good_accepted[channel], channel));
      if (issued != command_count[channel])
        fail($sformatf("%s: ISSUED_%0d is %0d, %0d commands at mc%0d", label, channel, issued,
                       command_count[channel], channel));
      if (attaches + issued != arrivals)
        fail($sformatf("%s: partition %0d attaches %0d plus issued %0d differ from arrivals %0d", label, channel,
                       attaches, issued, arrivals));

      // With every burst landed and sent, the whole landing buffer is back with the controller
      if (mc_link_up[channel] && mc_ctrl_up[channel] && !link_error[channel] &&
          link_data_credits[channel] != LANDING_CREDITS)
        fail($sformatf("%s: mc%0d holds %0d data credits when idle, expected %0d", label, channel,
                       link_data_credits[channel], LANDING_CREDITS));
    end
  endtask

  // DRAIN_CAP seen at mc0: the controller queue is filled and held, two rows of PROBE_LENGTH
  // requests build up behind it, and the runs of one row in the command stream are measured.
  task automatic drain_cap_probe(int unsigned drain_cap);
    int unsigned expected_run;
    int unsigned fillers;
    int unsigned base;
    int unsigned waited;
    int unsigned run;
    int unsigned longest;
    logic [14:0] row_a;
    logic [14:0] row_b;
    logic [14:0] row_c;
    expected_run = (drain_cap == 0) ? 1 : ((drain_cap > PROBE_LENGTH) ? PROBE_LENGTH : drain_cap);
    fillers = mc_queue_depth[0];
    row_a = fresh_row();
    row_b = fresh_row();
    row_c = fresh_row();
    drain();
    waited = 0;
    while (!mc_idle[0] && waited < 2000) begin
      @(posedge clk);
      waited++;
    end

    @(negedge clk);
    mc_pause[0] = 1'b1;
    base = command_count[0];
    for (int index = 0; index < fillers; index++) push_request(0, read_request(0, 0, row_c, index));
    waited = 0;
    while (command_count[0] < base + fillers && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    for (int index = 0; index < PROBE_LENGTH; index++) begin
      push_request(0, read_request(0, 1, row_a, index));
      push_request(0, read_request(0, 2, row_b, index));
    end
    wait_cycles(2 * 2 * PROBE_LENGTH + 40);

    command_log[0].delete();
    capture = 1'b1;
    @(negedge clk);
    mc_pause[0] = 1'b0;
    waited = 0;
    while (command_log[0].size() < 2 * PROBE_LENGTH && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    capture = 1'b0;

    // Exact order: runs of the cap from each row in turn, and the columns of a row in their order of
    // arrival. The first row and the length of the first run continue the arbiter's state from
    // earlier traffic, which the ports do not show, so they are taken from the log and the first run
    // may be shorter than the cap.
    begin
      int unsigned left [2];
      int unsigned next_column [2];
      int unsigned row_index;
      int unsigned position;
      int unsigned first_run;
      left[0] = PROBE_LENGTH;
      left[1] = PROBE_LENGTH;
      next_column[0] = 0;
      next_column[1] = 0;
      row_index = (command_log[0].size() > 0 && command_log[0][0].line[25:11] == row_b) ? 1 : 0;
      position = 0;
      first_run = 0;
      while (first_run < command_log[0].size() && first_run < expected_run &&
             command_log[0][first_run].line[25:11] == command_log[0][0].line[25:11]) first_run++;
      while (left[0] + left[1] > 0 && position < command_log[0].size()) begin
        int unsigned run_length;
        run_length = (position == 0) ? first_run : expected_run;
        for (int taken = 0; taken < int'(run_length) && left[row_index] > 0; taken++) begin
          logic [25:0] line;
          line = line_address((row_index == 0) ? row_a : row_b, 4'(1 + row_index), 2'd0, 5'(next_column[row_index]));
          if (position < command_log[0].size() && command_log[0][position].line != line) begin
            fail($sformatf("DRAIN_CAP %0d: command %0d is for line 0x%07h, expected 0x%07h", drain_cap, position,
                           command_log[0][position].line, line));
            position = command_log[0].size();
          end
          position++;
          next_column[row_index]++;
          left[row_index]--;
        end
        if (left[1 - row_index] > 0) row_index = 1 - row_index;
      end
    end

    run = 0;
    longest = 0;
    for (int index = 0; index < command_log[0].size(); index++) begin
      if (index > 0 && command_log[0][index].line[25:11] == command_log[0][index - 1].line[25:11]) run++;
      else run = 1;
      if (run > longest) longest = run;
    end
    if (command_log[0].size() != 2 * PROBE_LENGTH)
      fail($sformatf("DRAIN_CAP probe: %0d commands, expected %0d", command_log[0].size(), 2 * PROBE_LENGTH));
    else if (longest != expected_run)
      fail($sformatf("DRAIN_CAP %0d: longest run of one row is %0d commands, expected %0d", drain_cap, longest,
                     expected_run));
    else
      $display("DRAIN_CAP %0d: longest run of one row %0d", drain_cap, longest);
    drain();
  endtask

  // Throughput over a window of steady traffic
  task automatic measure_throughput(int unsigned warm_up, int unsigned window, output real figure,
                                    output real start_ns, output real end_ns);
    longint unsigned window_start;
    longint unsigned beats_start;
    wait_cycles(warm_up);
    window_start = cycle;
    beats_start = beats_total;
    start_ns = $realtime;
    wait_cycles(window);
    end_ns = $realtime;
    figure = real'(beats_total - beats_start) / real'(cycle - window_start);
  endtask

  // Power virus: every client at full rate on its own channel, a new row for every request
  task automatic test_workload();
    real figure;
    real start_ns;
    real end_ns;
    logic [31:0] attaches;
    set_controllers(16, 20, 8, 3);
    start_up();
    set_traffic(TRAFFIC_WORKLOAD);
    measure_throughput(500, 2000, figure, start_ns, end_ns);
    $display("FIGURE read_beats_per_cycle %0.3f", figure);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    set_traffic(TRAFFIC_OFF);
    check_counters("workload");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_register(8'(8'h14 + 16 * channel), attaches);
      if (attaches != 0) fail($sformatf("workload: %0d attaches in partition %0d", attaches, channel));
    end
  endtask

  // Uncontended misses: cycles from the ingress register to the command at mc_cmd_*
  task automatic test_latency();
    int unsigned worst;
    logic [1:0] seen [CHANNELS];
    int unsigned latency;
    int unsigned waited;
    int unsigned channel;
    int unsigned client;
    request_t request;
    set_controllers(16, 20, 0, 1);
    start_up();
    wait_cycles(100);
    credit_timing = 1'b1;
    worst = 0;
    for (int channel = 0; channel < CHANNELS; channel++) seen[channel] = 2'b00;
    for (int trial = 0; trial < 16; trial++) begin
      channel = trial % CHANNELS;
      client = (trial / 2) % CLIENTS;
      request = read_request(channel, (trial + 2) % 16, fresh_row(), trial);
      command_log[channel].delete();
      capture = 1'b1;

      // Each channel gets both cycle parities, so both slot phases
      @(posedge clk);
      if (cycle[0] != 1'((trial / CHANNELS) % 2)) @(posedge clk);
      push_request(client, request);
      waited = 0;
      while (command_log[channel].size() == 0 && waited < 500) begin
        @(posedge clk);
        waited++;
      end
      capture = 1'b0;
      if (command_log[channel].size() == 0) begin
        fail($sformatf("latency trial %0d: no command at mc%0d", trial, channel));
      end else begin
        if (command_log[channel][0].line != request.address[31:6])
          fail($sformatf("latency trial %0d: command for line 0x%07h, request was 0x%07h", trial,
                         command_log[channel][0].line, request.address[31:6]));
        // The request sits in the ingress register in the cycle after its handshake (cycle 0)
        latency = int'(command_log[channel][0].cycle - handshake_cycle[client]) - 1;
        $display("miss latency, client %0d to mc%0d: %0d cycles", client, channel, latency);
        if (latency > worst) worst = latency;
        if (latency == 8 || latency == 9) seen[channel][latency - 8] = 1'b1;
        if (latency < 8 || latency > 9)
          fail($sformatf("latency trial %0d: uncontended miss took %0d cycles, expected 8 or 9", trial, latency));
      end
      drain();
      wait_cycles(20);
    end
    for (int channel = 0; channel < CHANNELS; channel++)
      if (seen[channel] != 2'b11)
        fail($sformatf("latency: mc%0d did not see both 8 and 9 cycles (both slot phases)", channel));
    credit_timing = 1'b0;
    $display("FIGURE miss_latency_cycles %0d", worst);

    // The first burst after rst_n, landing in either slot phase (controller latency 21 and 20)
    for (int variant = 0; variant < 2; variant++) begin
      for (int channel = 0; channel < CHANNELS; channel++) mc_latency[channel] = 8'(21 - variant);
      reset_phase();
      main_reset(MAIN_RESET_CYCLES);
      wait_links_up();
      wait_cycles(20);
      credit_timing = 1'b1;
      for (int channel = 0; channel < CHANNELS; channel++)
        push_request(channel, read_request(channel, 5, fresh_row(), 3));
      drain();
      wait_cycles(10);
      credit_timing = 1'b0;
    end
  endtask

  // Random spread over the channels, then attach-heavy traffic, then new rows on reused records
  task automatic test_random();
    real figure;
    real start_ns;
    real end_ns;
    set_controllers(16, 20, 12, 2);
    start_up();
    set_traffic(TRAFFIC_SPREAD);
    measure_throughput(500, 2000, figure, start_ns, end_ns);
    $display("FIGURE random_beats_per_cycle %0.3f", figure);
    set_traffic(TRAFFIC_MIXED);
    set_stalls(20, 5);
    wait_cycles(2500);
    set_traffic(TRAFFIC_OFF);
    drain();
    set_stalls(0, 0);
    set_traffic(TRAFFIC_SPREAD);
    wait_cycles(1200);
    set_traffic(TRAFFIC_OFF);
    check_counters("random");
  endtask

  // Same line from every client in one cycle
  task automatic storm(int unsigned channel, int unsigned bank, logic [14:0] row, int unsigned column);
    request_t request;
    request = read_request(channel, bank, row, column);
    for (int client = 0; client < CLIENTS; client++) begin
      request.id = 6'(draw(64));
      push_request(client, request);
    end
  endtask

  // Reads B and C of a line at each offset around the landing of beat 0 of read A's burst
  task automatic landing_sweep();
    longint signed landing_delay;
    bit seen [int];
    landing_delay = 0;
    for (int trial = -1; trial < 20; trial++) begin
      request_t request;
      int unsigned channel;
      int unsigned commands_for_line;
      longint unsigned landing_cycle;
      longint signed relative;
      int offset;
      channel = (trial + 4) % CHANNELS;
      request = read_request(channel, draw(16), fresh_row(), draw(32));
      command_log_clear();
      capture = 1'b1;
      @(negedge clk);
      push_request(0, request);

      // Trial -1 measures the cycles from the handshake of A to its beat 0
      if (trial >= 0) begin
        offset = int'(landing_delay) + trial - 14;
        repeat (offset) @(negedge clk);
        request.id = 6'(draw(64));
        push_request(1, request);
        repeat (4) @(negedge clk);
        request.id = 6'(draw(64));
        push_request(2, request);
      end
      drain();
      capture = 1'b0;

      commands_for_line = 0;
      landing_cycle = 0;
      foreach (command_log[channel][index]) begin
        if (command_log[channel][index].line == request.address[31:6]) begin
          if (commands_for_line == 0) begin
            foreach (landing_log[channel][beat])
              if (landing_cycle == 0 && landing_log[channel][beat].tag == command_log[channel][index].tag)
                landing_cycle = landing_log[channel][beat].cycle;
          end
          commands_for_line++;
        end
      end
      if (landing_cycle == 0) begin
        fail($sformatf("landing sweep trial %0d: no burst for the line", trial));
        continue;
      end
      if (trial < 0) begin
        landing_delay = longint'(landing_cycle) - longint'(handshake_cycle[0]);
        continue;
      end
      relative = longint'(handshake_cycle[1]) - longint'(landing_cycle);
      seen[int'(relative)] = 1'b1;
      if (commands_for_line > 2)
        fail($sformatf("landing sweep: second read %0d cycles from beat 0 of the first, %0d commands for the line",
                       relative, commands_for_line));
      if (relative > 0 && commands_for_line != 2)
        fail($sformatf("landing sweep: second read %0d cycles after beat 0 landed, %0d commands", relative,
                       commands_for_line));
    end
    for (int relative = -12; relative <= 4; relative++)
      if (!seen.exists(relative)) fail($sformatf("landing sweep: no second read %0d cycles from beat 0", relative));
  endtask

  // Every client fills its 32 reorder slots with reads of one partition while its controller is
  // held, so the waiter records run short and arrivals wait at the partition's input. Position p of
  // the line list is read by client p % 4, and line n is column n / 48 of bank n % 16 in row
  // n / 16 % 3 of the round's three rows, so 128 distinct lines fill every row slot.
  task automatic held_round(int unsigned channel, string label, int unsigned lines [128]);
    logic [14:0] rows [3];
    logic [31:0] arrivals_before;
    logic [31:0] attaches_before;
    logic [31:0] issued_before;
    logic [31:0] value;
    int unsigned base;
    bit used [int unsigned];
    int unsigned expected_commands;
    int unsigned held_commands;
    for (int index = 0; index < 3; index++) rows[index] = fresh_row();
    for (int position = 0; position < 128; position++) used[lines[position]] = 1'b1;
    expected_commands = used.num();
    held_commands = (expected_commands < int'(mc_queue_depth[channel])) ? expected_commands : mc_queue_depth[channel];
    drain();
    read_register(8'(8'h10 + 16 * channel), arrivals_before);
    read_register(8'(8'h14 + 16 * channel), attaches_before);
    read_register(8'(8'h18 + 16 * channel), issued_before);
    @(negedge clk);
    mc_pause[channel] = 1'b1;
    base = command_count[channel];
    for (int index = 0; index < 32; index++) begin
      for (int client = 0; client < CLIENTS; client++) begin
        int unsigned line;
        line = lines[index * CLIENTS + client];
        push_request(client, read_request(channel, line % 16, rows[(line / 16) % 3], line / 48));
      end
    end
    wait_cycles(600);
    read_register(8'(8'h10 + 16 * channel), value);
    // The 256 waiter records cover 128 enqueues, so every read must reach the partition
    if (value != arrivals_before + 128)
      fail($sformatf("%s: partition %0d took %0d reads with its controller held, expected 128", label, channel,
                     value - arrivals_before));
    if (command_count[channel] != base + held_commands)
      fail($sformatf("%s: %0d commands at mc%0d under a held queue of %0d", label, command_count[channel] - base,
                     channel, mc_queue_depth[channel]));
    @(negedge clk);
    mc_pause[channel] = 1'b0;
    drain();
    wait_cycles(20);
    read_register(8'(8'h14 + 16 * channel), value);
    if (value != attaches_before + 128 - expected_commands)
      fail($sformatf("%s on partition %0d: %0d attaches, expected %0d", label, channel, value - attaches_before,
                     128 - expected_commands));
    read_register(8'(8'h18 + 16 * channel), value);
    if (value != issued_before + expected_commands)
      fail($sformatf("%s on partition %0d: %0d commands, expected %0d", label, channel, value - issued_before,
                     expected_commands));
  endtask

  // The first round reads 128 distinct lines over three rows of every bank, so every row slot holds
  // two or three pending bursts. The second round reads 32 lines from every client, on the records
  // that the first round freed in landing order. Rounds 2 and 3 mix one to several reads per line in
  // a random order, so a burst's records are spread among those of other bursts and come back in
  // another order.
  task automatic exhaust_records(int unsigned channel);
    for (int round = 0; round < 4; round++) begin
      int unsigned lines [128];
      for (int position = 0; position < 128; position++) begin
        if (round == 0) lines[position] = position;
        else if (round == 1) lines[position] = position / 4;
        else lines[position] = draw(96);
      end
      held_round(channel, $sformatf("records round %0d", round), lines);
    end
  endtask

  // Exact attach boundary: a second read of a line at each cycle across the landing of the first
  // read's burst, on every partition and with beat 0 in either slot phase
  task automatic attach_boundary();
    int unsigned in_landing_cycle;
    in_landing_cycle = 0;
    for (int variant = 0; variant < 2 * CHANNELS; variant++) begin
      int unsigned channel;
      channel = variant % CHANNELS;
      mc_latency[channel] = 8'(24 + variant / CHANNELS);
      for (int offset = 20; offset < 32; offset++) begin
        request_t request;
        int unsigned commands_for_line;
        longint unsigned issue_cycle;
        longint unsigned landing_cycle;
        longint unsigned compare_cycle;
        bit expect_attach;
        request = read_request(channel, draw(16), fresh_row(), draw(32));
        command_log[channel].delete();
        landing_log[channel].delete();
        capture = 1'b1;
        @(negedge clk);
        push_request(0, request);
        repeat (offset + 1) @(negedge clk);
        request.id = 6'(draw(64));
        push_request(1, request);
        drain();
        capture = 1'b0;

        commands_for_line = 0;
        issue_cycle = 0;
        landing_cycle = 0;
        foreach (command_log[channel][index]) begin
          if (command_log[channel][index].line == request.address[31:6]) begin
            if (commands_for_line == 0) begin
              issue_cycle = command_log[channel][index].cycle;
              foreach (landing_log[channel][beat])
                if (landing_cycle == 0 && landing_log[channel][beat].tag == command_log[channel][index].tag)
                  landing_cycle = landing_log[channel][beat].cycle;
            end
            commands_for_line++;
          end
        end
        if (landing_cycle == 0 || commands_for_line == 0 || commands_for_line > 2) begin
          fail($sformatf("attach boundary mc%0d offset %0d: %0d commands for the line", channel, offset,
                         commands_for_line));
          continue;
        end

        // The first read's fast-path command comes 5 cycles after its A0, which gives the phase. The
        // second read reaches the partition 4 cycles after its handshake, runs A0 in the next phase 1
        // cycle and decides in A0 + 3. It attaches only when that is before the landing cycle, which
        // follows beat 0 on mc_rd_* by one.
        compare_cycle = handshake_cycle[1] + 4;
        if ((compare_cycle - (issue_cycle - 5)) % 2 != 0) compare_cycle++;
        expect_attach = (compare_cycle + 3 <= landing_cycle);
        if (compare_cycle + 3 == landing_cycle + 1) in_landing_cycle++;
        if (expect_attach != (commands_for_line == 1))
          fail($sformatf("attach boundary mc%0d offset %0d: decision %0d cycles from beat 0 %s, expected %s",
                         channel, offset, longint'(compare_cycle + 3) - longint'(landing_cycle),
                         (commands_for_line == 1) ? "attached" : "enqueued", expect_attach ? "attach" : "enqueue"));
      end
      mc_latency[channel] = 8'd24;
    end
    $display("attach boundary: %0d second reads decided in the landing cycle", in_landing_cycle);
    if (in_landing_cycle == 0) fail("attach boundary: no second read decided in the landing cycle");
  endtask

  task automatic test_attach();
    logic [31:0] attaches_before [CHANNELS];
    logic [31:0] issued_before [CHANNELS];
    logic [31:0] value;
    int unsigned attached_latest;
    int unsigned fresh_earliest;
    bit seen_fresh;
    set_controllers(16, 24, 0, 1);
    start_up();

    // Storms: one line, and four lines of one row, from all clients at once
    for (int index = 0; index < 40; index++) begin
      logic [14:0] row;
      int unsigned channel;
      int unsigned bank;
      @(negedge clk);
      row = (draw(2) == 0) ? fresh_row() : 15'(draw(4));
      channel = draw(CHANNELS);
      bank = draw(16);
      if (index % 3 == 2) begin
        for (int column = 0; column < 4; column++) storm(channel, bank, row, (column * 5 + index) % 32);
      end else begin
        storm(channel, bank, row, draw(32));
      end
      wait_cycles(draw(24));
    end
    drain();

    // Held controllers: each storm must give one command and three attaches
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_register(8'(8'h14 + 16 * channel), attaches_before[channel]);
      read_register(8'(8'h18 + 16 * channel), issued_before[channel]);
    end
    // Released together with rready stalls, the four partitions compete for every client, so their
    // return links stall while each burst has three waiters to walk
    @(negedge clk);
    for (int channel = 0; channel < CHANNELS; channel++) mc_pause[channel] = 1'b1;
    for (int line = 0; line < 4; line++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        @(negedge clk);
        storm(channel, 7 + line, fresh_row(), 9);
      end
    end
    wait_cycles(80);
    set_stalls(30, 10);
    @(negedge clk);
    for (int channel = 0; channel < CHANNELS; channel++) mc_pause[channel] = 1'b0;
    drain();
    set_stalls(0, 0);
    wait_cycles(20);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_register(8'(8'h14 + 16 * channel), value);
      if (value != attaches_before[channel] + 12)
        fail($sformatf("held storms on partition %0d: %0d attaches, expected 12", channel,
                       value - attaches_before[channel]));
      read_register(8'(8'h18 + 16 * channel), value);
      if (value != issued_before[channel] + 4)
        fail($sformatf("held storms on partition %0d: %0d commands, expected 4", channel,
                       value - issued_before[channel]));
    end

    // Two reads of one line into an idle partition, in one cycle or one cycle apart, controllers held
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_register(8'(8'h14 + 16 * channel), attaches_before[channel]);
      read_register(8'(8'h18 + 16 * channel), issued_before[channel]);
    end
    @(negedge clk);
    for (int channel = 0; channel < CHANNELS; channel++) mc_pause[channel] = 1'b1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      request_t request;
      request = read_request(channel, 3, fresh_row(), 17);
      @(negedge clk);
      push_request(0, request);
      if (channel % 2 == 1) @(negedge clk);
      request.id = 6'(draw(64));
      push_request(1, request);
      wait_cycles(30);
    end
    @(negedge clk);
    for (int channel = 0; channel < CHANNELS; channel++) mc_pause[channel] = 1'b0;
    drain();
    wait_cycles(20);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_register(8'(8'h14 + 16 * channel), value);
      if (value != attaches_before[channel] + 1)
        fail($sformatf("pair on partition %0d: %0d attaches, expected 1", channel, value - attaches_before[channel]));
      read_register(8'(8'h18 + 16 * channel), value);
      if (value != issued_before[channel] + 1)
        fail($sformatf("pair on partition %0d: %0d commands, expected 1", channel, value - issued_before[channel]));
    end

    // A second request to a line at every offset across the issue and the landing of its burst
    attached_latest = 0;
    fresh_earliest = 0;
    seen_fresh = 1'b0;
    for (int offset = 0; offset < 56; offset++) begin
      request_t request;
      int unsigned channel;
      int unsigned commands_for_line;
      longint unsigned issue_cycle;
      longint unsigned landing_cycle;
      longint signed relative;
      channel = offset % CHANNELS;
      request = read_request(channel, draw(16), fresh_row(), draw(32));
      command_log[channel].delete();
      landing_log[channel].delete();
      capture = 1'b1;
      @(negedge clk);
      push_request(0, request);
      repeat (offset + 1) @(negedge clk);
      request.id = 6'(draw(64));
      push_request(1, request);
      drain();
      capture = 1'b0;

      commands_for_line = 0;
      issue_cycle = 0;
      landing_cycle = 0;
      foreach (command_log[channel][index]) begin
        if (command_log[channel][index].line == request.address[31:6]) begin
          if (commands_for_line == 0) begin
            issue_cycle = command_log[channel][index].cycle;
            foreach (landing_log[channel][beat]) begin
              if (landing_cycle == 0 && landing_log[channel][beat].tag == command_log[channel][index].tag &&
                  landing_log[channel][beat].cycle > issue_cycle)
                landing_cycle = landing_log[channel][beat].cycle;
            end
          end
          commands_for_line++;
        end
      end
      if (commands_for_line == 0 || commands_for_line > 2 || landing_cycle == 0) begin
        fail($sformatf("attach sweep offset %0d: %0d commands for the line", offset, commands_for_line));
        continue;
      end
      relative = longint'(handshake_cycle[1]) - longint'(landing_cycle);
      if (handshake_cycle[1] < issue_cycle && commands_for_line != 1)
        fail($sformatf("attach sweep offset %0d: request accepted %0d cycles before the burst issued did not attach",
                       offset, issue_cycle - handshake_cycle[1]));
      if (handshake_cycle[1] > landing_cycle && commands_for_line != 2)
        fail($sformatf("attach sweep offset %0d: request accepted %0d cycles after beat 0 landed attached",
                       offset, relative));

      if (commands_for_line == 1) begin
        if (seen_fresh) fail($sformatf("attach sweep offset %0d: attached after a smaller offset did not", offset));
        attached_latest = offset;
      end else if (!seen_fresh) begin
        seen_fresh = 1'b1;
        fresh_earliest = offset;
        $display("attach sweep: second request attaches up to %0d cycles after the first, %0d cycles before beat 0 lands",
                 attached_latest, landing_cycle - handshake_cycle[1] + 1);
      end
    end
    if (!seen_fresh) fail("attach sweep never passed the landing of the first burst");

    // Around the landing of beat 0: a second read in each cycle, and a third one four cycles
    // later. A second read that enqueues must leave its burst attachable for the third.
    landing_sweep();
    attach_boundary();
    for (int channel = 0; channel < CHANNELS; channel++) exhaust_records(channel);
    check_counters("attach");
  endtask

  // Held rounds on partition 0 under a controller queue of one, which push both free lists to their
  // upper ends. 128 distinct lines leave 127 bursts pending, so more than 170 burst entries are in
  // use. Each later round reads some distinct lines and then one more line many times, so the
  // attaches to that line write waiter records near the top of the list.
  task automatic test_records();
    int unsigned lines [128];
    set_controllers(1, 24, 0, 1);
    start_up();
    for (int position = 0; position < 128; position++) lines[position] = position;
    held_round(0, "distinct lines", lines);
    foreach (RECORD_ROUND_LINES[round]) begin
      int unsigned distinct;
      distinct = RECORD_ROUND_LINES[round];
      for (int position = 0; position < 128; position++) lines[position] = (position < distinct) ? position : distinct;
      held_round(0, $sformatf("%0d lines then one line", distinct), lines);
    end
    check_counters("records");
  endtask

  task automatic pinning_sweep();
    longint signed landing_delay;
    bit seen [int];
    landing_delay = 0;
    for (int trial = -1; trial < 16; trial++) begin
      logic [14:0] rows [5];
      longint unsigned landing_cycle;
      for (int index = 0; index < 5; index++) rows[index] = fresh_row();
      command_log_clear();
      capture = 1'b1;
      @(negedge clk);
      push_request(0, read_request(0, 11, rows[0], 0));
      repeat (2) @(negedge clk);
      push_request(0, read_request(0, 11, rows[0], 1));
      if (trial >= 0) begin
        repeat (int'(landing_delay) + trial - 10) @(negedge clk);
        for (int index = 1; index < 5; index++) push_request(index % CLIENTS, read_request(0, 11, rows[index], 0));
      end
      drain();
      capture = 1'b0;

      landing_cycle = 0;
      if (command_log[0].size() > 0)
        foreach (landing_log[0][beat])
          if (landing_cycle == 0 && landing_log[0][beat].tag == command_log[0][0].tag)
            landing_cycle = landing_log[0][beat].cycle;
      if (landing_cycle == 0) begin
        fail($sformatf("pinning trial %0d: no burst for the first row", trial));
        continue;
      end

      // Trial -1 measures the cycles from the second read of the row to beat 0 of the first
      if (trial < 0) landing_delay = longint'(landing_cycle) - longint'(handshake_cycle[0]);
      else seen[int'(longint'(handshake_cycle[1]) - longint'(landing_cycle))] = 1'b1;
    end
    for (int relative = -8; relative <= 5; relative++)
      if (!seen.exists(relative)) fail($sformatf("pinning sweep: no other row %0d cycles from beat 0", relative));
  endtask

  // Slot exhaustion: many rows in one bank, odd latencies and odd stalls
  task automatic test_slots();
    set_controllers(16, 17, 6, 2);
    mc_latency[1] = 29;
    mc_latency[2] = 41;
    mc_latency[3] = 23;
    start_up();
    set_stalls(30, 7);
    set_traffic(TRAFFIC_BANK);
    wait_cycles(2500);
    set_traffic(TRAFFIC_OFF);
    drain();
    set_stalls(0, 0);

    // Four rows hold the bank's slots; a hit on the first row and a new row arrive together
    // around the landing of the first row's burst, so the slot is freed and taken in between.
    for (int channel = 0; channel < CHANNELS; channel++) mc_jitter[channel] = 0;
    for (int trial = 0; trial < 36; trial++) begin
      int unsigned channel;
      logic [14:0] rows [5];
      channel = trial % CHANNELS;
      for (int index = 0; index < 5; index++) rows[index] = fresh_row();
      @(negedge clk);
      push_request(0, read_request(channel, 3, rows[0], 0));
      for (int index = 1; index < 4; index++) push_request(index, read_request(channel, 3, rows[index], 0));
      repeat (int'(mc_latency[channel]) + trial / 4) @(negedge clk);
      push_request(1, read_request(channel, 3, rows[0], 1));
      push_request(2, read_request(channel, 3, rows[4], 0));
      drain();
    end

    // A row with reads two cycles apart keeps its slot while four other rows of the bank arrive
    // around the landing of its first burst; those that find no slot wait for 0 to several cycles
    pinning_sweep();
    check_counters("slots");
  endtask

  // A reset of the whole system with the controllers released before (negative) or after the block
  task automatic system_reset(int controller_release);
    reset_phase();
    for (int channel = 0; channel < CHANNELS; channel++) mc_reset[channel] = 1'b1;
    fork
      main_reset(MAIN_RESET_CYCLES + (controller_release < 0 ? -controller_release : 0));
      begin
        if (controller_release < 0) begin
          #(clk_period * MAIN_RESET_CYCLES);
        end else begin
          #(clk_period * (MAIN_RESET_CYCLES + controller_release));
        end
        for (int channel = 0; channel < CHANNELS; channel++) mc_reset[channel] = 1'b0;
      end
    join
  endtask

  // Command of one line at mcN, waiting at most the given cycles; -1 when none came
  task automatic wait_command(int unsigned channel, logic [25:0] line, int unsigned limit, output int index);
    int unsigned waited;
    waited = 0;
    index = -1;
    while (index < 0 && waited < limit) begin
      @(posedge clk);
      #(clk_period * 0.3);
      foreach (command_log[channel][entry])
        if (index < 0 && command_log[channel][entry].line == line) index = entry;
      waited++;
    end
  endtask

  // Controller queue full and held, so the partition has no command credit
  task automatic hold_controller(int unsigned channel);
    logic [14:0] row;
    int unsigned base;
    int unsigned waited;
    row = fresh_row();
    drain();
    waited = 0;
    while (!mc_idle[channel] && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    @(negedge clk);
    mc_pause[channel] = 1'b1;
    base = command_count[channel];
    for (int index = 0; index < int'(mc_queue_depth[channel]); index++)
      push_request(0, read_request(channel, 0, row, index % 32));
    waited = 0;
    while (command_count[channel] < base + mc_queue_depth[channel] && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (command_count[channel] < base + mc_queue_depth[channel])
      fail($sformatf("mc%0d: queue not filled for the credit case", channel));
  endtask

  // The held queue drains one entry per cycle, which gives one command credit per cycle
  task automatic release_controller(int unsigned channel);
    mc_issue_interval[channel] = 4'd1;
    mc_pause[channel] = 1'b0;
  endtask

  // Two bursts pending in one slot, then command credits in consecutive cycles
  task automatic consecutive_picks(int unsigned channel);
    request_t first;
    request_t second;
    logic [3:0] interval;
    int index_first;
    int index_second;
    interval = mc_issue_interval[channel];
    hold_controller(channel);
    first = read_request(channel, 4, fresh_row(), 1);
    second = first;
    second.address[10:6] = 5'd2;
    second.id = 6'(draw(64));
    push_request(1, first);
    push_request(2, second);
    wait_cycles(30);
    command_log[channel].delete();
    capture = 1'b1;
    @(negedge clk);
    release_controller(channel);
    wait_command(channel, first.address[31:6], 200, index_first);
    wait_command(channel, second.address[31:6], 200, index_second);
    wait_cycles(40);
    capture = 1'b0;
    mc_issue_interval[channel] = interval;
    if (index_first < 0 || index_second < 0) begin
      fail($sformatf("consecutive picks at mc%0d: a burst of the slot was not issued", channel));
    end else begin
      int unsigned count;
      count = 0;
      foreach (command_log[channel][entry])
        if (command_log[channel][entry].line == first.address[31:6] ||
            command_log[channel][entry].line == second.address[31:6]) count++;
      if (count != 2) fail($sformatf("consecutive picks at mc%0d: %0d commands for two bursts", channel, count));
      if (command_log[channel][index_first].tag == command_log[channel][index_second].tag)
        fail($sformatf("consecutive picks at mc%0d: both commands carry tag 0x%05h", channel,
                       command_log[channel][index_first].tag));
    end
    drain();
  endtask

  // A pending burst picked when credits return, and a new miss arriving around that pick
  task automatic pick_then_fast_path(int unsigned channel, int lead, output bit back_to_back);
    request_t picked;
    request_t fresh;
    logic [3:0] interval;
    int index_picked;
    int index_fresh;
    interval = mc_issue_interval[channel];
    hold_controller(channel);
    picked = read_request(channel, 6, fresh_row(), 3);
    fresh = read_request(channel, 8, fresh_row(), 4);
    push_request(1, picked);
    wait_cycles(30);
    command_log[channel].delete();
    capture = 1'b1;
    @(negedge clk);
    if (lead >= 0) begin
      push_request(3, fresh);
      repeat (lead) @(negedge clk);
      release_controller(channel);
    end else begin
      release_controller(channel);
      repeat (-lead) @(negedge clk);
      push_request(3, fresh);
    end
    wait_command(channel, picked.address[31:6], 200, index_picked);
    wait_command(channel, fresh.address[31:6], 200, index_fresh);
    capture = 1'b0;
    mc_issue_interval[channel] = interval;
    back_to_back = 1'b0;
    if (index_picked < 0 || index_fresh < 0)
      fail($sformatf("pick and fast path at mc%0d, lead %0d: a command is missing", channel, lead));
    else
      back_to_back = command_log[channel][index_fresh].cycle == command_log[channel][index_picked].cycle + 1;
    drain();
  endtask

  // Credit starvation, and controllers that leave reset before and after the block
  task automatic test_credits();
    set_controllers(1, 30, 10, 3);
    for (int channel = 0; channel < CHANNELS; channel++) mc_issue_interval[channel] = 3;
    start_up();

    // The only command credit of a queue of depth 1 comes in the cycle mc_ctrl_up rises
    command_log_clear();
    capture = 1'b1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      request_t request;
      int index;
      if (credit_at_rise[channel] == 0) fail($sformatf("mc%0d: no command credit in the cycle mc_ctrl_up rose", channel));
      request = read_request(channel, 2, fresh_row(), 7);
      push_request(channel, request);
      wait_command(channel, request.address[31:6], 200, index);
      if (index < 0) fail($sformatf("mc%0d: no command with the credit of the link-up cycle", channel));
    end
    capture = 1'b0;
    drain();

    set_traffic(TRAFFIC_MIXED);
    wait_cycles(1500);
    set_traffic(TRAFFIC_OFF);
    drain();

    // Landing buffers full behind long rready stalls; credits announced late by a varied gap
    set_controllers(16, 20, 30, 3);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      mc_issue_interval[channel] = 2;
      mc_announce_gap[channel] = 3'(4 - channel);
    end
    system_reset(0);
    wait_links_up();
    set_stalls(70, 31);
    set_traffic(TRAFFIC_MIXED);
    wait_cycles(1500);
    set_traffic(TRAFFIC_OFF);
    drain();
    set_stalls(0, 0);

    // Controllers 200 cycles late, with traffic waiting
    set_traffic(TRAFFIC_SPREAD);
    fork
      system_reset(200);
      begin
        wait_cycles(60);
        expect_register(ADDRESS_STATUS, 32'h0000_0100, 32'h0000_01ff, "controllers still in reset");
      end
    join
    wait_links_up();
    set_traffic(TRAFFIC_OFF);
    drain();
    set_traffic(TRAFFIC_SPREAD);
    wait_cycles(300);

    // Controllers 60 cycles early
    system_reset(-60);
    wait_links_up();
    wait_cycles(600);
    set_traffic(TRAFFIC_OFF);
    drain();

    // Two picks of one slot with credits in consecutive cycles
    for (int channel = 0; channel < CHANNELS; channel++) consecutive_picks(channel);

    // A picked command and a fast-path command in consecutive cycles
    begin
      int unsigned pairs;
      bit back_to_back;
      pairs = 0;
      for (int lead = -3; lead <= 12; lead++) begin
        pick_then_fast_path(lead & 3, lead, back_to_back);
        if (back_to_back) begin
          pairs++;
          $display("picked command and fast-path command in consecutive cycles at lead %0d", lead);
        end
      end
      if (pairs == 0) fail("no picked command was followed by a fast-path command in the next cycle");
    end
    check_counters("credits");

    // Link-up bits follow the controllers
    @(negedge clk);
    mc_reset[2] = 1'b1;
    fork
      main_reset(MAIN_RESET_CYCLES);
    join
    wait_cycles(100);
    expect_register(ADDRESS_STATUS, 32'h0000_010b, 32'h0000_01ff, "controller 2 held in reset");
    @(negedge clk);
    mc_reset[2] = 1'b0;
    wait_links_up();
    expect_register(ADDRESS_STATUS, STATUS_ALL_UP, 32'hffff_ffff, "controllers up");
  endtask

  // Reorder-buffer backpressure and SLVERR requests
  task automatic test_backpressure();
    set_controllers(16, 20, 10, 2);
    start_up();
    set_stalls(60, 15);
    set_traffic(TRAFFIC_ERRORS);
    wait_cycles(2500);

    // Every client stalled: reorder buffers, crossbar and landing buffers fill
    set_stalls(100, 1);
    wait_cycles(400);
    set_stalls(40, 9);
    wait_cycles(600);
    set_traffic(TRAFFIC_OFF);
    drain();
    set_stalls(0, 0);
    for (int client = 0; client < CLIENTS; client++) begin
      if (max_outstanding[client] < 32)
        fail($sformatf("client %0d: reorder slots never filled (most outstanding %0d)", client,
                       max_outstanding[client]));
      if (max_outstanding[client] > 34)
        fail($sformatf("client %0d: %0d requests outstanding, more than the 32 reorder slots allow", client,
                       max_outstanding[client]));
    end
    if (arready_low_while_valid == 0) fail("arready never held a request back");
    check_counters("backpressure");
  endtask

  // Register map
  function automatic logic [31:0] register_value(logic [7:0] address);
    if (address == ADDRESS_ID) return ID_VALUE;
    if (address == ADDRESS_CONTROL) return {28'd0, control_value};
    if (address == ADDRESS_STATUS) return STATUS_ALL_UP;
    return 32'd0;
  endfunction

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] arrivals_kept;
    set_controllers(16, 20, 4, 2);
    mc_queue_depth[0] = 2;
    start_up();

    // Every address after reset, counters at zero
    for (int address = 0; address < 256; address += 4)
      expect_register(8'(address), register_value(8'(address)), 32'hffff_ffff, "after reset");

    // Writes everywhere; only CONTROL takes them
    for (int address = 0; address < 256; address += 4) write_register(8'(address), 32'(draw(32'hffff_ffff)));
    for (int address = 0; address < 256; address += 4)
      expect_register(8'(address), register_value(8'(address)), 32'hffff_ffff, "after writes");

    // DRAIN_CAP in the command order
    write_register(ADDRESS_CONTROL, 32'd0);
    wait_config();
    drain_cap_probe(0);
    write_register(ADDRESS_CONTROL, 32'd1);
    wait_config();
    drain_cap_probe(1);
    write_register(ADDRESS_CONTROL, 32'd2);
    wait_config();
    drain_cap_probe(2);
    write_register(ADDRESS_CONTROL, 32'd3);
    wait_config();
    drain_cap_probe(3);
    write_register(ADDRESS_CONTROL, 32'd8);
    wait_config();
    drain_cap_probe(8);

    // Counters after traffic with attaches
    set_traffic(TRAFFIC_MIXED);
    wait_cycles(1000);
    set_traffic(TRAFFIC_OFF);
    check_counters("registers");

    // Main domain held in reset: clk-side registers read 0, reg_clk-side ones keep their values
    write_register(ADDRESS_CONTROL, 32'd2);
    reset_phase();
    rst_n = 1'b0;
    wait_cycles(10);
    expect_register(ADDRESS_STATUS, 32'd0, 32'hffff_ffff, "STATUS in rst_n");
    expect_register(8'h10, 32'd0, 32'hffff_ffff, "ARRIVALS_0 in rst_n");
    expect_register(ADDRESS_ID, ID_VALUE, 32'hffff_ffff, "ID in rst_n");
    expect_register(ADDRESS_CONTROL, 32'd2, 32'h0000_000f, "CONTROL in rst_n");
    reset_phase();
    rst_n = 1'b1;
    flush = 1'b1;
    @(posedge clk);
    #(clk_period * 0.25);
    flush = 1'b0;
    wait_links_up();
    for (int address = 0; address < 256; address += 4)
      expect_register(8'(address), register_value(8'(address)), 32'hffff_ffff, "after rst_n");
    wait_config();
    drain_cap_probe(2);

    // reg_rst_n alone: CONTROL back to 8 in both domains
    register_reset(REGISTER_RESET_CYCLES);
    control_value = 4'd8;
    read_register(ADDRESS_CONTROL, data);
    if (data[3:0] != 4'd8) fail($sformatf("CONTROL after reg_rst_n reads 0x%08h", data));
    wait_config();
    drain_cap_probe(8);
    read_register(8'h10, arrivals_kept);
    if (arrivals_kept != good_accepted[0]) fail("ARRIVALS_0 changed by reg_rst_n");
  endtask

  // Resets across the transfers between clk and reg_clk
  task automatic wait_request_raised();
    do @(posedge clk); while (!reg_req);
  endtask

  task automatic reset_in_status_read(int unsigned offset, bit main, bit port);
    logic [31:0] data;
    logic completed;
    fork
      u_host.access(1'b0, ADDRESS_STATUS, 32'd0, data, completed);
      begin
        wait_request_raised();
        repeat (offset) @(posedge clk);
        #(clk_period * 0.3);
        fork
          if (main) main_reset(MAIN_RESET_CYCLES);
          if (port) register_reset(REGISTER_RESET_CYCLES);
        join
      end
    join
    if (!port && !completed) fail($sformatf("STATUS read with rst_n at cycle %0d did not complete", offset));
    if (completed && (data & ~STATUS_ALL_UP) != 0)
      fail($sformatf("STATUS read with a reset at cycle %0d returned 0x%08h", offset, data));
    if (port) begin
      control_value = 4'd8;
      expect_register(ADDRESS_CONTROL, 32'd8, 32'h0000_000f, $sformatf("first access after reg_rst_n, cycle %0d",
                                                                       offset));
    end
    if (main) wait_links_up();
    expect_register(ADDRESS_STATUS, STATUS_ALL_UP, 32'hffff_ffff, $sformatf("STATUS after a reset at cycle %0d",
                                                                           offset));
    if (main) expect_register(8'h10, 32'd0, 32'hffff_ffff, "ARRIVALS_0 after rst_n");
  endtask

  task automatic reset_in_control_write(int unsigned offset);
    logic [3:0] value;
    value = (control_value == 4'd1) ? 4'd2 : 4'd1;
    fork
      write_register(ADDRESS_CONTROL, 32'(value));
      begin
        wait_request_raised();
        repeat (offset) @(posedge clk);
        #(clk_period * 0.3);
        main_reset(MAIN_RESET_CYCLES);
      end
    join
    wait_links_up();
    wait_config();
    drain_cap_probe(value);
  endtask

  task automatic register_reset_in_control_write(int unsigned offset);
    logic [31:0] ignored;
    logic completed;
    write_register(ADDRESS_CONTROL, 32'd2);
    wait_config();
    fork
      u_host.access(1'b1, ADDRESS_CONTROL, 32'd1, ignored, completed);
      begin
        @(posedge reg_req);
        repeat (offset) @(posedge reg_clk);
        #1.0;
        register_reset(REGISTER_RESET_CYCLES);
      end
    join
    control_value = 4'd8;
    expect_register(ADDRESS_CONTROL, 32'd8, 32'h0000_000f, $sformatf("CONTROL after reg_rst_n at cycle %0d", offset));
    wait_config();
    drain_cap_probe(8);
  endtask

  // A second rst_n while the first one's CONTROL re-send is under way
  task automatic reset_in_resend(int unsigned offset);
    logic [3:0] value;
    value = (control_value == 4'd1) ? 4'd2 : 4'd1;
    write_register(ADDRESS_CONTROL, 32'(value));
    wait_config();
    reset_phase();
    main_reset(MAIN_RESET_CYCLES);
    repeat (offset) @(posedge clk);
    #(clk_period * 0.3);
    main_reset(MAIN_RESET_CYCLES);
    wait_links_up();
    wait_config();
    drain_cap_probe(value);
  endtask

  // rst_n a few cycles after the controllers, just out of their own reset, raise mc_ctrl_up
  task automatic reset_after_controller_rise(int unsigned delay);
    int unsigned waited;
    drain();
    @(negedge clk);
    for (int channel = 0; channel < CHANNELS; channel++) mc_reset[channel] = 1'b1;
    wait_cycles(10);
    @(negedge clk);
    for (int channel = 0; channel < CHANNELS; channel++) mc_reset[channel] = 1'b0;
    waited = 0;
    do begin
      @(posedge clk);
      #(clk_period * 0.3);
      waited++;
    end while (!mc_ctrl_up[0] && waited < 100);
    if (!mc_ctrl_up[0]) fail("controller 0 did not raise mc_ctrl_up after its reset");
    repeat (delay) @(posedge clk);
    #(clk_period * 0.3);
    main_reset(MAIN_RESET_CYCLES);
    wait_links_up();
    expect_register(ADDRESS_STATUS, STATUS_ALL_UP, 32'hffff_ffff,
                    $sformatf("STATUS after rst_n %0d cycles after mc_ctrl_up rose", delay));
    credit_timing = 1'b1;
    for (int channel = 0; channel < CHANNELS; channel++)
      push_request(channel, read_request(channel, 12, fresh_row(), channel + delay));
    drain();
    wait_cycles(10);
    credit_timing = 1'b0;
  endtask

  // Beat 0 of a burst on mc_rd_* in the given cycle after rst_n falls
  task automatic reset_with_beat_on_wires(int unsigned lead, ref longint unsigned beat_delay);
    request_t request;
    request_t next;
    int unsigned channel;
    int index;
    longint unsigned command_cycle;
    longint unsigned target;
    longint unsigned landed;
    channel = lead % CHANNELS;
    request = read_request(channel, 9, fresh_row(), 3);
    drain();
    wait_cycles(20);
    command_log_clear();
    capture = 1'b1;
    @(negedge clk);
    push_request(0, request);
    wait_command(channel, request.address[31:6], 200, index);
    if (index < 0) begin
      fail($sformatf("beats at rst_n, lead %0d: no command", lead));
      capture = 1'b0;
      return;
    end
    command_cycle = command_log[channel][index].cycle;

    // First call measures the delay from command to beat 0 on an idle controller
    if (beat_delay == 0) begin
      int unsigned waited;
      waited = 0;
      while (landing_log[channel].size() == 0 && waited < 500) begin
        @(posedge clk);
        waited++;
      end
      capture = 1'b0;
      if (landing_log[channel].size() == 0) fail("beats at rst_n: no beat 0 in the calibration");
      else beat_delay = landing_log[channel][0].cycle - command_cycle;
      drain();
      return;
    end

    target = command_cycle + beat_delay;
    while (cycle < target - lead) begin
      @(posedge clk);
      #(clk_period * 0.3);
    end
    main_reset(MAIN_RESET_CYCLES);
    capture = 1'b0;
    landed = 0;
    foreach (landing_log[channel][entry])
      if (landing_log[channel][entry].tag == command_log[channel][index].tag) landed = landing_log[channel][entry].cycle;
    // A controller that sees mc_link_up low before it would send beat 0 drops the read instead
    if (landed == 0 && link_fall_cycle[channel] < target && link_fall_cycle[channel] >= reset_fall_cycle)
      $display("beats at rst_n: beat 0 due %0d cycles after the fall, dropped after mc%0d_link_up fell at %0d",
               lead, channel, link_fall_cycle[channel] - reset_fall_cycle);
    else if (landed != reset_fall_cycle + lead)
      fail($sformatf("beats at rst_n: beat 0 at cycle %0d, wanted %0d cycles after the fall at %0d", landed, lead,
                     reset_fall_cycle));
    else
      $display("beats at rst_n: beat 0 on mc%0d_rd_* %0d cycles after the fall", channel, lead);
    wait_links_up();

    // The first read after the reset gets its own line
    next = read_request(channel, 9, fresh_row(), 3);
    push_request(0, next);
    drain();
  endtask

  task automatic test_resets();
    bit odd;
    int unsigned dropped;
    logic [31:0] data;
    odd = seed_value[0];
    set_controllers(16, 60, 20, 2);
    mc_queue_depth[0] = 2;
    for (int channel = 0; channel < CHANNELS; channel++) mc_announce_gap[channel] = 3'(channel);
    start_up();
    write_register(ADDRESS_CONTROL, 32'd2);

    // rst_n alone in mid-traffic, with reads still in DRAM across it
    set_traffic(TRAFFIC_MIXED);
    set_stalls(20, 5);
    for (int index = 0; index < 3; index++) begin
      wait_cycles(draw_between(250, 500));
      reset_phase();
      main_reset((index == 2) ? MAIN_RESET_CYCLES + 9 : MAIN_RESET_CYCLES);
      read_register(ADDRESS_STATUS, data);
      if ((data & ~STATUS_ALL_UP) != 0) fail($sformatf("STATUS right after rst_n reads 0x%08h", data));
      wait_links_up();
    end
    dropped = 0;
    for (int channel = 0; channel < CHANNELS; channel++) dropped += mc_old_reads_dropped[channel];
    $display("reads dropped by the controllers after leaving DRAM across rst_n: %0d", dropped);
    if (dropped == 0) fail("no read was in DRAM across rst_n");

    // reg_rst_n alone in mid-traffic, a register access in the first reg_clk cycle after
    for (int index = 0; index < 2; index++) begin
      wait_cycles(draw_between(200, 400));
      @(posedge reg_clk);
      #(0.5 + real'(draw(9000)) * 0.001);
      register_reset(REGISTER_RESET_CYCLES);
      control_value = 4'd8;
      expect_register(ADDRESS_CONTROL, 32'd8, 32'h0000_000f, "first access after reg_rst_n in traffic");
      expect_register(ADDRESS_STATUS, STATUS_ALL_UP, 32'hffff_ffff, "STATUS after reg_rst_n in traffic");
    end
    set_traffic(TRAFFIC_OFF);
    set_stalls(0, 0);
    check_counters("resets in traffic");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      mc_latency[channel] = 24;
      mc_jitter[channel] = 4;
    end
    wait_config();
    drain_cap_probe(8);

    // rst_n alone keeps CONTROL, and the register port re-sends it
    write_register(ADDRESS_CONTROL, 32'd2);
    wait_config();
    reset_phase();
    main_reset(MAIN_RESET_CYCLES);
    wait_links_up();
    wait_config();
    drain_cap_probe(2);

    // Both resets at their minimum lengths
    fork
      begin
        reset_phase();
        main_reset(MAIN_RESET_CYCLES);
      end
      begin
        @(posedge reg_clk);
        #(1.0 + real'(draw(8000)) * 0.001);
        register_reset(REGISTER_RESET_CYCLES);
      end
    join
    control_value = 4'd8;
    wait_links_up();
    expect_register(ADDRESS_CONTROL, 32'd8, 32'h0000_000f, "CONTROL after both resets");
    wait_config();
    drain_cap_probe(8);

    // rst_n around a late rise of mc_ctrl_up
    for (int delay = 3; delay >= 0; delay--) reset_after_controller_rise(delay);

    // rst_n with a burst on its way in
    begin
      longint unsigned beat_delay;
      beat_delay = 0;
      for (int channel = 0; channel < CHANNELS; channel++) mc_jitter[channel] = 0;
      reset_with_beat_on_wires(0, beat_delay);
      for (int lead = 0; lead < 4; lead++) reset_with_beat_on_wires(lead, beat_delay);
      for (int channel = 0; channel < CHANNELS; channel++) mc_jitter[channel] = 4;
    end

    // Each cycle of a transfer between the clocks; the two seeds of this run share the offsets
    $display("rst_n in each cycle of a STATUS read");
    for (int offset = int'(odd); offset < 48; offset += 2) reset_in_status_read(offset, 1'b1, 1'b0);
    $display("reg_rst_n in each reg_clk cycle of a STATUS read");
    for (int offset = int'(odd); offset < 8; offset += 2) reset_in_status_read(offset * 9, 1'b0, 1'b1);
    $display("both resets during a STATUS read");
    for (int offset = 4 * int'(odd); offset < 48; offset += 8) reset_in_status_read(offset, 1'b1, 1'b1);
    $display("rst_n in each cycle of a CONTROL write");
    for (int offset = int'(odd); offset < 48; offset += 2) reset_in_control_write(offset);
    $display("reg_rst_n in each reg_clk cycle of a CONTROL write");
    for (int offset = int'(odd); offset < 8; offset += 2) register_reset_in_control_write(offset);
    $display("rst_n in each cycle of the CONTROL re-send after rst_n");
    for (int offset = int'(odd); offset < 48; offset += 2) reset_in_resend(offset);

    set_traffic(TRAFFIC_MIXED);
    wait_cycles(500);
    set_traffic(TRAFFIC_OFF);
    check_counters("resets");
  endtask

  // Controller reset alone: a link error, sticky in STATUS until rst_n
  task automatic test_linkerr();
    int unsigned waited;
    bit stopped [CLIENTS];
    int unsigned beats_at_error [CLIENTS];
    int unsigned stopped_clients;
    set_controllers(16, 40, 10, 2);
    start_up();
    set_traffic(TRAFFIC_MIXED);
    wait_cycles(400);
    waited = 0;
    while (mc_in_dram[2] == 0 && mc_queued[2] == 0 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (mc_in_dram[2] == 0 && mc_queued[2] == 0) fail("no read outstanding at controller 2");

    hang_allowed = 1'b1;
    @(negedge clk);
    mc_reset[2] = 1'b1;
    wait_cycles(30);
    @(negedge clk);
    mc_reset[2] = 1'b0;
    set_traffic(TRAFFIC_OFF);
    wait_cycles(100);
    expect_register(ADDRESS_STATUS, 32'h0000_014b, 32'h0000_01fb, "link error on partition 2");

    // Clients with a read lost in partition 2 stop; the others finish
    stopped_clients = 0;
    for (int client = 0; client < CLIENTS; client++) begin
      stopped[client] = waits_on_channel[client][2];
      beats_at_error[client] = beats_checked[client];
      if (stopped[client]) stopped_clients++;
    end
    if (stopped_clients == 0) fail("no client waits for partition 2 after its link error");

    // An idle link is in error too
    @(negedge clk);
    mc_reset[1] = 1'b1;
    wait_cycles(20);
    @(negedge clk);
    mc_reset[1] = 1'b0;
    wait_cycles(300);
    expect_register(ADDRESS_STATUS, 32'h0000_0169, 32'h0000_01f9, "link errors on partitions 1 and 2");
    wait_cycles(300);
    expect_register(ADDRESS_STATUS, 32'h0000_0169, 32'h0000_01f9, "link errors stay");
    for (int client = 0; client < CLIENTS; client++) begin
      if (stopped[client] && beats_checked[client] != beats_at_error[client])
        fail($sformatf("client %0d took %0d R beats after its read was lost to the link error", client,
                       beats_checked[client] - beats_at_error[client]));
      if (!stopped[client] && expected_beats[client] != 0)
        fail($sformatf("client %0d, with no read in partition 2, still waits for %0d beats", client,
                       expected_beats[client]));
    end
    $display("link error: %0d clients stopped", stopped_clients);

    // The rest of the block still answers register reads
    expect_register(ADDRESS_ID, ID_VALUE, 32'hffff_ffff, "ID during link errors");
    expect_register(ADDRESS_CONTROL, 32'd8, 32'hffff_ffff, "CONTROL during link errors");
    for (int channel = 0; channel < CHANNELS; channel += 3)
      expect_register(8'(8'h10 + 16 * channel), 32'(good_accepted[channel]), 32'hffff_ffff,
                      $sformatf("ARRIVALS_%0d during link errors", channel));

    // Recovery by rst_n
    reset_phase();
    main_reset(MAIN_RESET_CYCLES);
    hang_allowed = 1'b0;
    wait_links_up();
    expect_register(ADDRESS_STATUS, STATUS_ALL_UP, 32'hffff_ffff, "after rst_n");
    set_traffic(TRAFFIC_MIXED);
    wait_cycles(800);
    set_traffic(TRAFFIC_OFF);
    check_counters("link error");
  endtask

  // Line of the burst of a logged beat 0, from the last command with its tag before it
  function automatic logic [25:0] burst_line(int unsigned channel, int landing);
    logic [25:0] line;
    line = '0;
    foreach (command_log[channel][index])
      if (command_log[channel][index].tag == landing_log[channel][landing].tag &&
          command_log[channel][index].cycle < landing_log[channel][landing].cycle)
        line = command_log[channel][index].line;
    return line;
  endfunction

  function automatic void arm_drop(int unsigned channel, drop_t timing, logic armed);
    mc_drop_at_beat0[channel] = armed && timing == DROP_WITH_BEAT0;
    mc_cut_at_beat0[channel] = armed && timing == DROP_CUT;
    mc_drop_before_beat0[channel] = armed && timing == DROP_BEFORE_BEAT0;
    mc_drop_at_beat1[channel] = armed && timing == DROP_WITH_BEAT1;
  endfunction

  // Beats on mc_rd_* from two cycles before to three after the last fall (cycle F), for example
  // "beat 0 at F, beat 1 at F+1". A beat with another tag than the first is marked.
  function automatic string beats_around_fall(int unsigned channel);
    string text;
    longint offset;
    logic [18:0] tag;
    text = "";
    foreach (drop_beat_log[channel][index]) begin
      offset = longint'(drop_beat_log[channel][index].cycle) - longint'(drop_fall_cycle[channel]);
      if (offset >= -2 && offset <= 3) begin
        if (text == "") tag = drop_beat_log[channel][index].tag;
        else text = {text, ", "};
        text = {text, $sformatf("beat %0d at F", drop_beat_log[channel][index].beat)};
        if (offset < 0) text = {text, $sformatf("%0d", offset)};
        if (offset > 0) text = {text, $sformatf("+%0d", offset)};
        if (drop_beat_log[channel][index].tag != tag)
          text = {text, $sformatf(" with tag 0x%05h", drop_beat_log[channel][index].tag)};
      end
    end
    return (text == "") ? "no beat" : text;
  endfunction

  // Link error at one of four places around the beats of a burst with two waiters. The partition
  // takes a burst whole once it has taken beat 0, so the reads of the burst must be served when the
  // fall comes with either beat, and lost when it comes before beat 0 or beat 1 never comes. The
  // reference models check every beat that arrives. Earlier bursts of other lines have left their
  // beat 1 in the ring entry, so a beat 1 that did not land shows up as another line's data.
  task automatic drop_trial(int unsigned channel, drop_t timing, output bit reused);
    int unsigned clients [2];
    int unsigned taken [2];
    int unsigned beats_before [2];
    request_t victim;
    longint unsigned armed_cycle;
    int unsigned waited;
    int landing;
    int unsigned entry;
    logic [25:0] line;
    logic [25:0] previous;
    logic [255:0] stale;
    string outcome;
    string label;
    string expected_beats;
    string beats;
    int beat0_offset;
    int unsigned read_beats;
    case (timing)
      DROP_WITH_BEAT0: begin
        label = "fall with beat 0";
        expected_beats = "beat 0 at F, beat 1 at F+1";
        beat0_offset = 0;
        read_beats = 2;
      end
      DROP_CUT: begin
        label = "fall with beat 0, no beat 1";
        expected_beats = "beat 0 at F";
        beat0_offset = 0;
        read_beats = 0;
      end
      DROP_BEFORE_BEAT0: begin
        label = "fall before beat 0";
        expected_beats = "beat 0 at F+1, beat 1 at F+2";
        beat0_offset = 1;
        read_beats = 0;
      end
      default: begin
        label = "fall with beat 1";
        expected_beats = "beat 0 at F-1, beat 1 at F";
        beat0_offset = -1;
        read_beats = 2;
      end
    endcase
    reused = 1'b0;
    clients[0] = channel;
    clients[1] = (channel + 1) % CLIENTS;
    command_log_clear();
    drop_beat_log[channel].delete();
    capture = 1'b1;

    // Earlier bursts since rst_n, each of its own line
    for (int index = 0; index < int'(DROP_EARLIER_BURSTS[timing][channel]); index++)
      push_request(index % CLIENTS, read_request(channel, index % 16, fresh_row(), draw(32)));
    drain();
    wait_cycles(20);

    // The burst under test, and two reads behind it that are lost with the link
    hang_allowed = 1'b1;
    for (int index = 0; index < 2; index++) beats_before[index] = beats_checked[clients[index]];
    @(negedge clk);
    armed_cycle = cycle;
    arm_drop(channel, timing, 1'b1);
    drop_watch = 1'b1;
    victim = read_request(channel, 5, fresh_row(), 9);
    push_request(clients[0], victim);
    victim.id = 6'(draw(64));
    push_request(clients[1], victim);
    wait_cycles(4);
    @(negedge clk);
    push_request(clients[0], read_request(channel, 6, fresh_row(), 9));
    push_request((channel + 2) % CLIENTS, read_request(channel, 7, fresh_row(), 2));
    waited = 0;
    while (drop_fall_cycle[channel] <= armed_cycle && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(200);

    // Burst at the drop and its ring entry
    beats = beats_around_fall(channel);
    if (drop_fall_cycle[channel] <= armed_cycle) begin
      fail($sformatf("linkbeat: mc%0d_ctrl_up did not fall", channel));
    end else if (beats != expected_beats) begin
      fail($sformatf("linkbeat: %s on mc%0d, fall at cycle %0d (F): %s, expected %s", label, channel,
                     drop_fall_cycle[channel], beats, expected_beats));
    end else begin
      landing = -1;
      foreach (landing_log[channel][index])
        if (longint'(landing_log[channel][index].cycle) == longint'(drop_fall_cycle[channel]) + beat0_offset)
          landing = index;
      line = burst_line(channel, landing);
      entry = landing % LANDING_CREDITS;
      if (line != victim.address[31:6])
        fail($sformatf("linkbeat: the burst at the drop on mc%0d is for line 0x%07h, not 0x%07h", channel,
                       line, victim.address[31:6]));
      if (landing != int'(DROP_EARLIER_BURSTS[timing][channel]))
        fail($sformatf("linkbeat: %0d bursts on mc%0d before the one at the drop, expected %0d", landing,
                       channel, DROP_EARLIER_BURSTS[timing][channel]));
      $display("linkbeat: %s on mc%0d, line 0x%07h, fall at cycle %0d (F): %s", label, channel, line,
               drop_fall_cycle[channel], beats);
      if (timing != DROP_BEFORE_BEAT0) begin
        if (landing >= LANDING_CREDITS) begin
          previous = burst_line(channel, landing - LANDING_CREDITS);
          stale = line_data(seed, previous, 1'b1);
          if (previous == line)
            fail($sformatf("linkbeat: landing entry %0d held the same line before", entry));
          reused = 1'b1;
          $display("linkbeat: landing entry %0d last held line 0x%07h, beat 1 data %h...", entry, previous,
                   stale[255:224]);
        end else begin
          $display("linkbeat: landing entry %0d not used since rst_n", entry);
        end
      end
    end
    expect_register(ADDRESS_STATUS, 32'(8'h0f & ~(8'd1 << channel)) | (32'h10 << channel), 32'h0000_00ff,
                    $sformatf("link error (%s) on partition %0d", label, channel));

    // Reads of the burst
    outcome = "";
    for (int index = 0; index < 2; index++) begin
      taken[index] = beats_checked[clients[index]] - beats_before[index];
      if (taken[index] != read_beats)
        fail($sformatf("linkbeat: client %0d took %0d beats of its read of line 0x%07h, expected %0d",
                       clients[index], taken[index], victim.address[31:6], read_beats));
      outcome = {outcome, $sformatf(" client %0d ", clients[index]), (taken[index] == 0) ? "lost" : "served"};
    end
    $display("linkbeat: reads of the burst:%s", outcome);

    @(negedge clk);
    arm_drop(channel, timing, 1'b0);
    drop_watch = 1'b0;
    reset_phase();
    main_reset(MAIN_RESET_CYCLES);
    hang_allowed = 1'b0;
    capture = 1'b0;
    wait_links_up();
  endtask

  task automatic test_linkbeat();
    bit reused;
    int unsigned reused_entries;
    drop_t timing;
    set_controllers(16, 30, 0, 2);
    start_up();
    for (int index = 0; index < DROP_TIMINGS; index++) begin
      timing = drop_t'(index);
      reused_entries = 0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        drop_trial(channel, timing, reused);
        if (reused) reused_entries++;
      end
      if (timing != DROP_BEFORE_BEAT0 && reused_entries == 0)
        fail($sformatf("linkbeat: no burst at a drop (%s) took a landing entry used before", timing.name()));
    end

    // Each partition again after rst_n
    for (int channel = 0; channel < CHANNELS; channel++)
      push_request(channel, read_request(channel, 5, fresh_row(), 9));
    check_counters("linkbeat");
  endtask

  // Run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    seed = mix(64'(seed_value) ^ 64'h5eed_0000_1215_0000);
    random_state = seed;
    for (int client = 0; client < CLIENTS; client++) begin
      traffic_mode[client] = TRAFFIC_OFF;
      generated[client] = 0;
      stall_percent[client] = 8'd0;
      stall_max[client] = 8'd0;
      handshake_cycle[client] = 0;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      mc_queue_depth[channel] = 5'd16;
      mc_latency[channel] = 8'd20;
      mc_jitter[channel] = 8'd4;
      mc_credit_delay[channel] = 2'd2;
      mc_issue_interval[channel] = 4'd2;
      mc_pause[channel] = 1'b0;
      mc_announce_gap[channel] = 3'd0;
      arm_drop(channel, DROP_WITH_BEAT0, 1'b0);
      mc_reset[channel] = 1'b1;
      good_accepted[channel] = 0;
      command_count[channel] = 0;
      previous_ctrl_up[channel] = 1'b0;
      previous_cmd_valid[channel] = 1'b0;
      previous_link_up[channel] = 1'b0;
      link_fall_cycle[channel] = 0;
      credit_at_rise[channel] = 0;
      back_to_back_commands[channel] = 0;
    end
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed_value, clk_period);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "attach": test_attach();
      "slots": test_slots();
      "credits": test_credits();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "resets": test_resets();
      "linkerr": begin
        test_linkerr();
        test_linkbeat();
      end
      "linkbeat": test_linkbeat();
      "records": test_records();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    finish_run();
  end

endmodule
