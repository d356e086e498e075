# Block constraints, mode shift

# Clocks from the tester
# Both clocks come from the tester at one phase, so scan paths between them are timed as
# synchronous ones. The lockup latches between domains rely on that hold check.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold scan on: every flop takes its scan input, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# Fabric ports, driven and sampled by the tester on hclk
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_input_delay {*}$fabric_outside -max 3000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* stat_irq}]
set_output_delay {*}$fabric_outside -max 3000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# AHB inputs that the slave never reads
# htrans[0] only tells SEQ from NONSEQ, and hwdata[30:20] lie above every register field, so
# these ports reach no logic. Their delays name the clock alone: with a reference pin the timer
# takes each unloaded input as an untimed path end.
set ahb_unread [get_ports {ahb_htrans[0] ahb_hwdata[20] ahb_hwdata[21] ahb_hwdata[22] ahb_hwdata[23]
  ahb_hwdata[24] ahb_hwdata[25] ahb_hwdata[26] ahb_hwdata[27] ahb_hwdata[28] ahb_hwdata[29]
  ahb_hwdata[30]}]
set_input_delay -clock hclk -max 3000 $ahb_unread
set_input_delay -clock hclk -min 0 $ahb_unread

# Core ports, scan chains among them, driven and sampled by the tester on core_clk
set core_inputs [get_ports {bin_in_* scan_en scan_in*}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {bin_out_* scan_out*}]
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Core reset
# The pin stays asynchronous to the tester's clocks and reaches only the two-flop synchronizer
# in the core domain, so its path is bounded to one shift period and has no hold check. The
# input delay of zero only ties the pin to the core clock, so that the synchronizer's first
# stage counts as a timed endpoint.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
