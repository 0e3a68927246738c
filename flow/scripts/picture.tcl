foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# PLACEMENT DENSITY
# Wires, grid, pins and cell names are left out, as they would hide the placement at this scale.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE_OUT)
