# Layout picture

set stage $::env(STAGE)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# Show cells, macros and the grid, without signal wires
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
set picture $::env(BUILD_DIR)/reports/$stage.png
file delete $picture
save_image -width 2000 $picture
if {![file exists $picture]} {
  error "image: $picture was not written"
}
puts "image: $picture"
