# written by scripts/power_windows.py from the gaps run at 0.888 ns: 3073 beats in 8557 cycles
[power]
workload = "test=gaps"
from_ns = 70.152
to_ns = 7668.768
