source flow/im2c/setup.tcl
source flow/lib/flow.tcl

# A flop moved 50 um after the global route must leave its nets with a pin outside their guides.
read_db $build_dir/5_1_grt.odb
set block [ord::get_db_block]
set before [llength [nets_outside_guides]]
foreach inst [$block getInsts] {
  if {[string match *_DFF_* [$inst getName]]} {
    break
  }
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 50000}] $y
set after [llength [nets_outside_guides]]
puts "nets with a pin outside their guides: $before as routed, $after with [$inst getName] moved 50 um"
if {$before != 0 || $after == 0} {
  error "guides selftest: expected 0 as routed and more with the flop moved"
}
puts "PASS guides selftest"
