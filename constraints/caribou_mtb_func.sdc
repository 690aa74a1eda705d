# Caribou-MTB functional mode (ps and fF)

# The core clock runs at 1000 ps, or at core_period where the speed grade's own
# constraints set it before reading this file.
if {![info exists core_period]} {
    set core_period 1000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Scan shift is off in this mode. The layout flow sets scan_en_free so that repair
# sees the shift paths as well, which sign-off times in its own mode.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] caribou_mtb_common.sdc]

# Port budgets count from the mean clock arrival at the registers
set signoff_dir /opt/signoff
if {[info exists ::env(SIGNOFF_DIR)]} {
    set signoff_dir $::env(SIGNOFF_DIR)
}
source [file join $signoff_dir sdc.tcl]
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Row stream on clk
set row_inputs [get_ports {row_tvalid row_tdata[*] row_tkeep[*] row_tlast row_tuser[*]}]
set_input_delay {*}$core_edge -max 450 $row_inputs
set_input_delay {*}$core_edge -min 0 $row_inputs
set_output_delay {*}$core_edge -max 450 [get_ports row_tready]
set_output_delay {*}$core_edge -min 0 [get_ports row_tready]

# Digest stream on clk
set dig_outputs [get_ports {dig_tvalid dig_tdata[*] dig_tuser[*] dig_tlast}]
set_input_delay {*}$core_edge -max 400 [get_ports dig_tready]
set_input_delay {*}$core_edge -min 0 [get_ports dig_tready]
set_output_delay {*}$core_edge -max 400 $dig_outputs
set_output_delay {*}$core_edge -min 0 $dig_outputs

# Scan chains 0 to 14 on clk, 30% of the period
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set core_scan_budget [expr {0.3 * $core_period}]
set_input_delay {*}$core_edge -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs

# APB on pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 4500 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4500 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Scan chain 15 holds the pclk flops, so its ports go with pclk, at 30% of its period
set_input_delay {*}$apb_edge -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_edge -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[15]}]
