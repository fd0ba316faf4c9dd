# PICTURE OF THE NETS THAT THE ECO ROUTED
# Draws the die and its macros with the nets that the ECO's route routed
# highlighted, read from the list that flow/eco_route.sh writes
# (reports/7_eco_route_nets.txt, lines "routed NAME"). Run as
#   QT_QPA_PLATFORM=offscreen IMAGE_DB=... NETS_FILE=... IMAGE=... \
#     openroad -no_init -no_splash -exit flow/image_nets.tcl
read_db $::env(IMAGE_DB)
set names {}
set file [open $::env(NETS_FILE)]
while {[gets $file line] >= 0} {
  # Names keep their escapes, so the line is cut as a string, not a list.
  if {[string match "routed *" $line]} {
    lappend names [string range $line 7 end]
  }
}
close $file
if {![llength $names]} {
  error "image_nets: no routed net in $::env(NETS_FILE)"
}
puts "image_nets: [llength $names] nets"
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  # select takes the database's names with their escapes as they stand.
  foreach name $names {
    set found [select -type Net -name $name -highlight 0]
    if {$found != 1} {
      error "image_nets: $found nets selected for $name"
    }
  }
  save_image -resolution 0.25 $::env(IMAGE)
} false
