# scan shift at 25 MHz with every flop toggling, a run that is kept out of the bench's list
[power]
workload = "+test=shift_workload"
mode = "shift"

# The window leaves out the fill at the start, because the flops toggle on every shift only once the
# alternating pattern has reached the end of each chain.
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
