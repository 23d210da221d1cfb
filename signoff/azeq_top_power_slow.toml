# Each partition counts with its own run at the same corner, whose figure make power-corners
# writes into the second file. Sign-off would otherwise take the partition's typical run, or
# count nothing where that run is missing.
include = ["signoff/azeq_top.toml", "build/power/azeq_chan_power_slow.toml"]

# The slow corner is at 125 C, so its leakage is the hot leakage of the mission.
[power]
corner = "slow_1p08V_125C"
