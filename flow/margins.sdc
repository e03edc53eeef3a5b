# setup margin on the tightest loops, flow only
# The forward-and-merge of the filter banks, the coalescer compares, the window check and the run
# builder's merge keep 40 ps of setup slack at SS for the kit update, which removes the smallest
# XOR and XNOR and adds 10% to M1-M4 capacitance. Their registers' setup uncertainty is raised
# from the clock's 30 ps to 70 ps, since a pin's uncertainty replaces the clock's. For the same
# reason the pins take the clock's hold uncertainty of 8 ps again: without it, hold repair saw
# none on these registers, and sign-off found 8 ps less hold slack than the flow on their scan
# links in run third-pass.
set loop_registers {}
foreach cell [all_registers -clock clk -cells] {
  if {[regexp {^(filter_bank[01]|coalescer|run_builder|coherent_ingress|dma_ingress)\.} [get_full_name $cell]]} {
    lappend loop_registers $cell
  }
}
set_clock_uncertainty -setup 70 [get_pins -of_objects $loop_registers -filter "is_clock"]
set_clock_uncertainty -hold 8 [get_pins -of_objects $loop_registers -filter "is_clock"]
