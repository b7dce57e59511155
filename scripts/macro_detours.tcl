# Route detours at the SRAM pins: for every signal pin of every macro, the global-route guide length of
# its net (each guide box's long side less its short side, which is one grid cell) against the net's
# half perimeter, summed by macro and port. A report, not a check: it judges nothing. Reads DETOUR_DB
# (default: the global-route stage's database); a database without guides is an error.
#
# It found the south row's read-port detour on run 31's first global route: with the macros' top
# edges 0.8 um above a grid line, 32 of u_tx_spectra's 41 port 1 nets ran more than 100 um over
# their half perimeter.
source flow/im2c/setup.tcl
set db_file [expr {[info exists ::env(DETOUR_DB)] ? $::env(DETOUR_DB) : "$build_dir/5_1_grt.odb"}]
if {![file exists $db_file]} {
  error "macro detours: no database $db_file"
}
read_db $db_file
set block [ord::get_db_block]
set guided 0
puts [format "%-34s %-6s %5s %10s %10s %s" macro port nets "over 100" "excess um" worst]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach port {0 1} {
    set count 0
    set long 0
    set total 0.0
    set worst 0.0
    set worst_pin -
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$net isSpecial] || ![regexp "^\[a-z_\]+${port}(\\\[|\$)" $pin]} {
        continue
      }
      set box [$net getTermBBox]
      set hpwl [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / 1000.0}]
      set length 0.0
      foreach guide [$net getGuides] {
        set g [$guide getBox]
        set w [expr {[$g xMax] - [$g xMin]}]
        set h [expr {[$g yMax] - [$g yMin]}]
        set length [expr {$length + (max($w, $h) - min($w, $h)) / 1000.0}]
        incr guided
      }
      set excess [expr {$length - $hpwl}]
      incr count
      set total [expr {$total + $excess}]
      if {$excess > 100.0} {
        incr long
      }
      if {$excess > $worst} {
        set worst $excess
        set worst_pin $pin
      }
    }
    puts [format "%-34s %-6s %5d %10d %10.0f %.0f um (%s)" [$inst getName] $port $count $long $total \
      $worst $worst_pin]
  }
}
if {!$guided} {
  error "macro detours: $db_file holds no global-route guides"
}
