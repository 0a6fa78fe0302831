# Sorotin-CSE implementation constraints

source /opt/signoff/sdc.tcl

# Mode
# test_mode and scan_en stay free, so the flow times the functional clocks and the
# test clock in one session and repairs hold on the shift paths too. Sign-off holds
# them by case analysis in each mode.

# Core clock
# The core clock has no port of its own, so it is created on the PLL's output pin.
# The PLL's jitter is part of the setup uncertainty.
create_clock -name clk_core -period 1000 [get_pins u_pll/clk_out]

# Forwarded core clock
create_generated_clock -name clk_core_out -source [get_pins u_pll/clk_out] -master_clock clk_core \
    -divide_by 1 [get_ports clk_core_out]

# Reference clock
create_clock -name clk_ref -period 10000 [get_ports clk_ref]

# Test clock
create_clock -name test_clk -period 10000 [get_ports test_clk]

# Root multiplexers
# test_mode selects test_clk at both root multiplexers together, so the test clock
# never meets a functional clock.
set_clock_groups -logically_exclusive -group {clk_core clk_ref clk_core_out} -group {test_clk}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads
set data_inputs [get_ports -filter "direction == input" {core* axi_* reg_* rst_n rst_ref_n test_mode scan_en scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [get_ports -filter "direction == output" {core* reg_* scan_out*}]
set_load 10 [get_ports -filter "direction == output" axi_*]
set_load 10 [get_ports clk_core_out]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Core links
set core_clock [at_mean_arrival clk_core]
set core_in [get_ports -filter "direction == input" core*]
set core_out [get_ports -filter "direction == output" core*]
set_input_delay {*}$core_clock -max 350 $core_in
set_input_delay {*}$core_clock -min 0 $core_in
set_output_delay {*}$core_clock -max 350 $core_out
set_output_delay {*}$core_clock -min 0 $core_out

# Memory port
set axi_in [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_clock -max 500 $axi_in
set_input_delay {*}$core_clock -min 0 $axi_in
set_output_delay {*}$core_clock -max 500 $axi_out
set_output_delay {*}$core_clock -min 0 $axi_out

# Register port
set ref_clock [at_mean_arrival clk_ref]
set reg_in [get_ports -filter "direction == input" reg_*]
set reg_out [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$ref_clock -max 4000 $reg_in
set_input_delay {*}$ref_clock -min 0 $reg_in
set_output_delay {*}$ref_clock -max 4000 $reg_out
set_output_delay {*}$ref_clock -min 0 $reg_out

# Scan ports in functional use
set core_chains {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_scan_in [get_ports -filter "direction == input" $core_chains]
set core_scan_out [get_ports -filter "direction == output" $core_chains]
set_input_delay {*}$core_clock -max 100 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 100 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ref_clock -max 4000 [get_ports {scan_in[35]}]
set_input_delay {*}$ref_clock -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$ref_clock -max 4000 [get_ports {scan_out[35]}]
set_output_delay {*}$ref_clock -min 0 [get_ports {scan_out[35]}]

# Tester timing
# In shift the tester drives every input 1 ns after a test clock edge and strobes
# every output 1 ns before the next one. scan_en and test_mode are driven the same way.
set test_clock [at_mean_arrival test_clk]
set test_in [get_ports -filter "direction == input" {core* axi_* reg_* scan_in* scan_en test_mode}]
set test_out [get_ports -filter "direction == output" {core* axi_* reg_* scan_out*}]
set_input_delay {*}$test_clock 1000 -add_delay $test_in
set_output_delay {*}$test_clock 1000 -add_delay $test_out

# Shift holds
# Sign-off's shift mode keeps the hold check on D inputs although scan_en is 1,
# so the flow repairs them too. The tree hook brings the two roots within a
# delay cell of each other in test mode, which leaves a few D inputs between
# them to repair.

# Resets
# rst_n and rst_ref_n have no clock outside the block and enter only through reset
# synchronizers, which assert at once. Their assertion must still reach the gated
# valid outputs and the synchronous-reset flops within a core period, so every path
# from them is bounded without a hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n rst_ref_n}]
set_false_path -hold -from [get_ports {rst_n rst_ref_n}]

# PLL lock
# lock changes with no relation to any clock and is read only through the lock
# synchronizer on the reference root, so its path is bounded without a hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_pins u_pll/lock]
set_false_path -hold -from [get_pins u_pll/lock]

# Reference and core crossings
# clk_ref and clk_core have no fixed phase. Every signal between them passes a
# two-flop synchronizer, or is held stable by a synchronized handshake before it is
# sampled, so each direction is bounded by one core period without a hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ref]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ref]
