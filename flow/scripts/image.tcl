# Picture of a placed level
# Batch openroad renders it with QT_QPA_PLATFORM=offscreen.
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
read_db $build/$stage.odb

# The batch renderer ignores the display controls, so the supply wiring, which would hide
# the cells, is dropped in this session. The database is not written.
foreach net {VDD VSS} {
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    odb::dbSWire_destroy $wire
  }
}
gui::fit
save_image -width 3000 $build/$stage.png

# Small copy
# Below about 4 pixels a micron the renderer leaves the standard cells out, so the
# small copy is scaled down from the full picture rather than rendered small.
if {[info exists ::env(IMAGE_SMALL_WIDTH)]} {
  exec magick $build/$stage.png -resize $::env(IMAGE_SMALL_WIDTH)x $build/${stage}_small.png
}
