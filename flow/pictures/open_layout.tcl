# Reads a routed DEF and draws it with the script named in PICTURE_SCRIPT

foreach path [concat $::env(PICTURE_LEFS) [list $::env(PICTURE_DEF) $::env(PICTURE_SCRIPT)]] {
  if {![file readable $path]} {
    error "picture input $path is missing"
  }
}
file mkdir $::env(PICTURE_DIR)

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The display controls and labels exist only in the GUI, so the drawing runs there, offscreen
gui::show "source $::env(PICTURE_SCRIPT)" false
