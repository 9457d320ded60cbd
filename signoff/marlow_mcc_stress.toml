include = ["signoff/marlow_mcc.limits.toml", "signoff/settings/marlow_mcc.toml"]
design = "design_power.json"

# The stress run: a record on every trace cycle over every order-table set, records held in the log and read out
[power]
workload = "+test=stress +revision=5"
from_ns = "stress_start_ns"
to_ns = "stress_end_ns"
