# Full-rate strong filtering on every edge, over the bench's steady-state window
[power]
workload = "test=workload"
from_ns = "window_from_ns"
to_ns = "window_to_ns"
