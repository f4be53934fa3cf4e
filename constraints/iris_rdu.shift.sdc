# iris_rdu scan shift mode (ps, fF)

# Main clock, at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set period [get_property [get_clocks clk] period]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Register port clock, at the shift rate
create_clock -name reg_clk -period $period [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# Crossings between clk and reg_clk
# The clocks stay asynchronous in shift, and no chain crosses between them. The functional
# crossings keep their bound of one period, with no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $period
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $period
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Test pins
# Flops shift through their scan inputs
set_case_analysis 1 [get_ports scan_en]
# Reset synchronizers bypassed from the pins, clock gates open
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released while it shifts, so with the synchronizers bypassed
# the reset pins are constants of this mode. The scan shift simulation shifts with both held
# high, and the functional mode times each pin into its synchronizer.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The reorder SRAMs have a typical view only, so they carry twice the derate of the cells
set sram_cells [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
# Their setup and hold checks grow by the same 10% (50 ps of hold becomes 55 ps)
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Port budgets, counted from the mean clock arrival at the registers
# The tester drives and samples every port 4 ns from its domain's clock edge
source /opt/signoff/sdc.tcl
set main_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]
set budget 4000

set reg_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata* scan_in[8]}]
set reg_outputs [get_ports {reg_ack reg_rdata* scan_out[8]}]
set_input_delay {*}$reg_outside -max $budget $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max $budget $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

set main_inputs [get_ports -filter "direction == input" {axi* mc* rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set main_outputs [get_ports -filter "direction == output" {axi* mc* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$main_outside -max $budget $main_inputs
set_input_delay {*}$main_outside -min 0 $main_inputs
set_output_delay {*}$main_outside -max $budget $main_outputs
set_output_delay {*}$main_outside -min 0 $main_outputs
