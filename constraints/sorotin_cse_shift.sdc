# Sorotin-CSE scan shift constraints

source /opt/signoff/sdc.tcl

# Mode
# test_mode high selects test_clk at both root multiplexers, bypasses the PLL and
# holds every reset synchronizer released.
set_case_analysis 1 [get_ports test_mode]
# scan_en high keeps every scan flop on its scan input for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# Test clock
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 30 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Forwarded core clock
create_generated_clock -name clk_core_out -source [get_ports test_clk] -master_clock test_clk \
    -divide_by 1 [get_ports clk_core_out]

# Drivers and loads
set inputs [get_ports -filter "direction == input" {clk_ref test_clk core* axi_* reg_* rst_n rst_ref_n test_mode scan_en scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 5 [get_ports -filter "direction == output" {core* reg_* scan_out*}]
set_load 10 [get_ports -filter "direction == output" axi_*]
set_load 10 [get_ports clk_core_out]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Tester timing
# The tester drives every input 1 ns after a test clock edge and strobes every
# output 1 ns before the next one.
set test_clock [at_mean_arrival test_clk]
set test_in [get_ports -filter "direction == input" {core* axi_* reg_* scan_in*}]
set test_out [get_ports -filter "direction == output" {core* axi_* reg_* scan_out*}]
set_input_delay {*}$test_clock 1000 $test_in
set_output_delay {*}$test_clock 1000 $test_out

# PLL lock
# lock changes with no relation to the test clock and is read only through the lock
# synchronizer, so its path is bounded without a hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_pins u_pll/lock]
set_false_path -hold -from [get_pins u_pll/lock]
