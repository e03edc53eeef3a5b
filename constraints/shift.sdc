# units: ps and fF
source /opt/signoff/sdc.tcl

# core clock, shift speed
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# shift mode
# scan_mode is high in every test cycle and bypasses both reset synchronizers to their pins.
# scan_en stays free, so that its paths to the scan flops and clock gates are timed here, at the
# shift period and against its budget, for setup and hold.
set_case_analysis 1 [get_ports scan_mode]

# Both resets are held high while chains shift. With scan_mode high they reach the gated transfer
# outputs without a synchronizer, so that path carries no edge in this mode and is not timed.
set_false_path -from [get_ports {rst_n ring_rst_n}] -to [all_outputs]
