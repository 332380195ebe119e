# Repair aim

# Close every end within reach, not only the worst, so that the paths left
# failing are those that the RTL must shorten.
set_opt_config -close_reachable 1

# Price speed above area. At the default price the repair left weak drivers
# (INVxp33, AOI22xp33) on long wires of failing paths, and the core has room.
set_opt_config -area_per_period 10
