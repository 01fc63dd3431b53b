# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
create_clock -name ts_clk -period 10000 [get_ports ts_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# The tester holds scan_en high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# test_mode holds the internal resets inactive and opens every clock gate but the sensor's.
set_case_analysis 1 [get_ports test_mode]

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

# CLK: ENGINE PORTS AND CHAINS 0 TO 13
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set engine_in [get_ports {rx_valid rx_data[*] rx_sop rx_eop rx_mty[*] tx_ready
                          cmd_valid cmd_data[*] cmd_last cpl_ready
                          sgl_arready sgl_rvalid sgl_rdata[*] sgl_rid[*] sgl_rresp[*] sgl_rlast
                          pld_awready pld_wready pld_bvalid pld_bid[*] pld_bresp[*]
                          scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                          scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set engine_out [get_ports {rx_ready tx_valid tx_data[*] tx_sop tx_eop tx_mty[*]
                           cmd_ready cpl_valid cpl_data[*]
                           sgl_arvalid sgl_araddr[*] sgl_arid[*] sgl_arlen[*] sgl_arsize[*] sgl_arburst[*]
                           sgl_arcache[*] sgl_arprot[*] sgl_rready
                           pld_awvalid pld_awaddr[*] pld_awid[*] pld_awlen[*] pld_awsize[*] pld_awburst[*]
                           pld_awcache[*] pld_awprot[*] pld_wvalid pld_wdata[*] pld_wstrb[*] pld_wlast pld_bready
                           scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                           scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$outside -max 3000 $engine_in
set_input_delay {*}$outside -min 0 $engine_in
set_output_delay {*}$outside -max 3000 $engine_out
set_output_delay {*}$outside -min 0 $engine_out

# CLK: RESET
# rst_n has no budget of its own. test_mode blocks its clear of the three AXI4 valid registers, so in
# shift only the first stage of its synchronizer reads it, within the functional bound of one clk period.
set_max_delay -ignore_clock_latency 833 -from [get_ports rst_n]
# The synchronizer absorbs any arrival of rst_n, so hold does not apply.
set_false_path -hold -from [get_ports rst_n]

# APB_PCLK: APB SLAVE AND CHAIN 14
set outside [at_mean_arrival apb_pclk]

set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[14]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[14]}]
set_input_delay {*}$outside -max 3000 $apb_in
set_input_delay {*}$outside -min 0 $apb_in
set_output_delay {*}$outside -max 3000 $apb_out
set_output_delay {*}$outside -min 0 $apb_out

# APB_PCLK AND TS_CLK: RESET
# apb_presetn is asynchronous to both clocks and is read only by the first stages of their reset synchronizers.
set_max_delay -ignore_clock_latency 833 -from [get_ports apb_presetn]
# The synchronizers absorb any arrival of apb_presetn, so hold does not apply.
set_false_path -hold -from [get_ports apb_presetn]

# TS_CLK: CHAIN 15
set outside [at_mean_arrival ts_clk]

set_input_delay {*}$outside -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# CROSSINGS
# The tester drives the three clocks from separate pins, so the functional crossings stay asynchronous
# in shift. They keep the functional bound of one clk period and drop hold.
set_max_delay -ignore_clock_latency 833 -from [get_clocks clk] -to [get_clocks apb_pclk]
# Synchronized crossing from clk to apb_pclk, no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# Synchronized crossing from apb_pclk to clk, bounded to one clk period.
set_max_delay -ignore_clock_latency 833 -from [get_clocks apb_pclk] -to [get_clocks clk]
# Synchronized crossing from apb_pclk to clk, no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# Synchronized crossing from apb_pclk to ts_clk, bounded to one clk period.
set_max_delay -ignore_clock_latency 833 -from [get_clocks apb_pclk] -to [get_clocks ts_clk]
# Synchronized crossing from apb_pclk to ts_clk, no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks ts_clk]
# Synchronized crossing from ts_clk to apb_pclk, bounded to one clk period.
set_max_delay -ignore_clock_latency 833 -from [get_clocks ts_clk] -to [get_clocks apb_pclk]
# Synchronized crossing from ts_clk to apb_pclk, no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks apb_pclk]

# No path joins clk and ts_clk, so that pair has no bound.
