include = "signoff/azeq_chan.toml"

[power]
corner = "fast_1p32V_m40C"
