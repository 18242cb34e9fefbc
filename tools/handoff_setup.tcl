# Sourced by flow/handoff_views.tcl before the timing models are written.

# Inputs of a gate are timed one by one. With laypnr's default of joint inputs, 26 outputs of
# the AHB read-data mux got early clock-to-output arcs up to 8.7 ps below flat timing of the
# same layout, and an attribute (behind_joint_inputs) that only laypnr reads.
set_joint_inputs 0
