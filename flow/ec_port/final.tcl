source [file dirname [info script]]/setup.tcl

load_stage eco ss

# fill
# Plain fillers of every threshold flavour, since the placer fills a gap
# with the implant of its neighbours. Decap cells laid after routing can
# break spacing to the wires.
set fillers {}
foreach vt $kit_vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

set violations [flow_finish_route]
puts "final: $violations routing violations"
if {$violations > 0} {
  error "routing violations after fill: $violations"
}

# spare modules and their reach
report_spares $spare_radius
check_spares final
save_stage final

# layout
# The cells' GDS and LEF come from the kit at run time.
set lefs [list $kit/lef/asap7_tech_1x_201209.lef]
set cells {}
foreach vt $kit_vts {
  lappend lefs $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend cells $kit/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
lappend lefs $kit/lef/fakeram_256x128.lef

# A failed merge takes the stage's outputs with it, so that make runs it again.
file delete $build/final.gds
if {[catch {exec klayout -zz -r $root/flow/lib/merge_gds.py -rd tech=$kit/KLayout/asap7.lyt \
      -rd design_def=$build/final.def -rd lefs=$lefs -rd cells=$cells -rd top=$design \
      -rd out=$build/final.gds 2>@1} message] || ![file exists $build/final.gds]} {
  file delete $build/final.odb $build/final.def $build/final.v $build/final.gds
  error "GDS merge failed: $message"
}
puts $message
