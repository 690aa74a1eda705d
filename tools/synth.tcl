# Caribou-MTB synthesis with gatesyn (gatesyn tools/synth.tcl)

set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(SYNTH_THREADS)

# Liberty at SS
# LVT comes first and alone brings its sequential cells, so every flop and clock
# gate is LVT. RVT and SLVT add logic cells only.
proc slow_lib {group vt} {
    set found [glob -nocomplain $::lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
        error "expected one $group $vt SS library in $::lib_dir, found [llength $found]"
    }
    return [lindex $found 0]
}

foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [slow_lib $group LVT]
}
foreach vt {RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [slow_lib $group $vt]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# Cells kept out
# The sub-unit drives are barred as in the stock platform and the layout flow. Every
# flop must have an SDFH twin for the scan swap in the layout flow, so flops with a
# Q output, with asynchronous controls, and latches are barred. Scan cells come
# from the layout flow, never from synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* SDF*}

# Design rules
# Registers keep their names and bits, including those that are constant or equal
# from reset on, so that the register-by-register checks of the layout can follow
# them. Same polarity keeps every register from holding its complement.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n presetn}

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
link_design $::env(SYNTH_TOP)

# Instantiated clock gates stay, the always-enabled ones too
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

proc read_constraints {} {
    foreach sdc $::env(SYNTH_SDC) {
        read_sdc -read_dir $::env(SIGNOFF_DIR) $sdc
    }
}
read_constraints

# Margin for layout
# Cells are timed 10% late here instead of the constraints' 5%, which leaves room
# for the clock tree and wires of the layout. On the first full netlist this cost
# 1.3% more cells and 0.2% more area.
set_timing_derate -late -cell_delay 1.10

# Clock gates for register enables
# SYNTH_CLOCK_GATING gives the fewest register bits that share an enable to get a
# gate. The gates come with their test enable tied low, which the layout's scan swap
# moves onto scan_en. The hints let the equivalence check follow the gated registers.
set gating_bits [expr {[info exists ::env(SYNTH_CLOCK_GATING)] ? $::env(SYNTH_CLOCK_GATING) : ""}]
if {$gating_bits ne ""} {
    set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits $gating_bits
}

# SYNTH_EFFORT, when set, is the effort of the build (low, medium, high or max).
set effort_option {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    set effort_option [list -effort $::env(SYNTH_EFFORT)]
}
synthesize {*}$effort_option -stages $out/stages
if {$gating_bits ne ""} {
    write_hints $out/stages
}

# Netlist and reference
write_netlist $out/$::env(SYNTH_TOP).v
write_reference -findings $out/reference.findings $out/reference.v

# Reports, at the derate of the constraints again
read_constraints
report_results > $out/results.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/timing_setup.rpt
report_checks -path_delay min -path_count 5 > $out/timing_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout > $out/electrical.rpt

# Cell count by threshold voltage
# Logic cells leave out buffers and tie cells, as the size limit counts them.
array set count {LVT 0 RVT 0 SLVT 0 macro 0 buffer 0 tie 0 flop 0 clock_gate 0}
set total 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    if {[get_property $cell is_macro] || [string match fakeram* $master]} {
        incr count(macro)
        continue
    }
    switch -glob -- $master {
        *_ASAP7_75t_SL { incr count(SLVT) }
        *_ASAP7_75t_R { incr count(RVT) }
        *_ASAP7_75t_L { incr count(LVT) }
    }
    if {[get_property $cell is_buffer]} {
        incr count(buffer)
    } elseif {[string match TIE* $master]} {
        incr count(tie)
    }
    if {[string match DFF* $master]} {
        incr count(flop)
    } elseif {[string match ICG* $master]} {
        incr count(clock_gate)
    }
}
set standard [expr {$count(LVT) + $count(RVT) + $count(SLVT)}]
set logic [expr {$standard - $count(buffer) - $count(tie)}]

set summary [open $out/counts.txt w]
puts $summary "cells $total"
puts $summary "standard_cells $standard"
puts $summary "logic_cells $logic"
puts $summary "macros $count(macro)"
foreach key {LVT RVT SLVT buffer tie flop clock_gate} {
    puts $summary "$key $count($key)"
}
puts $summary [format "slvt_share %.3f" [expr {$standard ? double($count(SLVT)) / $standard : 0.0}]]
close $summary
