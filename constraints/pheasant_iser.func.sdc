# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
create_clock -name ts_clk -period 50000 [get_ports ts_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset bypass and the clock gates' test enables follow test_mode, which is held low outside test.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The kit's SRAM models have a typical view only, so they carry 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256 */fakeram7_256x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CLK: TRANSPORT
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set transport_in [get_ports {rx_valid rx_data[*] rx_sop rx_eop rx_mty[*] tx_ready}]
set transport_out [get_ports {rx_ready tx_valid tx_data[*] tx_sop tx_eop tx_mty[*]}]
set_input_delay {*}$outside -max 300 $transport_in
set_input_delay {*}$outside -min 0 $transport_in
set_output_delay {*}$outside -max 300 $transport_out
set_output_delay {*}$outside -min 0 $transport_out

# CLK: HOST QUEUE AND COMPLETIONS
set host_in [get_ports {cmd_valid cmd_data[*] cmd_last cpl_ready}]
set host_out [get_ports {cmd_ready cpl_valid cpl_data[*]}]
set_input_delay {*}$outside -max 375 $host_in
set_input_delay {*}$outside -min 0 $host_in
set_output_delay {*}$outside -max 375 $host_out
set_output_delay {*}$outside -min 0 $host_out

# CLK: AXI4 MASTERS
set axi_in [get_ports -filter "direction == input" {sgl_* pld_*}]
set axi_out [get_ports -filter "direction == output" {sgl_* pld_*}]
set_input_delay {*}$outside -max 415 $axi_in
set_input_delay {*}$outside -min 0 $axi_in
set_output_delay {*}$outside -max 415 $axi_out
set_output_delay {*}$outside -min 0 $axi_out

# CLK: SCAN CHAINS 0 TO 13
# Scan ports are idle in functional mode. Each scan_out still carries its chain's last register,
# so both directions get the AXI ports' 415 ps budget against the chain's clock; shift holds them to 3 ns.
set chains_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                          scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                           scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$outside -max 415 $chains_in
set_input_delay {*}$outside -min 0 $chains_in
set_output_delay {*}$outside -max 415 $chains_out
set_output_delay {*}$outside -min 0 $chains_out

# CLK: RESET
# rst_n is synchronous to clk but has no budget of its own. The first stage of its synchronizer and
# the clear of the arvalid, awvalid and wvalid registers read it, each within one clk period of the pin.
set_max_delay -ignore_clock_latency 833 -from [get_ports rst_n]
# Hold does not apply, because the synchronizer absorbs any arrival, a valid register that takes the
# fall an edge early only clears sooner, and at the rise the unit replicas keep the valids clear for
# three more cycles.
set_false_path -hold -from [get_ports rst_n]

# APB_PCLK: APB SLAVE AND SCAN CHAIN 14
set outside [at_mean_arrival apb_pclk]

set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 4000 $apb_in
set_input_delay {*}$outside -min 0 $apb_in
set_output_delay {*}$outside -max 4000 $apb_out
set_output_delay {*}$outside -min 0 $apb_out

set_input_delay {*}$outside -max 415 [get_ports {scan_in[14]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$outside -max 415 [get_ports {scan_out[14]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[14]}]

# APB_PCLK AND TS_CLK: RESET
# apb_presetn is asynchronous to both clocks and is read only by the first stages of their reset synchronizers.
set_max_delay -ignore_clock_latency 833 -from [get_ports apb_presetn]
# The synchronizers absorb any arrival of apb_presetn, so hold does not apply.
set_false_path -hold -from [get_ports apb_presetn]

# TS_CLK: THERMAL SENSOR AND SCAN CHAIN 15
# The sensor's own views time its pins against its clock pin, which ts_clk reaches through the
# sensor clock gate, so its pins need no delays here.
set outside [at_mean_arrival ts_clk]

set_input_delay {*}$outside -max 415 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 415 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# CROSSINGS
# Configuration, counters and their handshakes cross between clk and apb_pclk through two-flop
# synchronizers and held data. Bound the wire and logic delay to one clk period and drop hold.
set_max_delay -ignore_clock_latency 833 -from [get_clocks clk] -to [get_clocks apb_pclk]
# Synchronized crossing from clk to apb_pclk, no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# Synchronized crossing from apb_pclk to clk, bounded to one clk period.
set_max_delay -ignore_clock_latency 833 -from [get_clocks apb_pclk] -to [get_clocks clk]
# Synchronized crossing from apb_pclk to clk, no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# Sensor enable and channel cross from apb_pclk to ts_clk through synchronizers, and samples come
# back through a handshake with held data. Both directions keep the same one-period bound.
set_max_delay -ignore_clock_latency 833 -from [get_clocks apb_pclk] -to [get_clocks ts_clk]
# Synchronized crossing from apb_pclk to ts_clk, no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks ts_clk]
# Synchronized crossing from ts_clk to apb_pclk, bounded to one clk period.
set_max_delay -ignore_clock_latency 833 -from [get_clocks ts_clk] -to [get_clocks apb_pclk]
# Synchronized crossing from ts_clk to apb_pclk, no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks apb_pclk]

# No path joins clk and ts_clk, so that pair has no bound.
