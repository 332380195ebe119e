# Repair aim

# Close every end within reach, not only the worst, so that the paths left
# failing are those that the RTL must shorten.
set_opt_config -close_reachable 1
