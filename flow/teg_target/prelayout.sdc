# The flow reads the partition's constraints with the clock model that stands until the
# tree is built. The flow copies this file, so both are found by absolute path.
source $::env(TARGET_SDC)
source $::env(TARGET_CLOCK_MODEL)
