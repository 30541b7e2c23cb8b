# CLOCKS
create_clock -name core_clk -period 10.0 [get_ports core_clk]
create_clock -name adc_a_clk -period 20.0 [get_ports adc_a_clk]
create_clock -name adc_b_clk -period 20.0 [get_ports adc_b_clk]
create_clock -name cmd_clk -period 20.0 [get_ports cmd_clk]

# The output clock is core_clk divided by two in a register and forwarded through its pad. Its
# edges are timed at the port, where the board sees them, once the tree is built, and only with
# one corner loaded: the implementation flow loads all corners in one session, where the forwarded
# clock's latency mixes them, so the flow keeps the budget below and the link is balanced by hand.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set forwarded [expr {$tree_built && [info exists ::env(SIGNOFF_MODE)]}]
if {$forwarded} {
  create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 2 [get_ports out_clk]
}

# Each ADC and command domain is clocked through a test clock mux. Sign-off holds test_mode at 0,
# which disables the mux's test input arc, so there the domain registers take the port clock and
# its input budgets count from the clock pad, as the board sees them. The implementation flow
# leaves test_mode free and both mux inputs reach the registers, so once the tree is built the
# mux output gets a generated clock of its functional input. Before that the tree builder would
# stop at it.
if {$tree_built && ![info exists ::env(SIGNOFF_MODE)]} {
  foreach mux [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2" *clock_mux*] {
    set functional [get_pins -of_objects $mux -filter "lib_pin_name == A0"]
    set master [get_clocks -quiet [get_property $functional clocks]]
    if {[llength $master] != 1} {
      error "clock mux [get_full_name $mux] has [llength $master] clocks on its functional input"
    }
    create_generated_clock -name [get_name $master]_mux -combinational -source $functional \
      [get_pins -of_objects $mux -filter "direction == output"]
  }
}

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE PINS
# Both test pins stay free in the implementation flow, so that repair also sees the test clock
# muxes and the shift paths. Sign-off holds them.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # The test clock muxes pass the functional clocks.
  set_case_analysis 0 [get_ports test_mode]
  # Every scan flop takes its functional input.
  set_case_analysis 0 [get_ports scan_enable]
}

# BOARD
set_load 10.0 [all_outputs]
set_input_transition 1.0 [all_inputs]

# ADC A, ADC B AND COMMAND INPUTS
# Center-aligned DDR: data is valid from 3.0 ns before to 3.0 ns after each clock edge at the pin,
# so it changes between 3.0 and 7.0 ns after the opposite edge.
set_input_delay -clock adc_a_clk -min 3.0 [get_ports adc_a_data*]
set_input_delay -clock adc_a_clk -max 7.0 [get_ports adc_a_data*]
set_input_delay -clock adc_a_clk -clock_fall -min 3.0 -add_delay [get_ports adc_a_data*]
set_input_delay -clock adc_a_clk -clock_fall -max 7.0 -add_delay [get_ports adc_a_data*]

set_input_delay -clock adc_b_clk -min 3.0 [get_ports adc_b_data*]
set_input_delay -clock adc_b_clk -max 7.0 [get_ports adc_b_data*]
set_input_delay -clock adc_b_clk -clock_fall -min 3.0 -add_delay [get_ports adc_b_data*]
set_input_delay -clock adc_b_clk -clock_fall -max 7.0 -add_delay [get_ports adc_b_data*]

set_input_delay -clock cmd_clk -min 3.0 [get_ports {cmd_data* cmd_valid}]
set_input_delay -clock cmd_clk -max 7.0 [get_ports {cmd_data* cmd_valid}]
set_input_delay -clock cmd_clk -clock_fall -min 3.0 -add_delay [get_ports {cmd_data* cmd_valid}]
set_input_delay -clock cmd_clk -clock_fall -max 7.0 -add_delay [get_ports {cmd_data* cmd_valid}]

# OUTPUT LINK
# A word leaves on every core_clk edge and must change within 1.5 ns of the out_clk edge that
# the same core_clk edge makes.
set link_outputs [get_ports {out_data* out_valid}]
if {$forwarded} {
  set_output_delay -clock out_clk -max -1.5 $link_outputs
  set_output_delay -clock out_clk -min 1.5 $link_outputs
  set_output_delay -clock out_clk -clock_fall -max -1.5 -add_delay $link_outputs
  set_output_delay -clock out_clk -clock_fall -min 1.5 -add_delay $link_outputs
  # Setup and hold compare a word with the out_clk edge of its own launch. out_clk has twice the
  # period of core_clk, so the launch edge moves (-start), not the capture edge.
  set_multicycle_path -setup -start 0 -to $link_outputs
  set_multicycle_path -hold -start -1 -to $link_outputs
} elseif {$tree_built} {
  # In the implementation flow the link rests on the balance of its own clock trees and is judged
  # at sign-off. Repair must not buffer these paths, since out_clk is also their data.
  set_false_path -to [get_ports {out_data* out_valid out_clk}]
} else {
  # Until the tree is built, register, pad and board load must fit in 6.0 ns, which keeps the
  # output registers and the divider at their pads.
  set_output_delay -clock core_clk -max 4.0 [get_ports {out_data* out_valid out_clk}]
  set_output_delay -clock core_clk -min 0.0 [get_ports {out_data* out_valid out_clk}]
}

# ASYNCHRONOUS INPUTS
# The strobes, out_ready and bist_start reach two-flop synchronizers, and rst_n reaches the reset
# synchronizers of every domain.
set async_inputs [get_ports {pixel_advance beam_blank out_ready bist_start rst_n}]
set_input_delay -clock core_clk 0.0 $async_inputs
set_max_delay 10.0 -ignore_clock_latency -from $async_inputs   ;# one core period to the first stage
set_false_path -hold -from $async_inputs                       ;# asynchronous, so no hold relation

# BIST STATUS
# bist_pass and bist_fail are levels, read by the tester after the run has ended.
set bist_outputs [get_ports {bist_pass bist_fail}]
set_output_delay -clock core_clk 0.0 $bist_outputs
set_max_delay 10.0 -ignore_clock_latency -to $bist_outputs     ;# settled one core period after a change
set_false_path -hold -to $bist_outputs                         ;# read as static levels

# CLOCK DOMAIN CROSSINGS
# ADC and command samples reach core_clk through FIFOs with Gray-coded pointers, and the read
# pointers return. The domain clocks are the port clocks and, in the implementation flow once
# the tree is built, their mux clocks. One core period bounds each crossing, so a pointer is never
# seen two codes apart.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks adc_a_clk*] -to [get_clocks core_clk] ;# ADC A entries and write pointer
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_a_clk*] ;# ADC A read pointer and reset
set_false_path -hold -from [get_clocks adc_a_clk*] -to [get_clocks core_clk] ;# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_a_clk*] ;# asynchronous clocks, no hold relation

set_max_delay 10.0 -ignore_clock_latency -from [get_clocks adc_b_clk*] -to [get_clocks core_clk] ;# ADC B entries and write pointer
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_b_clk*] ;# ADC B read pointer and reset
set_false_path -hold -from [get_clocks adc_b_clk*] -to [get_clocks core_clk] ;# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_b_clk*] ;# asynchronous clocks, no hold relation

set_max_delay 10.0 -ignore_clock_latency -from [get_clocks cmd_clk*] -to [get_clocks core_clk] ;# command bytes and write pointer
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cmd_clk*] ;# command read pointer and reset
set_false_path -hold -from [get_clocks cmd_clk*] -to [get_clocks core_clk] ;# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cmd_clk*] ;# asynchronous clocks, no hold relation
