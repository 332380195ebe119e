# Orrisroot-TBM after the late kit update
#
# Run with -D results=build/orrisroot_tbm_eco after make eco, so that the
# included configuration's files are the ECO's: its final.def, final.gds and
# synth.v, the signed-off synthesized netlist with the banned cells replaced
# as the ECO replaces them. Without it the final layout is the frozen start
# itself, and the frozen check fails. The ECO writes the cells that it removes
# or moves as frozen_except.toml in its folder, which comes in here.
include = ["signoff/orrisroot_tbm.limits.toml", "signoff/orrisroot_tbm.toml",
           "build/orrisroot_tbm_eco/frozen_except.toml"]

# updated Liberty and extraction rules, from make kit
# The sign-off Liberty has no banned cell at all, so a banned instance left in
# the ECO's layout or netlist has no timing view and fails constrained (views),
# size and structure (mapped), gatesim and power. The flow's copy keeps them
# with dont_use, so that the ECO can read and time the signed-off database.
[[corner]]
name = "SS"
lib = ["build/kit/signoff/asap7sc7p5t_*_LVT_SS_nldm_*", "build/kit/signoff/asap7sc7p5t_*_RVT_SS_nldm_*",
       "build/kit/signoff/asap7sc7p5t_*_SLVT_SS_nldm_*"]
rcx = "build/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/kit/signoff/asap7sc7p5t_*_LVT_TT_nldm_*", "build/kit/signoff/asap7sc7p5t_*_RVT_TT_nldm_*",
       "build/kit/signoff/asap7sc7p5t_*_SLVT_TT_nldm_*"]
rcx = "build/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/kit/signoff/asap7sc7p5t_*_LVT_FF_nldm_*", "build/kit/signoff/asap7sc7p5t_*_RVT_FF_nldm_*",
       "build/kit/signoff/asap7sc7p5t_*_SLVT_FF_nldm_*"]
rcx = "build/kit/asap7/rcx_patterns.rules"

# against the signed-off layout
# Function is judged by equiv and rtl, since the start's banned cells have no
# view here. Placement holds every start cell, so the ECO lists the cells that
# it removes or moves under except (frozen_except.toml), with this reason.
[frozen]
start = "build/orrisroot_tbm/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO splits the full adders and majority gates into allowed gates and legalizes the cells that it widens; macros and all other cells stay in place"

# instances changed by the ECO
[[goal]]
figure = "instances_changed"
value = "cells_added + cells_removed + cells_resized"
