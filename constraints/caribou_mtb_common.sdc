# Caribou-MTB constraints common to both modes (ps and fF)

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so their own delays take 10% each way
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Crossings between clk and pclk
# Every signal that crosses enters a two-flop synchronizer, or is a word held stable
# while its qualifier passes one (descriptors under start_req, the captured root and
# counters under done). One functional clk period keeps each such word well inside the
# two cycles that its qualifier takes, so the bound replaces the timed setup check.
# Shift mode keeps the functional bound of 1000 ps.
if {![info exists core_period]} {
    set core_period 1000
}
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between unrelated clocks has no meaning, and the synchronizers absorb any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and presetn only feed their two-flop reset synchronizers. Their wires are
# bounded to one clk period so that a reset reaches its first stage within one cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The reset inputs come from no clock, so a hold check against one would be arbitrary.
set_false_path -hold -from [get_ports {rst_n presetn}]
