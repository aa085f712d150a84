# Functional power and IR come from the workload run at the core clock.
[power]
workload = "test=workload"
