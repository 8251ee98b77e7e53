source [file dirname [info script]]/setup.tcl

load_stage floorplan ss
swap_scan_flops scan_en
read_constraints $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement
global_placement -skip_io -density $place_density -timing_driven

# scan chains and port buffers
# Chains are stitched by location once the registers have a place.
stitch_scan_chains $scan_chains $scan_band
buffer_ports -inputs -outputs

# buffer_ports leaves out scan_en, which the functional constraints hold at 0,
# so its input buffer goes in by hand and the fanout limit builds its tree.
set pin [[[ord::get_db_block] findBTerm scan_en] getBBox]
insert_buffer -net scan_en -buffer_cell $kit_buffer -buffer_name scan_en_input -net_name scan_en_buffered \
  -location [list [ord::dbu_to_microns [$pin xCenter]] [ord::dbu_to_microns [$pin yCenter]]]

# core reset synchronizers at their pin
# The reset's bound runs from the top's port through both levels. The input
# buffer of core_rst_n, the gates between it and the asynchronous resets of
# registers, and those registers therefore stand two rows under the pin, and
# the long wires move to the synchronized resets, which have a whole cycle.
# The input buffer is sized up for the gate behind it, and repairs leave it
# and its net as they are.
set block [ord::get_db_block]
set pin [[$block findBTerm core_rst_n] getBBox]
set input_buffer [[lindex [[[$block findBTerm core_rst_n] getNet] getITerms] 0] getInst]
$input_buffer swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set reset_net [[$input_buffer findITerm Y] getNet]
set moved [list $input_buffer]
set nets [list $reset_net]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst in $moved} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {RESETN SETN}} {
      lappend moved $inst
    } elseif {![is_register $inst] && ![[$inst getMaster] isBlock]} {
      lappend moved $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
set x [$pin xCenter]
set y [expr {[[$block getCoreArea] yMax] - 2 * [ord::microns_to_dbu 0.27]}]
foreach inst $moved {
  $inst setLocation $x $y
}
set_dont_touch [get_cells [$input_buffer getName]]
set_dont_touch [get_nets [$reset_net getName]]
detailed_placement
puts "reset: [join [lmap inst [lrange $moved 1 end] {$inst getName}] {, }] under the core_rst_n pin"

# spare cells
add_spare_modules $spare_radius $spare_margin

set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
detailed_placement

# timing repair at SS
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

check_macros $macro_orientations
check_supplies
check_constraints
check_spares place
save_stage place
report_stage place
