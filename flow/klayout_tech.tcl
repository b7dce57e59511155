source flow/$::env(DESIGN)/setup.tcl

set in [open $platform_dir/sky130hd.lyt r]
set tech [read $in]
close $in

# LEF FILES

# KLayout reads these relative to the DEF's folder, and a GDS streamed with a wrong path loses its
# vias with only a warning.
set lef_files {}
foreach lef [concat [list $tech_lef $cell_lef] $sram_lefs] {
  if {![file exists $lef]} {
    error "no LEF at $lef"
  }
  set relative [exec realpath --relative-to=$build_dir $lef]
  append lef_files "<lef-files>$relative</lef-files>"
}
if {![regsub {<lef-files>.*?</lef-files>} $tech $lef_files tech]} {
  error "no lef-files entry in the platform's KLayout technology"
}

# FILL LAYERS

# The platform's map has no purpose for fill shapes from the DEF, which would be streamed to new
# layers. Each metal's fill goes to the PDK's fill datatype instead.
set fill_map {}
foreach {layer gds_layer} {met1 36 met2 41 met3 34 met4 51 met5 59} {
  append fill_map ";'$layer.FILL : $gds_layer/28'"
}
if {![regsub {'\)</layer-map>} $tech "'$fill_map)</layer-map>" tech]} {
  error "no LEF and DEF layer map in the platform's KLayout technology"
}

set out [open $build_dir/klayout.lyt w]
puts -nonewline $out $tech
close $out
puts "klayout technology: $build_dir/klayout.lyt"
