# CLOCKS
create_clock -name sys_clk -period 964.5 [get_ports sys_clk]
create_clock -name rx_clk -period 1286 [get_ports rx_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 10000 [get_ports tck]

set_clock_uncertainty -setup 29 [get_clocks sys_clk]
set_clock_uncertainty -setup 38.6 [get_clocks rx_clk]
set_clock_uncertainty -setup 300 [get_clocks {pclk tck}]
set_clock_uncertainty -hold 10 [get_clocks {sys_clk rx_clk pclk tck}]

# PORT DRIVERS AND LOADS
# The block's Liberty views are written without the drivers, since a timing model
# counts the clock port's driver into every arc
if {![info exists ::views_no_driver]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {sys_clk rx_clk pclk tck}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 4 [all_outputs]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files and payload banks have a typical Liberty view only, so
# their cell delays take a further 10%. A lib cell's own derate replaces the
# global one in OpenSTA rather than adding to it, so the macros carry the sum,
# 15% each way, at every corner.
set_timing_derate -cell_delay -early 0.85 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.15 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -early 0.85 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.15 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -early 0.85 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.15 [get_lib_cells */fakeram_256x64]

# RESETS
# Each reset pin is asynchronous and enters only its reset synchronizer, so
# the pin is held to one period of its domain and has no hold check.
set_max_delay -ignore_clock_latency 964.5 -from [get_ports sys_rst_n]
set_max_delay -ignore_clock_latency 1286 -from [get_ports rx_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports {sys_rst_n rx_rst_n apb_rst_n}]
