# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Draw cells, macros, pins and the grid, without rows, fill, signal wires and the Metal1 rails
save_image -width 700 \
  -display_option [list Rows/CoreSite false] \
  -display_option [list "Instances/Physical/Fill cell" false] \
  -display_option [list Nets/Signal false] \
  -display_option [list Layers/Metal1 false] \
  -display_option [list "Misc/Scale bar" true] \
  $::env(IMAGE_FILE)
