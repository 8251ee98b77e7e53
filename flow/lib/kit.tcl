set kit $::env(FLOW_HOME)/platforms/asap7
set kit_libs $kit/lib/NLDM
set kit_vts {R L SL}
set kit_site asap7sc7p5t
set kit_tap TAPCELL_ASAP7_75t_R
set kit_buffer BUFx4_ASAP7_75t_R

# the router's own commands, behind the names that the flow calls
if {![info exists ::env(ROUTER_HOOKS)] || $::env(ROUTER_HOOKS) eq ""} {
  error "ROUTER_HOOKS, the router's hook file, is not set"
}
source $::env(ROUTER_HOOKS)

# liberty files by corner, one set per threshold flavour
proc kit_liberty {corner} {
  global kit_libs kit_vts
  set tag [dict get {ss SS tt TT ff FF} $corner]
  set files {}
  foreach vt $kit_vts {
    lappend files \
      $kit_libs/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
      $kit_libs/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
      $kit_libs/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
      $kit_libs/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib \
      $kit_libs/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
  }
  # the SRAM has a typical view only, which serves every corner
  lappend files $kit_libs/fakeram_256x128.lib
  return $files
}

# With several corners each gets its own libraries, the first one leading.
proc read_kit {corners {blocks {}}} {
  global kit kit_vts
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt $kit_vts {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $kit/lef/fakeram_256x128.lef
  if {[llength $corners] > 1} {
    if {[llength $blocks] > 0} {
      error "partition views are read with one corner only"
    }
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [kit_liberty $corner] {
        read_liberty -corner $corner $file
      }
    }
    return
  }
  foreach file [kit_liberty $corners] {
    read_liberty $file
  }

  # hardened partitions: abstract and timing view of the same stage
  foreach {lef lib} $blocks {
    read_lef $lef
    read_liberty $lib
  }
}

# Every corner's libraries side by side, without timing corners, for scenes
# of one corner each (read_corner_modes). Partition views come as
# {corner {lef lib}}. Returns {corner {liberty files}}.
proc read_kit_corners {corners {views {}}} {
  global kit kit_vts
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt $kit_vts {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $kit/lef/fakeram_256x128.lef
  set lefs {}
  set read {}
  set libraries {}
  foreach corner $corners {
    set files [kit_liberty $corner]
    if {[dict exists $views $corner]} {
      lassign [dict get $views $corner] lef lib
      if {$lef ni $lefs} {
        read_lef $lef
        lappend lefs $lef
      }
      lappend files $lib
    }
    foreach file $files {
      if {$file ni $read} {
        read_liberty $file
        lappend read $file
      }
    }
    dict set libraries $corner $files
  }
  return $libraries
}

proc kit_settings {} {
  global kit
  source $kit/setRC.tcl

  # The platform gives M8 and M9 no resistance, which the grid analysis refuses.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Plain flops only map to cells with a scan twin, and SLVT is kept to logic
  # gates, so that repairs add no SLVT buffers.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  set_dont_use {DFF*_SL BUF*_SL HB*_SL INV*_SL CKINV*_SL TIE*_SL}
}
