include = ["signoff/marlow_mcc.limits.toml", "signoff/settings/marlow_mcc.toml"]
design = "design.json"

# The workload of the sign-off of record at the slow corner, whose 100 C gives the cells' hot leakage
[power]
workload = "+test=workload +revision=5"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
corner = "SS"
