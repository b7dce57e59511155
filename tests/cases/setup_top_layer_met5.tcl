source flow/im2c/setup.tcl
set signal_layer_top met5
