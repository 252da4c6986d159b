# The flow reads the chip's constraints with the clock model that stands until the tree
# is built, on ideal clocks. The flow copies this file, so both are found by absolute path.
source $::env(TEG_CHIP_SDC)
unset_propagated_clock [all_clocks]
source $::env(TEG_CHIP_CLOCK_MODEL)
