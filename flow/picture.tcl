foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

if {[info exists ::env(IMAGE_ROUTING)] && $::env(IMAGE_ROUTING)} {
  # Routed view: signal and clock wires over the cells, without the supply
  # nets and fill, at a scale that keeps the file small.
  set resolution 0.25
  if {[info exists ::env(IMAGE_RESOLUTION)]} {
    set resolution $::env(IMAGE_RESOLUTION)
  }
  save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE_FILE)
} else {
  # Cells and macros only: the supply mesh and the nets would cover them.
  set resolution 0.1
  if {[info exists ::env(IMAGE_RESOLUTION)]} {
    set resolution $::env(IMAGE_RESOLUTION)
  }
  save_image -resolution $resolution \
    -display_option {Layers/* false} \
    -display_option {Nets/* false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE_FILE)
}
