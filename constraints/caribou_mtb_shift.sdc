# Caribou-MTB scan shift mode, both clocks at 100 MHz (ps and fF)

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Shift holds every scan flop and clock gate on its test path. The shift timing
# models set scan_en_free so that scan_en keeps its setup and hold arcs, since the
# cluster times the change between shift and capture.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    set_case_analysis 1 [get_ports scan_en]
}

source [file join [file dirname [info script]] caribou_mtb_common.sdc]

# Every port gets 30% of the period, counted from the mean clock arrival
set signoff_dir /opt/signoff
if {[info exists ::env(SIGNOFF_DIR)]} {
    set signoff_dir $::env(SIGNOFF_DIR)
}
source [file join $signoff_dir sdc.tcl]
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Row stream, digest stream and scan chains 0 to 14 on clk
set core_inputs [get_ports {row_tvalid row_tdata[*] row_tkeep[*] row_tlast row_tuser[*] dig_tready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {row_tready dig_tvalid dig_tdata[*] dig_tuser[*] dig_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 3000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# APB and scan chain 15 on pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[15]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set_input_delay {*}$apb_edge -max 3000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 3000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs
