# Global route of a placed database, with the manufacturability rules, for the congestion map
# usage: openroad -exit -no_init scripts/congestion.tcl (env: ODB, REPORT, OUT_ODB, MFG_* of the level's config)
read_db $::env(ODB)
source [file dirname [info script]]/../flow/scripts/mfg_rules.tcl

set_global_routing_layer_adjustment $::env(MFG_SIGNAL_LAYERS) 0.25
global_route -congestion_report_file $::env(REPORT) -allow_congestion -verbose
write_db $::env(OUT_ODB)

if {[info exists ::env(PNG)]} {
  set view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap RUDY ShowLegend 1
    gui::set_heatmap Routing ShowLegend 1
    if {[info exists ::env(HEATMAP_LAYER)]} {
      gui::set_heatmap Routing Layer $::env(HEATMAP_LAYER)
    }
    save_image -width 1400 $::env(PNG)
  }
  gui::show $view false
}
