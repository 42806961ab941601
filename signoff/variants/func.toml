# acquisition of the workload case in functional mode
[power]
workload = "test=workload"
mode = "func"
