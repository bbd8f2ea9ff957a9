# All 80 macros under BIST, over the span in which the engines' macros run too
[power]
workload = "test=bist"
from_ns = "bist_from_ns"
to_ns = "bist_to_ns"
