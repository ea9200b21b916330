set mode $::env(TOP_MODE)

# clocks
set core_period 1000.0
set lane_period 6399.4
set apb_period 10000.0
if {$mode eq "shift"} {
  set core_period 10000.0
  set lane_period 10000.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period $lane_period [get_ports rx_clk$lane]
}
create_clock -name pclk -period $apb_period [get_ports pclk]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 200 [get_clocks rx_clk*]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [all_clocks]

# every port of the block is timed against its own clock only
set_clock_groups -asynchronous -group core_clk -group rx_clk0 -group rx_clk1 -group rx_clk2 -group rx_clk3 -group pclk

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The Liberty view of the block carries the block's own derates, so its arcs are not derated again. The view
# exists in the abstract timing only.
set block [get_lib_cells -quiet */ipfb]
if {[llength $block]} {
  set_timing_derate -early 1.0 -cell_delay $block
  set_timing_derate -late 1.0 -cell_delay $block
}

# the SRAM macros are instances in the flat netlist only
foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

# test pins
# test_mode and scan_en come straight from top ports and are held by case analysis, so they have no path
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {test_mode scan_en}]
} else {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# resets
# the raw resets end at the block's reset synchronizers, which absorb their arrival, so they have no hold check
set_false_path -hold -through [get_pins {u_ipfb/core_rst_n u_ipfb/presetn u_ipfb/rx_rst_n*}]
