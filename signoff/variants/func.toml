# acquisition of the workload case in functional mode
[power]
workload = "test=workload"
mode = "func"

# The window holds the acquisition alone, from the first strobe of the case to its last, and leaves out
# the configuration before it and the readout after it, which takes two thirds of the run.
from_ns = "acquisition_start_ns"
to_ns = "acquisition_end_ns"
