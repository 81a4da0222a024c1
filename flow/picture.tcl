foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

if {[info exists ::env(IMAGE_ROUTING)] && $::env(IMAGE_ROUTING)} {
  # Routed view: signal and clock wires over the cells, without the supply
  # nets and fill, at a scale that keeps the file small.
  save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE_FILE)
} else {
  # Cells and macros only: the supply mesh and the nets would cover them.
  save_image -resolution 0.1 \
    -display_option {Layers/* false} \
    -display_option {Nets/* false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE_FILE)
}
