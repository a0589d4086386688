# The power run of the base, the ECO revision and revision 2: the bench's workload run at the 640-cycle
# pace, on its steady window. fdl_lp and fdl_g3 name their power run in their limits.
[power]
workload = "test=workload"
from_ns = "activity_from_ns"
to_ns = "activity_to_ns"
