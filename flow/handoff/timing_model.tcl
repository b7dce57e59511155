source flow/$::env(DESIGN)/setup.tcl
set_thread_count $threads

# One corner a session, so that no other corner's delays reach the model.
set corner $::env(HANDOFF_CORNER)
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF_DIR)/$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_OUT)

# The forwarded clock's source port and the supply ports, for the repair of the model.
set sources {}
foreach pin [get_fanin -to [get_ports $output_clock_port] -startpoints_only] {
  if {[$pin is_top_level_port]} {
    lappend sources [get_full_name $pin]
  }
}
if {[llength $sources] != 1} {
  error "$output_clock_port is reached from the ports {$sources}, expected one"
}
set forwarded_source [lindex $sources 0]
set supplies {}
foreach kind {POWER GROUND} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq $kind} {
      lappend supplies [$bterm getName]
    }
  }
}
exec python3 flow/handoff/timing_model_fix.py $::env(HANDOFF_OUT) --forwarded $output_clock_port \
  --source $forwarded_source --power [lindex $supplies 0] --ground [lindex $supplies 1]
puts "timing model: $output_clock_port from $forwarded_source, supplies [join $supplies {, }]"
