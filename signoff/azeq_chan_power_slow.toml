include = "signoff/azeq_chan.toml"

# The slow corner is at 125 C, so its leakage is the hot leakage of the mission.
[power]
corner = "slow_1p08V_125C"
