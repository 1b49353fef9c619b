# The leakage-recovery ECO on the released block is held to the block's own limits
include = "signoff/tench_rld.limits.toml"
