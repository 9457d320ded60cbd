include = ["signoff/marlow_mcc.limits.toml", "signoff/settings/marlow_mcc.toml"]
design = "design_power.json"

# The idle run: the checker enabled over the ring, no trace record and no ring frame in the window
[power]
workload = "+test=idle +revision=5"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
