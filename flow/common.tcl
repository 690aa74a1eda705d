# Libraries, paths and settings shared by the layout stages

set design_top caribou_mtb
set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set platform_dir [env_or PLATFORM_DIR [file join [env_or FLOW_HOME /opt/orfs/flow] platforms asap7]]
set result_dir [file normalize [env_or LAYOUT_DIR [file join $repo_dir build layout]]]
set netlist_file [env_or SYNTH_NETLIST [file join $repo_dir build synth caribou_mtb.v]]
set sdc_file [env_or FLOW_SDC [file join $repo_dir constraints caribou_mtb_func.sdc]]
file mkdir $result_dir

set_thread_count [env_or FLOW_THREADS 4]

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list \
    $platform_dir/lef/fakeram_256x128.lef \
    $platform_dir/lef/fakeram7_64x256.lef]

# Timing views at SS, LVT first
set lib_dir $platform_dir/lib/NLDM
set liberty_files {}
foreach vt {LVT RVT SLVT} {
    lappend liberty_files \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend liberty_files $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib
foreach liberty $liberty_files {
    read_liberty $liberty
}

# Cells that repair never picks
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}

# Floorplan
set site_name asap7sc7p5t
set core_utilization 0.54
set core_aspect 1.5
set core_margin_rows 8
set block_buffer_master fakeram_256x128
set level_queue_master fakeram7_64x256
set macro_channel 10.0
set macro_pin_keepout 4.0
set macro_halo 2.0
set macro_stack_gap 0.48
set output_strip 20.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set side_pin_layer M4
set north_pin_layer M5

# Power grid
set grid_pin_layer M9

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.60

# Scan
set scan_chains 16
set asynchronous_inputs {rst_n presetn}
set scan_out_buffer BUFx2_ASAP7_75t_R

# Repair
set slew_margin 10
set cap_margin 10

proc load_stage {name} {
    read_db [file join $::result_dir $name.odb]
    # With scan_en left free, repair also sees the shift paths.
    set ::scan_en_free 1
    read_sdc $::sdc_file
    source $::platform_dir/setRC.tcl
    # The kit gives M8 and M9 no resistance, which stops the drop analysis, so they
    # take the values of the extraction rules.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {name} {
    write_db [file join $::result_dir $name.odb]
    write_def [file join $::result_dir $name.def]
}
