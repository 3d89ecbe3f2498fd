# ============================================================================
# clock_plan.tcl  Planned clock arrivals before the tree
# ============================================================================

# Early macro clock
# The macro clock pins will hang on an early branch of the tree, 60 ps ahead
# of the mean register arrival, because the macros ask 50 ps of hold on every
# input. Until the tree is built, a latency on those pins stands in for it.
set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_32x46"] -filter "direction == input && is_clock == 1"]
set_clock_latency -60 $macro_clock_pins
puts "clock_plan.tcl: [llength $macro_clock_pins] macro clock pins 60 ps early"
