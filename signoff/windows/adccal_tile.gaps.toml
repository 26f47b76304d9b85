# written by scripts/power_windows.py from the gaps run at 0.888 ns: 3075 beats in 8556 cycles
[power]
workload = "test=gaps"
from_ns = 74.592
to_ns = 7672.32
