# Picture of a database: cells, macros and, after global route, the congestion map
# usage: QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_image.tcl (env: ODB, PNG, CONGESTION, ROUTING)
read_db $::env(ODB)

set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  if {[info exists ::env(ROUTING)] && $::env(ROUTING)} {
    gui::set_display_controls "Nets/*" visible true
  } else {
    gui::set_display_controls "Shape Types/Routing/*" visible false
  }
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists ::env(CONGESTION)] && $::env(CONGESTION)} {
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  }
  save_image -width 1400 $::env(PNG)
}
gui::show $view false
