set db_path $::env(DUMP_DB)
set dump_dir $::env(DUMP_DIR)

read_db $db_path
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "dump: $db_path holds no block"
}

# DEF
write_def $dump_dir/design.def

# CONTENT NOT IN DEF

# Guides, preferred access points and held objects, one line each. Object ids are left out, since
# they follow the order in which a threaded step made the objects.
set out [open $dump_dir/extra.txt w]
foreach net [$block getNets] {
  set name [$net getName]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $out "guide $name [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]\
      [$guide isJumper] [$guide isConnectedToTerm] [$guide isCongested]"
  }
  if {[$net isDoNotTouch]} {
    puts $out "held net $name"
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    foreach point [$iterm getPrefAccessPoints] {
      puts $out "access $name/[[$iterm getMTerm] getName] [$point getPoint] [[$point getLayer] getName]"
    }
  }
  if {[$inst isDoNotTouch]} {
    puts $out "held inst $name"
  }
}
close $out

# The marker tells the caller that every file is whole.
set out [open $dump_dir/complete w]
puts $out $db_path
close $out
