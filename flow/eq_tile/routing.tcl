# Timing repair after global routing pads hold only where the margin is missed
source $::env(HOLD_REPAIR_TCL)
