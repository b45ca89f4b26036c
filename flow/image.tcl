# Layout picture

set stage $::env(STAGE)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# Show cells, macros and the grid, without signal wires or fill
# The display controls are passed to save_image, since the set commands need
# a window.
set picture $::env(BUILD_DIR)/reports/$stage.png
file delete $picture
save_image -width 2000 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $picture
if {![file exists $picture]} {
  error "image: $picture was not written"
}
puts "image: $picture"
