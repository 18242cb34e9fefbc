# Settings of laypnr's own for the flow's setup repairs, sourced by
# flow/post_cts.tcl before the first repair after the clock tree. They are
# stored in the design, so the global-route repair keeps them.
#
# -area_per_period 10: the outline is frozen, and the core has about twice the
# cells' area free, so area costs little against period. At the default
# price the repair stopped with ends still missing (RSZ-9933: "Room was not
# short ... further steps gained less than they cost").
#
# -close_reachable 1: where a few ends miss by far (ports into clock-gate
# enables), the repair took the target to be out of reach and stopped early
# (RSZ-9960), leaving lane paths 45 ps short that sizing closes.
set_opt_config -area_per_period 10 -close_reachable 1
report_opt_config
