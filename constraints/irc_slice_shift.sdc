# Slice constraints, mode shift

# Core clock from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have one typical view, used at every corner, so their delays are derated twice as much.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Hold scan on: every flop takes its scan input, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads at the slice pins
# The loads follow the top's routed nets with margin (Jizera-IRC floorplan and clocking,
# section Slice port budgets). On an input, the load slows the driving cell's edge to about
# what the top's wires give the pin.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 24 [all_inputs -no_clocks]
set_load 50 [get_ports out_*]
set_load 36 [get_ports scan_out*]

# Leave the top's wire from an output pin its share of the slew limit
# A net from a slice pin to its merge gate can run about 200 um over the slices, whose wire
# alone slows the edge by about 0.2 ns at SS, so the pin's own edge must stay near 0.2 ns.
set_max_transition 200 [all_outputs]

# Budgets from the mean clock arrival at the slice registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Every port, as the top's scan paths drive and sample it
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core_outside -max 3000 $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set_output_delay {*}$core_outside -max 3000 [all_outputs]
set_output_delay {*}$core_outside -min 0 [all_outputs]
