# laypnr's own settings, kept in the design from the floorplan on

# Sign-off wants a buffer at every port that switches, and set_signoff_aim would leave ports
# with a given outside unbuffered
set_opt_config -keep_port_buffers 1
