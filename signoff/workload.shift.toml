# Shift power and IR come from the bench's scan-shift stimulus: every chain
# shifting at 5 ns, the copies on their four phases. It is not one of the
# bench's test runs. Its window holds every chain full and shifting.
[power]
workload = "+test=shift +period_ns=5"
from_ns = "shift_full_ns"
to_ns = "shift_end_ns"
