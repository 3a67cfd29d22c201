# Picture of a database: cells, macros and, after global route, the congestion map
# usage: QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_image.tcl
#   (env: ODB, PNG, CONGESTION, ROUTING, CLOCK, UNITS, WIDTH)
# CLOCK=1 shows the clock nets' wires and no other wiring, and no fill or tap cells. UNITS lists
# instance name prefixes, each highlighted in a colour of its own in the order given: green,
# yellow, cyan, magenta, red, dark green, dark magenta.
read_db $::env(ODB)

set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  if {[info exists ::env(CLOCK)] && $::env(CLOCK)} {
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
  } elseif {[info exists ::env(ROUTING)] && $::env(ROUTING)} {
    gui::set_display_controls "Nets/*" visible true
  } else {
    gui::set_display_controls "Shape Types/Routing/*" visible false
  }
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists ::env(CONGESTION)] && $::env(CONGESTION)} {
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  }
  if {[info exists ::env(UNITS)]} {
    set group 0
    foreach unit $::env(UNITS) {
      select -type Inst -name "${unit}*" -highlight $group
      incr group
    }
  }
  save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1400}] $::env(PNG)
}
gui::show $view false
