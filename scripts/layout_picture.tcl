# Layout picture for the README: placement density over the macros
# (make picture PICTURE_ODB=... writes runs/wfe_placed.png)

read_db $::env(WFE_ODB)
set ::wfe_picture $::env(WFE_PICTURE)

proc wfe_draw { } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.75 $::wfe_picture
}

gui::show "wfe_draw" false
