# Layout aim

# Time as sign-off does: the constraints' derates alone, with no crosstalk or
# share factor on top, and port delays that do not grow with the period of a
# missed clock.
set_signoff_aim -share 1 -early 1 -coupling 1 -stacks 0 -ports 0
