set design ec_port
set root [file normalize [file dirname [info script]]/../..]
set build $::env(FLOW_BUILD)
set netlist $::env(FLOW_NETLIST)
set sdc_func $::env(FLOW_SDC_FUNC)
set blocks {}

foreach part {kit stage checks reports scan spares} {
  source $root/flow/lib/$part.tcl
}
set_thread_count $::env(FLOW_THREADS)

# floorplan
# The outline is frozen with the RTL, so that a later netlist can't move it.
set die_width 81.54
set die_height 163.08
set core_margin 1.08
set macro_halo 2.16
set macro_orientations {R0 MY}
set sram_west *g_bank?0?.u_sram*
set sram_east *g_bank?1?.u_sram*
set tap_distance 25

# power grid
set strap_width 0.12
set strap_pitch 5.4

# placement
set place_density 0.62
set max_fanout 24
set scan_chains {0 core_clk 1 core_clk 2 core_clk 3 rx_clk}
set scan_band 5.4
set spare_radius 20.0
set spare_margin 3.0

# routing
set signal_layers M2-M5
set clock_layers M4-M5
set max_routing_layer M5
