# Layout aim

# Have placement, repair and reports foretell sign-off's reading of the constraints.
set_signoff_aim
