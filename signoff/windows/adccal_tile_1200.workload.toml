# written by scripts/power_windows.py from the workload run at 0.834 ns: 6145 beats in 6145 cycles
[power]
workload = "test=workload"
from_ns = 69.222
to_ns = 5194.152
