source flow/$::env(DESIGN)/setup.tcl

foreach stage $::env(STAGES) {
  read_db $build_dir/$stage.odb
  save_image -width 1600 $build_dir/$stage.png
  ord::close_db
}
