# Run as QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$ram.lef
}
set layout_def build/flow/place/place.def
if {[info exists ::env(LAYOUT_DEF)]} {
  set layout_def $::env(LAYOUT_DEF)
}
read_def $layout_def

save_image -width 800 [file join [file dirname $layout_def] layout.png]
