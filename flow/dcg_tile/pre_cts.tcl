# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and M5.
set_wire_rc -clock -layer M5

# REGISTER FLAVOUR
# Every scan flop takes its RVT twin before the tree is built, so the tree sees its clock
# pins. At TT the RVT flop draws about 7% less energy a clock cycle (SDFHx1, falling
# clock: 0.497 against 0.534 fJ), and the flops carry over 40% of the tile's power. Repair
# after the tree swaps back wherever setup needs the LVT flop. Spare flops stay LVT, since a
# metal-only change cannot swap them.
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {![regexp {^(SDFHx\d)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} continue
  $inst swapMaster [$db findMaster ${base}_ASAP7_75t_R]
  incr swapped
}
puts "pre_cts: $swapped flops take the RVT flavour"
