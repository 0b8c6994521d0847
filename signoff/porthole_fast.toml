# supply currents at the fast corner for drop and electromigration; every other setting and limit
# is the release configuration's
include = ["signoff/porthole.toml"]
name = "porthole-fast"

[power]
corner = "fast_1p32V_m40C"
