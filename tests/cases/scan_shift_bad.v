// Bad input of the scan shift simulation: five chains, of which only chain 0 shifts right.
// Chain 1 has a flop with its scan enable tied low, chain 2 is cut after its first flop,
// chain 3 holds no flop, and chain 4 sits behind a clock gate that scan_en does not open.
module scan_case (clk,
    rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [4:0] scan_in;
 output [4:0] scan_out;

 wire chain0_in;
 wire chain0_a;
 wire chain0_a_inverted;
 wire chain0_b;
 wire chain0_c;
 wire gated_clk0;
 wire chain1_d;
 wire chain1_e;
 wire chain1_f;
 wire chain2_g;
 wire chain2_h;
 wire chain3_through;
 wire chain4_i;
 wire chain4_j;
 wire gated_clk4;
 wire tie_low;
 wire tie_high;

 TIELOx1_ASAP7_75t_L tie_low_cell (.L(tie_low));
 TIEHIx1_ASAP7_75t_L tie_high_cell (.H(tie_high));

 BUFx2_ASAP7_75t_R input0 (.A(scan_in[0]),
    .Y(chain0_in));
 SDFHx1_ASAP7_75t_L \chain0_a$_DFF_P_  (.CLK(clk),
    .QN(chain0_a),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain0_in));
 INVx1_ASAP7_75t_R chain0_inverter (.A(chain0_a),
    .Y(chain0_a_inverted));
 ICGx2_ASAP7_75t_L clock_gate0 (.CLK(clk),
    .ENA(tie_low),
    .SE(scan_en),
    .GCLK(gated_clk0));
 SDFHx1_ASAP7_75t_L chain0_b_reg (.CLK(gated_clk0),
    .QN(chain0_b),
    .D(tie_high),
    .SE(scan_en),
    .SI(chain0_a_inverted));
 SDFHx1_ASAP7_75t_L chain0_c_reg (.CLK(clk),
    .QN(chain0_c),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain0_b));

 SDFHx1_ASAP7_75t_L chain1_d_reg (.CLK(clk),
    .QN(chain1_d),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L chain1_e_reg (.CLK(clk),
    .QN(chain1_e),
    .D(tie_high),
    .SE(tie_low),
    .SI(chain1_d));
 SDFHx1_ASAP7_75t_L chain1_f_reg (.CLK(clk),
    .QN(chain1_f),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain1_e));

 SDFHx1_ASAP7_75t_L chain2_g_reg (.CLK(clk),
    .QN(chain2_g),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L chain2_h_reg (.CLK(clk),
    .QN(chain2_h),
    .D(tie_low),
    .SE(scan_en),
    .SI(tie_low));

 BUFx2_ASAP7_75t_R chain3_buffer (.A(scan_in[3]),
    .Y(chain3_through));

 ICGx2_ASAP7_75t_L clock_gate4 (.CLK(clk),
    .ENA(tie_low),
    .SE(tie_low),
    .GCLK(gated_clk4));
 SDFHx1_ASAP7_75t_L chain4_i_reg (.CLK(gated_clk4),
    .QN(chain4_i),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L chain4_j_reg (.CLK(gated_clk4),
    .QN(chain4_j),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain4_i));

 assign scan_out[0] = chain0_c;
 assign scan_out[1] = chain1_f;
 assign scan_out[2] = chain2_h;
 assign scan_out[3] = chain3_through;
 assign scan_out[4] = chain4_j;
endmodule
