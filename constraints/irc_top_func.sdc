# Block constraints, mode func

# Core clock
create_clock -name core_clk -period 1143 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold scan off: in this mode every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 15 [get_ports bin_out_*]
set_load 10 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_load 10 [get_ports stat_irq]
set_load 10 [get_ports scan_out*]

# Budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# Bins in from the FFT engine on the west edge
set bins_in [get_ports bin_in_*]
set_input_delay {*}$core_outside -max 460 $bins_in
set_input_delay {*}$core_outside -min 0 $bins_in

# Bins out to the channel estimator across the east channel
set_output_delay {*}$core_outside -max 570 [get_ports bin_out_*]
set_output_delay {*}$core_outside -min 0 [get_ports bin_out_*]

# AHB-Lite slave on the north edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric_outside -max 1100 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric_outside -max 1100 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# AHB inputs that the slave never reads
# htrans[0] only tells SEQ from NONSEQ, and hwdata[30:20] lie above every register field, so
# these ports reach no logic. Their delays name the clock alone: with a reference pin the timer
# takes each unloaded input as an untimed path end.
set ahb_unread [get_ports {ahb_htrans[0] ahb_hwdata[20] ahb_hwdata[21] ahb_hwdata[22] ahb_hwdata[23]
  ahb_hwdata[24] ahb_hwdata[25] ahb_hwdata[26] ahb_hwdata[27] ahb_hwdata[28] ahb_hwdata[29]
  ahb_hwdata[30]}]
set_input_delay -clock hclk -max 1100 $ahb_unread
set_input_delay -clock hclk -min 0 $ahb_unread

# Fabric reset
# The fabric deasserts hresetn on hclk like any AHB input, and this budget times that edge. The
# pin may assert at any time, so the slave's flops and the synchronizer's first stage can take
# one fall at different edges. The slave follows the synchronized reset too, so the two never
# disagree about a pending access, and no timing check is needed for the assertion.
set_input_delay {*}$fabric_outside -max 1100 [get_ports hresetn]
set_input_delay {*}$fabric_outside -min 0 [get_ports hresetn]

# Status
set_output_delay {*}$fabric_outside -max 1100 [get_ports stat_irq]
set_output_delay {*}$fabric_outside -min 0 [get_ports stat_irq]

# Scan chains, which carry no data in this mode, keep the bin budgets
# Chain 8 starts on the fabric-clock flops, so its input takes the AHB budget on hclk.
set scan_core_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14] scan_in[15]}]
set_input_delay {*}$core_outside -max 460 $scan_core_inputs
set_input_delay {*}$core_outside -min 0 $scan_core_inputs
set_input_delay {*}$fabric_outside -max 1100 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$core_outside -max 570 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Core reset
# The pin is asynchronous to both clocks and reaches only the two-flop synchronizer in the
# core domain, so its path is bounded to one core period and has no hold check. The input delay of
# zero only ties the pin to the core clock, so that the synchronizer's first stage counts as
# a timed endpoint.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_max_delay 1143 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Fabric to core
# The clocks are asynchronous. These paths are the request into its two-flop synchronizer and
# the held address, data and direction, which stay still while the request is high. One core
# period bounds them, well inside the two core edges that the request takes to cross.
set_max_delay 1143 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Core to fabric
# The acknowledge, the ready level and the interrupt cross through two-flop synchronizers in the
# fabric domain, and the read data stays still until the acknowledge is seen. One core period
# bounds them, which keeps the skew between bits far below an hclk period.
set_max_delay 1143 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
