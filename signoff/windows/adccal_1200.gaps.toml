# written by scripts/power_windows.py from the gaps run at 0.834 ns: 3073 beats in 8557 cycles
[power]
workload = "test=gaps"
from_ns = 65.886
to_ns = 7202.424
