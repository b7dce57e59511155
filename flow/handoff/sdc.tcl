source flow/$::env(DESIGN)/setup.tcl
set_thread_count $threads

# VIEWS

set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
  foreach lib $sram_libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_DIR)/$corner.spef
}
set ::clock_tree_built 1

# EXPANSION

# Each command of the mode's SDC is run here as sign-off runs it, and written out with the sign-off
# procedures' results in place of its calls. The procedures propagate every clock when it measures one, so the
# written file propagates them at the first call.
set source_file $::env(HANDOFF_SDC)
set in [open $source_file]
set lines [split [read $in] \n]
close $in
if {[lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}

# The procedures' figures behind one call, as comment lines: the mean latency of the clock's registers
# and the latency at the chosen register, at each corner.
proc arrival_note {name call clock} {
  lassign [::clock_arrival::measure $clock] clock_name pins means
  set note [list "# '$call' named the register nearest the mean latency at every corner:"]
  if {![dict size $means]} {
    return $note
  }
  set chosen [lindex [array names ::clock_arrival::chosen $clock_name,*] 0]
  set pin $::clock_arrival::chosen($chosen)
  set label [sta::get_full_name $pin]
  lappend note "#   $label"
  lappend note "#   corner          mean latency   latency at the pin"
  dict for {corner mean} $means {
    set at [dict get $pins $pin $corner]
    lappend note [format "#   %-14s %9.3f ns %14.3f ns" $corner [sta::time_sta_ui $mean] [sta::time_sta_ui $at]]
  }
  return $note
}

set procedure_pattern {\[\s*(at_mean_arrival|mean_clock_arrival)\s+([^\]]*)\]}
set expanded {}
set results {}
set propagated 0
set command ""
foreach line $lines {
  append command $line
  if {![info complete $command]} {
    append command \n
    continue
  }
  set text $command
  set command ""
  set trimmed [string trim $text]
  if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
    lappend expanded $text
    continue
  }
  if {[regexp {^source\s+(\S+)$} $trimmed -> sourced]} {
    if {$sourced ne "/opt/signoff/sdc.tcl"} {
      error "$source_file: only the sign-off SDC procedures can be sourced, not $sourced"
    }
    uplevel #0 $text
    continue
  }
  if {[regexp $procedure_pattern $text -> procedure clock]} {
    if {![regexp "^set\\s+(\\w+)\\s+$procedure_pattern\$" $trimmed -> name]} {
      error "$source_file: a sign-off procedure call must stand alone in a set command: $trimmed"
    }
    uplevel #0 $text
    set value [set ::$name]
    if {$procedure eq "at_mean_arrival"} {
      set words {}
      foreach {option argument} $value {
        if {$option eq "-reference_pin"} {
          set argument "\[get_pins {[sta::get_full_name $argument]}\]"
        }
        lappend words $option $argument
      }
      set value [join $words]
    }
    dict set results $name $value
    lappend expanded {*}[arrival_note $name $trimmed $clock]
    if {!$propagated} {
      set clocks [lmap clock [all_clocks] { if {[$clock is_virtual]} continue; sta::get_name $clock }]
      lappend expanded "set_propagated_clock \[get_clocks {$clocks}\]"
      set propagated 1
    }
    continue
  }
  uplevel #0 $text
  dict for {name value} $results {
    set text [string map [list "{*}\$$name" $value "\$$name" $value] $text]
  }
  if {[regexp {\{\*\}|\$\{?(\w+)} $text -> variable] && [dict exists $results $variable]} {
    error "$source_file: $variable left unexpanded: $text"
  }
  lappend expanded $text
}

# OUTPUT

set commit [exec git rev-parse --short HEAD]
if {[exec git status --porcelain --untracked-files=no] ne ""} {
  append commit " with local changes"
}
set header [list \
  "# Mode $::env(HANDOFF_MODE), expanded from $source_file at commit $commit. The sign-off procedures" \
  "# (/opt/signoff/sdc.tcl) were run on [file tail $::env(HANDOFF_DB)] with sign-off's parasitics at" \
  "# [join $corners {, }] loaded together, and each of their calls stands here as its result." \
  ""]
set out [open $::env(HANDOFF_OUT) w]
puts $out [join [concat $header $expanded] \n]
close $out

# The timing model is written from a copy without a driving cell on the clock ports, because
# write_timing_model adds that cell's delay into every arc from a clock.
if {[info exists ::env(HANDOFF_MODEL_OUT)]} {
  set model {}
  set replaced 0
  foreach line [concat $header $expanded] {
    if {[regexp {^set_driving_cell .*\[all_inputs\]} $line]} {
      lappend model "# Clock ports left undriven for write_timing_model."
      set line [string map {{[all_inputs]} {[all_inputs -no_clocks]}} $line]
      incr replaced
    }
    lappend model $line
  }
  if {$replaced != 1} {
    error "$source_file: expected one set_driving_cell on all_inputs, found $replaced"
  }
  set out [open $::env(HANDOFF_MODEL_OUT) w]
  puts $out [join $model \n]
  close $out
}

# What the timer holds, for the read-back check.
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_TIMER_OUT)
