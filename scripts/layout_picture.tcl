# Layout picture for the README: placement density over the macros, or the
# routed layers (make picture PICTURE_ODB=... PICTURE_KIND=placed|routed)

read_db $::env(WFE_ODB)
set ::wfe_picture $::env(WFE_PICTURE)
set ::wfe_routed [expr { $::env(WFE_PICTURE_KIND) eq "routed" }]
set ::wfe_resolution $::env(WFE_PICTURE_RESOLUTION)

proc wfe_draw { } {
  gui::fit
  if { $::wfe_routed } {
    # Signal layers only, so the grid on M8 and M9 does not cover them. The
    # cells are left out, since at this scale they would hide the wires.
    gui::set_display_controls "Layers/*" visible false
    foreach layer {M2 M3 M4 M5 M6 M7} {
      gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
  } else {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $::wfe_resolution $::wfe_picture
}

gui::show "wfe_draw" false
