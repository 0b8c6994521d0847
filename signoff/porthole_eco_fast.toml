# release 1.2's supply currents at the fast corner for drop and electromigration; every other
# setting and limit is release 1.2's configuration
include = ["signoff/porthole_eco.toml"]
name = "porthole_eco-fast"

[power]
corner = "fast_1p32V_m40C"
