# laypnr's own settings, kept in the design from the floorplan on

# Sign-off wants a buffer at every port that switches, and set_signoff_aim would leave ports
# with a given outside unbuffered
set_opt_config -keep_port_buffers 1

# The level's own hook for this step, which the make include cannot pass under the flow's name
if {[info exists ::env(LEVEL_PRE_FLOORPLAN_TCL)] && $::env(LEVEL_PRE_FLOORPLAN_TCL) ne ""} {
  source $::env(LEVEL_PRE_FLOORPLAN_TCL)
}

# A level that sets CROSSTALK_REPAIR to 0 gets no buffers against crosstalk, which no limit of the
# sign-off asks for
if {[info exists ::env(CROSSTALK_REPAIR)] && $::env(CROSSTALK_REPAIR) eq "0"} {
  set_signoff_parts -noise_cures 0
}
