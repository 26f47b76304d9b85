# written by scripts/power_windows.py from the gaps run at 0.834 ns: 3075 beats in 8556 cycles
[power]
workload = "test=gaps"
from_ns = 70.056
to_ns = 7205.76
