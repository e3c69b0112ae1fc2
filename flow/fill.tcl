# Metal fill
#
# Fills Metal1 to TopMetal2 of the finished layout so that each reaches the
# kit's density bars (Mn.j: 35% of the die for Metal1 to Metal5; TM1.c and
# TM2.c: 25% for the top metals), which the routing alone leaves short. The
# shapes and spaces in fill.json keep within the kit's filler rules: metal
# fill at most 5 um wide (MFil.a2) and top-metal fill at most 10 um
# (TM1Fil.a1, TM2Fil.a1), 1.0 um from any other Metal(n) shape against the
# 0.42 um of MFil.c, 4.9 um from any other top-metal shape against the 3 um of
# TM1Fil.c and TM2Fil.c, each shape long in its layer's routing direction.
# The fill is floating and is written as the DEF's FILLS, which the layer map
# streams to the filler datatype.

set input_db $::env(FLOW_BUILD)/6_final.odb
source [file join [file dirname [info script]] open.tcl]

# Fill the whole die, also outside the rows
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
               [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
density_fill -rules [file join [file dirname [info script]] fill.json] -area $area

set fills [llength [$block getFills]]
puts "fill: $fills shapes"
if {$fills == 0} {
  error "fill: no fill shape was added"
}
write_db $build_dir/7_fill.odb
write_def $build_dir/final_fill.def
