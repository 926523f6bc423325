set odb [expr {[info exists ::env(IMAGE_ODB)] ? $::env(IMAGE_ODB) : "build/chiemsee_pau/placed.odb"}]
set png [expr {[info exists ::env(IMAGE_PNG)] ? $::env(IMAGE_PNG) : "runs/chiemsee_pau_placed.png"}]
read_db $odb

# cells are shown by their density on a 4 um grid, which keeps the picture small.
# of the wires only the clock nets are drawn, since all signal wiring would fill the picture
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
gui::set_heatmap Placement ShowLegend 0
save_image -width 640 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Instances/StdCells/* false} \
  -display_option {Heat\ Maps/Placement\ Density true} \
  $png
