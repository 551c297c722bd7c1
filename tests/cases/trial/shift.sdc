# core clock, scan shift
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb clock, scan shift
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# block insertion delay
# Each clock reaches the block's pin early by the block's own insertion delay, taken in a session of the
# block alone ($core_insertion and $apb_insertion, in ps), so that the block's port registers see the
# edge at the top's edge, from which the port budgets count.
set_clock_latency -source [expr {-$core_insertion}] [get_clocks core_clk]
set_clock_latency -source [expr {-$apb_insertion}] [get_clocks apb_clk]
set_propagated_clock [all_clocks]

# test controls
# scan shift: every scan flip-flop takes its scan input and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]
# scan shift: the reset synchronizers are bypassed so that the resets come straight from their ports
set_case_analysis 1 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The block's late and early models carry the block's own on-chip variation, so the top's derate is
# not applied to them again. The flat run has no such cell and keeps the derates above.
set block_models [get_lib_cells -quiet */pombal_btb]
if {[llength $block_models]} {
  set_timing_derate -early -cell_delay 1.0 $block_models
  set_timing_derate -late -cell_delay 1.0 $block_models
}

# the SRAM has only a typical view, so it takes twice the cells' derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells -quiet */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells -quiet */fakeram_256x64]

# port budgets
# The budgets count from the top's edge, which the early source latency has moved to the block's port
# registers, so the latency is not added to the port delays again.
set fetch_inputs [get_ports {req_valid req_addr* l1_busy* vic_valid vic_entry*}]
set_input_delay -clock core_clk -source_latency_included -max 5000 $fetch_inputs
set_input_delay -clock core_clk -source_latency_included -min 0 $fetch_inputs

set fetch_outputs [get_ports {req_ready vic_ready inst0_valid inst0_entry* inst1_valid inst1_entry*}]
set_output_delay -clock core_clk -source_latency_included -max 5000 $fetch_outputs
set_output_delay -clock core_clk -source_latency_included -min 0 $fetch_outputs

set backend_inputs [get_ports {res_valid res_entry*}]
set_input_delay -clock core_clk -source_latency_included -max 5000 $backend_inputs
set_input_delay -clock core_clk -source_latency_included -min 0 $backend_inputs

set backend_outputs [get_ports res_ready]
set_output_delay -clock core_clk -source_latency_included -max 5000 $backend_outputs
set_output_delay -clock core_clk -source_latency_included -min 0 $backend_outputs

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay -clock apb_clk -source_latency_included -max 5000 $apb_inputs
set_input_delay -clock apb_clk -source_latency_included -min 0 $apb_inputs

set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay -clock apb_clk -source_latency_included -max 5000 $apb_outputs
set_output_delay -clock apb_clk -source_latency_included -min 0 $apb_outputs

set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock core_clk -source_latency_included -max 5000 $core_scan_inputs
set_input_delay -clock core_clk -source_latency_included -min 0 $core_scan_inputs

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock core_clk -source_latency_included -max 5000 $core_scan_outputs
set_output_delay -clock core_clk -source_latency_included -min 0 $core_scan_outputs

set_input_delay -clock apb_clk -source_latency_included -max 5000 [get_ports {scan_in[7]}]
set_input_delay -clock apb_clk -source_latency_included -min 0 [get_ports {scan_in[7]}]
set_output_delay -clock apb_clk -source_latency_included -max 5000 [get_ports {scan_out[7]}]
set_output_delay -clock apb_clk -source_latency_included -min 0 [get_ports {scan_out[7]}]

# resets
# rst_n is asynchronous and, with the synchronizers bypassed, reaches every core register; the tester
# changes it only between shift cycles, so one shift period bounds it
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
# the tester holds rst_n steady around the shift edges, so it has no hold requirement
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous and, with the synchronizer bypassed, reaches every apb register; the tester
# changes it only between shift cycles, so one shift period bounds it
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
# the tester holds presetn steady around the shift edges, so it has no hold requirement
set_false_path -hold -from [get_ports presetn]

# crossings inside the block
# no scan chain crosses between the clocks, and the functional crossings through synchronizers and
# handshake-held data keep the bound of one core clock period, here the shift period
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks apb_clk]
# the synchronizers retime every core to apb transfer, so the clocks have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# no scan chain crosses between the clocks, and the functional crossings keep the bound of one core
# clock period, here the shift period
set_max_delay -ignore_clock_latency 10000 -from [get_clocks apb_clk] -to [get_clocks core_clk]
# the synchronizers retime every apb to core transfer, so the clocks have no hold relation
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
