source flow/$::env(DESIGN)/setup.tcl

read_db $build_dir/$::env(STAGE).odb
save_image -width 1600 $build_dir/$::env(STAGE).png
