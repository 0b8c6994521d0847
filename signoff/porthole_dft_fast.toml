# release 1.4's supply currents at the fast corner for drop and electromigration; every other
# setting and limit is release 1.4's configuration
include = ["signoff/porthole_dft.toml"]
name = "porthole_dft-fast"

[power]
corner = "fast_1p32V_m40C"
