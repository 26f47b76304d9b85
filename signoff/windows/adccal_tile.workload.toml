# written by scripts/power_windows.py from the workload run at 0.888 ns: 6145 beats in 6145 cycles
[power]
workload = "test=workload"
from_ns = 73.704
to_ns = 5530.464
