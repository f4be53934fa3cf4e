`timescale 1ns/1ps
// Four-state reset check: control outputs must be 0 or 1 from a fixed point after reset
module four_state_tb;

  // Minimum reset lengths of the specification, in cycles of each reset's own clock
  localparam int MAIN_RESET_CYCLES = 32;
  localparam int REG_RESET_CYCLES = 4;

  // Control outputs are checked from this many clk cycles after the later release
  localparam int SETTLE_CYCLES = 8;

  // Input phases after the settle point, in clk cycles
  localparam int IDLE_CYCLES = 48;
  localparam int DEFINED_CYCLES = 32;
  localparam int LINK_CYCLES = 24;
  localparam int CREDIT_CYCLES = 16;
  localparam int TAIL_CYCLES = 40;

  localparam realtime CLK_PERIOD = 1.111;
  localparam realtime REG_CLK_PERIOD = 10.0;

  logic clk;
  logic rst_n;
`ifdef REG_CLOCK
  logic reg_clk;
  logic reg_rst_n;
`endif

  // Ports, instance, input phases and the control list, written by scripts/four_state.py
  `include "four_state_ports.svh"

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

`ifdef REG_CLOCK
  // The offset keeps reg_clk edges away from clk edges.
  initial begin
    reg_clk = 1'b0;
    #0.3;
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end
`endif

  // Unknown control outputs
  bit released;
  bit settled;
  int cycle;
  int unknown_count [CONTROL_COUNT];
  int failures;
  string last_unknown_name;
  realtime last_unknown_time;

  function automatic void note_unknown(int index, string name, string value);
    if (!settled) begin
      last_unknown_name = name;
      last_unknown_time = $realtime;
    end else begin
      if (unknown_count[index] == 0) begin
        $display("FAIL  %s = %s at %0.3f ns, clk cycle %0d after the later release",
                 name, value, $realtime, cycle);
        failures++;
      end
      unknown_count[index]++;
    end
  endfunction

  // Outputs are sampled at the rising edge of clk, before that edge's flops update.
  logic [63:0] previous [CONTROL_COUNT];
  int changes [CONTROL_COUNT];

  always @(posedge clk) begin
    if (released) begin
      cycle++;
    end
    if (released && cycle == SETTLE_CYCLES) begin
      settled = 1'b1;
      $display("NOTE  settle point at %0.3f ns, clk edge %0d after the later release", $realtime, SETTLE_CYCLES);
      if (last_unknown_name != "") begin
        $display("NOTE  last unknown control output before the settle point: %s at %0.3f ns",
                 last_unknown_name, last_unknown_time);
      end else begin
        $display("NOTE  no control output was unknown at any sample");
      end
    end
    check_controls();
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      if (settled && control_value(index) !== previous[index]) begin
        changes[index]++;
      end
      previous[index] = control_value(index);
    end
  end

  // Reset sequence and input phases
  string unreset;

  initial begin
    released = 1'b0;
    settled = 1'b0;
    cycle = 0;
    failures = 0;
    last_unknown_name = "";
    if (!$value$plusargs("unreset=%s", unreset)) begin
      unreset = "";
    end
`ifdef REG_CLOCK
    if (unreset != "" && unreset != "rst_n" && unreset != "reg_rst_n") begin
`else
    if (unreset != "" && unreset != "rst_n") begin
`endif
      $display("ERROR +unreset=%s names no reset of this bench", unreset);
      $finish;
    end
    if (unreset != "") begin
      $display("NOTE  %s is left unasserted, so this run must fail", unreset);
    end
    $display("NOTE  %0d control outputs", CONTROL_COUNT);

    // Every flop and input starts unknown. The resets assert just after time 0.
    #0.2;
    set_inputs(0);
    rst_n = unreset == "rst_n";
`ifdef REG_CLOCK
    reg_rst_n = unreset == "reg_rst_n";
`endif

    fork
      begin
        repeat (MAIN_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        if (unreset != "rst_n") begin
          rst_n = 1'b1;
          $display("NOTE  rst_n released at %0.3f ns", $realtime);
        end
      end
`ifdef REG_CLOCK
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        if (unreset != "reg_rst_n") begin
          reg_rst_n = 1'b1;
          $display("NOTE  reg_rst_n released at %0.3f ns", $realtime);
        end
      end
`endif
    join
    released = 1'b1;
    wait (settled);

    // Idle, with payload inputs unknown
    repeat (IDLE_CYCLES) @(posedge clk);

    // Every input defined, readies high
    @(negedge clk) set_inputs(1);
    repeat (DEFINED_CYCLES) @(posedge clk);

    // Controllers up, then command credits
    @(negedge clk) set_inputs(2);
    repeat (LINK_CYCLES) @(posedge clk);
    @(negedge clk) set_inputs(3);
    repeat (CREDIT_CYCLES) @(posedge clk);
    @(negedge clk) set_inputs(2);
    repeat (TAIL_CYCLES) @(posedge clk);

    @(negedge clk);
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      if (changes[index] != 0) begin
        $display("NOTE  %s changed %0d times after the settle point", control_name(index), changes[index]);
      end
    end
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      if (unknown_count[index] != 0) begin
        $display("FAIL  %s unknown at %0d samples", control_name(index), unknown_count[index]);
      end
    end
    if (failures == 0) begin
      $display("FOUR-STATE PASS  %0d control outputs known for %0d clk cycles after the settle point",
               CONTROL_COUNT, cycle - SETTLE_CYCLES);
    end else begin
      $display("FOUR-STATE FAIL  %0d of %0d control outputs unknown after the settle point",
               failures, CONTROL_COUNT);
    end
    $finish;
  end

endmodule
