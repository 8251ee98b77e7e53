# gatesyn tools/synth.tcl LEVEL OUT SOURCES..
set level [lindex $argv 0]
set out [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out
set_thread_count 4

# slow corner, three thresholds, macros last
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
               $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
               $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
               $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
               $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib

# Every register must have a scan twin (DFFHQN to SDFH). Scan flops come in
# after the floorplan, so synthesis uses none. The thin cells are barred as in
# the platform, for pin access.
set_dont_use {DFFHQx4_* DFFLQ* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# SLVT is held to what the critical paths need: no SLVT register, latch,
# clock gate, buffer or inverter, which leaves it to the logic gates.
set_dont_use {DFF*_SL ICG*_SL BUF*_SL HB*_SL INV*_SL CKINV*_SL TIE*_SL}

# registers as written, for the equivalence check and the register-level sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources; the partition is hardened apart and placed four times in the top
if {$level eq "ec_port"} {
  read_rtl -top ec_port {*}$sources
  set_reset_inputs {core_rst_n rx_rst_n}
} else {
  read_rtl -top soldotna_ec -blackbox ec_port {*}$sources
  set_reset_inputs {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3 presetn}
}
set_keep_hierarchy -all -across -min_size 2000
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# The partition at high effort: about 70 um2 less logic, which keeps its
# routed utilization inside the outline's band. The top keeps medium.
set effort [expr {$level eq "ec_port" ? "high" : "medium"}]
synthesize -effort $effort -stages $out/stages
write_netlist -flat -paths $out/$level.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_self_check > $out/self_check.txt

# threshold shares of the standard cells
set total 0
set shares [dict create R 0 L 0 SL 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
    dict incr shares $vt
    incr total
  }
}
set report [open $out/thresholds.txt w]
dict for {vt count} $shares {
  puts $report [format "%-3s %7d %6.2f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "all %7d" $total]
close $report
