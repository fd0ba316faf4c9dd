read_db $::env(IMAGE_DB)

# The pictures are drawn by an offscreen GUI that this session opens. At
# 0.5 um a pixel the placement picture stays under 300 kB.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.5 $::env(IMAGE)

  # DENSITY
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement rebuild
  gui::set_heatmap Placement ShowLegend 1
  save_image -resolution 0.4 $::env(DENSITY_IMAGE)
} false
