# The partition run writes its pin-to-sink latencies, which the top run adds
# to the arrival at each partition's pins. The assemble run puts the top's
# reports of each corner and mode into one file.
set root [file normalize [file dirname [info script]]/..]
source $root/flow/lib/kit.tcl

# specification limits, in ps
set window {480.0 580.0}
set block_skew_limit 100.0
set partition_skew_limit 80.0
set gate_spread_limit 25.0
set gated_share_limit 95.0
set rx_insertion_limit 350.0
set rx_skew_limit 80.0
set partition_cell ec_port

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc optional {name default} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return $default
  }
  return $::env($name)
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc load_routed {views} {
  global kit
  read_kit [optional CLOCK_REPORT_CORNER ss] $views
  read_db [setting CLOCK_REPORT_DB]
  kit_settings
  set ::clock_tree_built 1
  read_sdc [setting CLOCK_REPORT_SDC]
  flow_extract_parasitics $kit/rcx_patterns.rules
}

# early and late arrival of the rising edge of a clock at a pin or port
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

proc iterm_arrival {iterm clock} {
  return [arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $clock]
}

# early and late insertion from a port, and the nominal between them: the
# derates are symmetric, so the middle is the delay without them
proc insertion {arrival origin} {
  lassign $arrival early late
  lassign $origin origin_early origin_late
  set early [expr {$early - $origin_early}]
  set late [expr {$late - $origin_late}]
  return [list [expr {($early + $late) / 2}] $early $late]
}

proc add {first second} {
  return [lmap a $first b $second {expr {$a + $b}}]
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock network below a port: the clock pins of the gates, the partition
# pins and every other clock pin (a sink), each sink with the regional gate
# it is behind, or none, and its leaf gate, or none. A gate behind another
# gate is a leaf gate: its sinks count behind the regional gate above it,
# and its clock pin is no gate arrival of the level.
proc clock_network {port} {
  global partition_cell
  set gates {}
  set partitions {}
  set sinks {}
  set queue [list [list [[[ord::get_db_block] findBTerm $port] getNet] {} {}]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net gate leaf
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        lappend queue [list [output_net $inst] $gate $leaf]
      } elseif {[is_clock_gate $inst]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          error "[plain [$inst getName]] takes $port on [[$iterm getMTerm] getName]"
        }
        if {$gate eq ""} {
          lappend gates $iterm
          lappend queue [list [output_net $inst] [plain [$inst getName]] {}]
        } else {
          lappend queue [list [output_net $inst] $gate [plain [$inst getName]]]
        }
      } elseif {[[$inst getMaster] getName] eq $partition_cell} {
        lappend partitions $iterm
      } else {
        lappend sinks [list $iterm $gate $leaf]
      }
    }
  }
  return [list $gates $partitions $sinks]
}

proc figures {values} {
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $least $most [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [expr {$most - $least}]]
}

proc column {rows index} {
  return [lmap row $rows {lindex $row $index}]
}

# partition: pin-to-sink latencies of the routed partition
proc partition_latencies {} {
  load_routed {}
  set channel [open [setting CLOCK_REPORT_OUT] w]
  puts $channel "level [[ord::get_db_block] getName]"
  puts $channel "section gates"
  set origin [arrival [get_ports core_clk] core_clk]
  lassign [clock_network core_clk] gates partitions sinks
  foreach iterm $gates {
    puts $channel [format "gate %s/CLK %.2f %.2f %.2f" [plain [[$iterm getInst] getName]] \
      {*}[insertion [iterm_arrival $iterm core_clk] $origin]]
  }
  foreach clock {core_clk rx_clk} {
    puts $channel "section $clock"
    set origin [arrival [get_ports $clock] $clock]
    lassign [clock_network $clock] gates partitions sinks
    foreach sink $sinks {
      lassign $sink iterm gate leaf
      puts $channel [format "sink %s %s/%s %.2f %.2f %.2f" \
        [expr {$gate eq "" ? "ungated" : ($leaf eq "" ? "gated" : "leaf")}] \
        [plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName] \
        {*}[insertion [iterm_arrival $iterm $clock] $origin]]
    }
  }
  puts $channel "end"
  close $channel
}

# A partition latency file must hold every section, each line parsed, and
# its end, or the top's figures would rest on part of the partition.
proc read_partition {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set sections {}
  set section {}
  set ended 0
  set faults {}
  set number {(-?\d+(?:\.\d+)?)}
  foreach line $lines {
    incr line_number
    if {[string trim $line] eq "" || $ended} {
      if {$ended && [string trim $line] ne ""} {
        lappend faults "line $line_number after the end"
      }
      continue
    }
    if {[regexp {^level (\S+)$} $line]} {
      continue
    } elseif {[regexp {^section (gates|core_clk|rx_clk)$} $line -> section]} {
      dict set sections $section {}
    } elseif {$section eq "gates" && [regexp "^gate (\\S+) $number $number $number\$" $line -> name n e l]} {
      dict lappend sections gates [list $name $n $e $l]
    } elseif {$section in {core_clk rx_clk}
              && [regexp "^sink (gated|leaf|ungated) (\\S+) $number $number $number\$" $line -> kind name n e l]} {
      dict lappend sections $section [list $name $kind $n $e $l]
    } elseif {$line eq "end"} {
      set ended 1
    } else {
      lappend faults "line $line_number not parsed: $line"
    }
  }
  foreach section {gates core_clk rx_clk} {
    if {![dict exists $sections $section]} {
      lappend faults "section $section missing"
    } elseif {[llength [dict get $sections $section]] == 0} {
      lappend faults "section $section empty"
    }
  }
  if {!$ended} {
    lappend faults "no end line"
  }
  if {[llength $faults] > 0} {
    foreach fault $faults {
      puts "FAIL $file: $fault"
    }
    exit 1
  }
  return $sections
}

# ungated core_clk sinks by kind, from the register's name in its own level
set ungated_kinds {
  {reset synchronizer} {(reset_sync|u_core_reset|u_rx_reset_core)\.stage\[}
  {gate enable register} {\.gate_enable(\$|/)}
  {cfg_enable capture} {^u_control\.enable(\$|/)}
  {rx reset request} {^u_control\.rx_flush_request(\$|/)}
  {reference input register} {^u_fanout\.}
  {configuration crossing} {^u_regs\.u_cfg_crossing\.}
  {status crossing} {^u_regs\.u_status_crossing\.}
  {event counter} {^u_regs\.u_counters\.}
}

proc ungated_kind {name} {
  global ungated_kinds
  regsub {^u_port\d+/} $name {} name
  foreach {kind pattern} $ungated_kinds {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return other
}

proc target {ok text} {
  global judged targets
  if {!$judged} {
    lappend targets "INFO $text"
  } else {
    lappend targets "[expr {$ok ? "PASS" : "FAIL"}] $text"
  }
}

# top: the block's clocks, with the partitions' latencies added at their pins
proc top_report {} {
  global window block_skew_limit partition_skew_limit gate_spread_limit gated_share_limit
  global rx_insertion_limit rx_skew_limit ungated_kinds judged targets
  set corner [string toupper [optional CLOCK_REPORT_CORNER ss]]
  set mode_name [optional CLOCK_REPORT_MODE func]
  set mode [dict get {func functional shift {scan shift}} $mode_name]
  set judged [optional CLOCK_REPORT_JUDGED 1]
  set partition [read_partition [setting CLOCK_REPORT_SINKS]]
  load_routed [setting CLOCK_REPORT_VIEWS]

  # core_clk: top sinks by their gate, partition sinks behind their pins
  set origin [arrival [get_ports core_clk] core_clk]
  lassign [clock_network core_clk] gate_pins partition_pins top_sinks
  set gates {}
  foreach iterm $gate_pins {
    lappend gates [list [plain [[$iterm getInst] getName]]/CLK {*}[insertion [iterm_arrival $iterm core_clk] $origin]]
  }
  set sinks {}
  foreach sink $top_sinks {
    lassign $sink iterm gate leaf
    lappend sinks [list [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] top \
      [expr {$gate eq "" ? "ungated" : ($leaf eq "" ? $gate : "$gate/leaf")}] \
      {*}[insertion [iterm_arrival $iterm core_clk] $origin]]
  }
  set pins {}
  foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} \
      $partition_pins] {
    set name [plain [[$iterm getInst] getName]]
    set pin [insertion [iterm_arrival $iterm core_clk] $origin]
    dict set pins $name $pin
    foreach gate [dict get $partition gates] {
      lappend gates [list $name/[lindex $gate 0] {*}[add $pin [lrange $gate 1 3]]]
    }
    foreach sink [dict get $partition core_clk] {
      lassign $sink sink_name kind
      lappend sinks [list $name/$sink_name $name $kind \
        {*}[add $pin [lrange $sink 2 4]]]
    }
  }

  # rx clocks: each partition pin behind its own port
  set rx_sinks {}
  set rx_pins {}
  foreach port [lsort [lmap bterm [[ord::get_db_block] getBTerms] {
      expr {[string match rx_clk* [$bterm getName]] ? [$bterm getName] : [continue]}}]] {
    set rx_origin [arrival [get_ports $port] $port]
    lassign [clock_network $port] - rx_partitions -
    foreach iterm $rx_partitions {
      set name [plain [[$iterm getInst] getName]]
      set pin [insertion [iterm_arrival $iterm $port] $rx_origin]
      dict set rx_pins $port [list $name {*}$pin]
      foreach sink [dict get $partition rx_clk] {
        lappend rx_sinks [list $port $name/[lindex $sink 0] {*}[add $pin [lrange $sink 2 4]]]
      }
    }
  }

  set lines {}
  set targets {}
  set summary [list corner $corner mode $mode_name judged $judged]

  lappend lines "Clock insertion of [[ord::get_db_block] getName] at $corner in $mode mode, in ps from each clock's port,"
  if {$judged} {
    lappend lines "judged against the specification's targets."
  } else {
    lappend lines "for information: the specification's targets apply at SS in functional mode."
  }
  lappend lines "Nominal is midway between the early and late arrival under the 5% derates; early and late are the" \
    "derated ones." ""

  lappend lines "== gates ==" [format "%-36s %9s %9s %9s" gate nominal early late]
  foreach gate $gates {
    lappend lines [format "%-36s %9.1f %9.1f %9.1f" {*}$gate]
  }
  lassign [figures [column $gates 1]] count least most mean spread
  set derated_spread [expr {[tcl::mathfunc::max {*}[column $gates 3]] - [tcl::mathfunc::min {*}[column $gates 2]]}]
  lappend lines [format "spread %.1f nominal, %.1f derated (latest late less earliest early)" $spread $derated_spread] ""
  target [expr {$count == 6}] [format "regional gates: %d, six planned" $count]
  target [expr {$spread <= $gate_spread_limit}] [format "gate arrival spread: %.1f ps, limit %.0f" $spread $gate_spread_limit]
  lappend summary gates $count gate_spread [format %.1f $spread]

  lappend lines "== partition pins ==" [format "%-12s %9s %9s %9s" partition nominal early late]
  dict for {name pin} $pins {
    lappend lines [format "%-12s %9.1f %9.1f %9.1f" $name {*}$pin]
  }
  lappend lines ""

  lappend lines "== core_clk branches ==" \
    [format "%-28s %6s %8s %8s %8s %8s %10s %10s" branch sinks min max mean skew "min early" "max late"]
  set branches {}
  foreach sink $sinks {
    dict lappend branches "[lindex $sink 1] [lindex $sink 2]" $sink
  }
  dict for {branch members} $branches {
    lappend lines [format "%-28s %6d %8.1f %8.1f %8.1f %8.1f %10.1f %10.1f" $branch {*}[figures [column $members 3]] \
      [tcl::mathfunc::min {*}[column $members 4]] [tcl::mathfunc::max {*}[column $members 5]]]
  }
  lappend lines ""

  lappend lines "== core_clk skew ==" [format "%-12s %6s %8s %8s %8s %8s %10s" group sinks min max mean skew "derated"]
  set groups {}
  foreach sink $sinks {
    dict lappend groups [lindex $sink 1] $sink
  }
  dict set groups block $sinks
  set worst_partition_skew 0.0
  dict for {group members} $groups {
    lassign [figures [column $members 3]] count least most mean skew
    set derated [expr {[tcl::mathfunc::max {*}[column $members 5]] - [tcl::mathfunc::min {*}[column $members 4]]}]
    lappend lines [format "%-12s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" $group $count $least $most $mean $skew $derated]
    if {$group eq "block"} {
      target [expr {$least >= [lindex $window 0] && $most <= [lindex $window 1]}] \
        [format "core_clk insertion: %.1f to %.1f ps at %d sinks, window %.0f to %.0f" $least $most $count {*}$window]
      target [expr {$skew <= $block_skew_limit}] [format "block-wide skew: %.1f ps, limit %.0f" $skew $block_skew_limit]
      lappend summary sinks $count insertion_least [format %.1f $least] insertion_most [format %.1f $most] \
        block_skew [format %.1f $skew]
    } elseif {$group ne "top"} {
      target [expr {$skew <= $partition_skew_limit}] \
        [format "skew in %s: %.1f ps, limit %.0f" $group $skew $partition_skew_limit]
      set worst_partition_skew [expr {max($worst_partition_skew, $skew)}]
    }
  }
  lappend summary partition_skew [format %.1f $worst_partition_skew]
  lappend lines ""

  set gated [llength [lsearch -all -inline -not -index 2 $sinks ungated]]
  set share [expr {100.0 * $gated / [llength $sinks]}]
  lappend lines "== gated share ==" \
    [format "%d of %d core_clk sinks behind a regional gate (SRAM clock pins and leaf-gated sinks included): %.2f%%" \
      $gated [llength $sinks] $share] ""
  target [expr {$share >= $gated_share_limit}] [format "gated share: %.2f%%, at least %.0f%%" $share $gated_share_limit]
  lappend summary gated_share [format %.2f $share]

  # ungated sinks by kind and group, then each of them
  set ungated [lsearch -all -inline -index 2 $sinks ungated]
  set group_names [dict keys $groups]
  set counts {}
  foreach sink $ungated {
    dict incr counts [list [ungated_kind [lindex $sink 0]] [lindex $sink 1]]
    dict incr counts [list [ungated_kind [lindex $sink 0]] block]
  }
  lappend lines "== ungated core_clk sinks ==" \
    [format "%-28s[string repeat " %8s" [llength $group_names]]" kind {*}$group_names]
  foreach kind [concat [dict keys $ungated_kinds] other] {
    set row [lmap group $group_names {
      expr {[dict exists $counts [list $kind $group]] ? [dict get $counts [list $kind $group]] : 0}
    }]
    lappend lines [format "%-28s[string repeat " %8d" [llength $row]]" $kind {*}$row]
  }
  set totals [lmap group $group_names {llength [lsearch -all -index 1 $ungated $group]}]
  set totals [lreplace $totals end end [llength $ungated]]
  lappend lines [format "%-28s[string repeat " %8d" [llength $totals]]" total {*}$totals] ""
  lappend lines [format "%-28s %-64s %9s" kind sink nominal]
  foreach sink [lsort -index 0 $ungated] {
    lappend lines [format "%-28s %-64s %9.1f" [ungated_kind [lindex $sink 0]] [lindex $sink 0] [lindex $sink 3]]
  }
  set others [llength [lsearch -all [lmap sink $ungated {ungated_kind [lindex $sink 0]}] other]]
  lappend lines "" [format "%d ungated sinks of no listed kind" $others] ""
  lappend summary ungated [llength $ungated] ungated_other $others

  lappend lines "== rx_clk ==" \
    [format "%-8s %-10s %9s %6s %8s %8s %8s %8s %10s" clock partition pin sinks min max mean skew "max late"]
  set rx_most 0.0
  set rx_skew 0.0
  foreach port [dict keys $rx_pins] {
    set members [lsearch -all -inline -index 0 $rx_sinks $port]
    lassign [dict get $rx_pins $port] name pin
    lassign [figures [column $members 2]] count least most mean skew
    set latest [tcl::mathfunc::max {*}[column $members 4]]
    lappend lines [format "%-8s %-10s %9.1f %6d %8.1f %8.1f %8.1f %8.1f %10.1f" $port $name $pin $count \
      $least $most $mean $skew $latest]
    target [expr {$most < $rx_insertion_limit}] [format "%s insertion: %.1f ps at most, under %.0f" \
      $port $most $rx_insertion_limit]
    target [expr {$skew <= $rx_skew_limit}] [format "%s skew: %.1f ps, limit %.0f" $port $skew $rx_skew_limit]
    set rx_most [expr {max($rx_most, $most)}]
    set rx_skew [expr {max($rx_skew, $skew)}]
  }
  target [expr {[dict size $rx_pins] == 4}] "rx clocks: [dict size $rx_pins] of 4 reach a partition"
  lappend summary rx_clocks [dict size $rx_pins] rx_insertion_most [format %.1f $rx_most] rx_skew [format %.1f $rx_skew]
  lappend lines ""

  lappend lines "== targets ==" {*}$targets ""
  lappend lines "== summary =="
  foreach {key value} $summary {
    lappend lines "$key $value"
  }
  lappend lines ""
  lappend lines "== sinks ==" [format "%-8s %-64s %-8s %-24s %9s %9s %9s" clock sink group branch nominal early late]
  foreach sink [lsort -index 0 $sinks] {
    lassign $sink name group branch
    lappend lines [format "%-8s %-64s %-8s %-24s %9.1f %9.1f %9.1f" core_clk $name $group $branch {*}[lrange $sink 3 5]]
  }
  foreach sink [lsort -index 1 $rx_sinks] {
    lassign $sink port name
    lappend lines [format "%-8s %-64s %-8s %-24s %9.1f %9.1f %9.1f" $port $name [lindex [split $name /] 0] \
      ungated {*}[lrange $sink 2 4]]
  }

  set file [setting CLOCK_REPORT_OUT]
  file mkdir [file dirname $file]
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  if {[tcl::mathop::+ {*}[check_report $file 1]] > 0} {
    exit 1
  }
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# A written report is read back: every section present, every target line
# a PASS or a FAIL where it is judged and INFO elsewhere, every summary
# figure there. Returns the count of faults and of FAILs.
set report_sections {gates {partition pins} {core_clk branches} {core_clk skew} {gated share}
  {ungated core_clk sinks} rx_clk targets summary sinks}
set summary_keys {corner mode judged gates gate_spread sinks insertion_least insertion_most block_skew
  partition_skew gated_share ungated ungated_other rx_clocks rx_insertion_most rx_skew}

proc check_report {file verbose} {
  global report_sections summary_keys
  set text [read_text $file]
  set faults 0
  set fails 0
  foreach section $report_sections {
    if {![regexp -line "^== $section ==\$" $text]} {
      puts "FAIL $file: section $section missing"
      incr faults
    }
  }
  set judged [regexp -line {^judged against the specification's targets\.$} $text]
  set block {}
  if {![regexp {== targets ==\n(.*?)\n\n} $text -> block]} {
    puts "FAIL $file: no target lines"
    incr faults
  }
  foreach line [split $block \n] {
    if {![regexp {^(PASS|FAIL|INFO) \S} $line -> verdict]
        || ($judged && $verdict eq "INFO") || (!$judged && $verdict ne "INFO")} {
      puts "FAIL $file: target line not parsed: $line"
      incr faults
    } else {
      if {$verbose && $verdict ne "INFO"} {
        puts $line
      }
      if {$verdict eq "FAIL"} {
        incr fails
      }
    }
  }
  set summary [report_summary $text]
  foreach key $summary_keys {
    if {![dict exists $summary $key]} {
      puts "FAIL $file: summary has no $key"
      incr faults
    }
  }
  return [list $faults $fails]
}

proc report_summary {text} {
  set summary {}
  if {[regexp {== summary ==\n(.*?)\n\n} $text -> block]} {
    foreach line [split $block \n] {
      if {[regexp {^(\w+) (\S+)$} $line -> key value]} {
        dict set summary $key $value
      }
    }
  }
  return $summary
}

# assemble: the judged report first, the others for information after it
proc assemble {} {
  global window block_skew_limit partition_skew_limit gate_spread_limit gated_share_limit
  global rx_insertion_limit rx_skew_limit
  set parts [setting CLOCK_REPORT_PARTS]
  set faults 0
  set failed 0
  set texts {}
  set summaries {}
  foreach part $parts {
    if {![file exists $part]} {
      puts "FAIL $part: missing"
      incr faults
      continue
    }
    lassign [check_report $part [expr {[llength $texts] == 0}]] part_faults part_fails
    incr faults $part_faults
    incr failed $part_fails
    set text [read_text $part]
    lappend texts $text
    lappend summaries [report_summary $text]
  }
  if {$faults > 0} {
    puts "FAIL clock report: $faults faults in its parts"
    exit 1
  }
  if {[dict get [lindex $summaries 0] judged] != 1} {
    puts "FAIL clock report: its first part is not the judged one"
    exit 1
  }

  set labels {}
  foreach summary $summaries {
    lappend labels "[dict get $summary corner] [dict get $summary mode]"
  }
  set rows [list \
    sinks "core_clk sinks" {} \
    insertion_least "core_clk insertion, least (ps)" [format ">= %.0f" [lindex $window 0]] \
    insertion_most "core_clk insertion, most (ps)" [format "<= %.0f" [lindex $window 1]] \
    block_skew "block-wide skew (ps)" [format "<= %.0f" $block_skew_limit] \
    partition_skew "skew within a partition, worst (ps)" [format "<= %.0f" $partition_skew_limit] \
    gates "regional gates" 6 \
    gate_spread "gate arrival spread (ps)" [format "<= %.0f" $gate_spread_limit] \
    gated_share "gated share of core_clk sinks (%)" [format ">= %.0f" $gated_share_limit] \
    ungated "ungated core_clk sinks" {} \
    ungated_other "ungated sinks of no listed kind" {} \
    rx_clocks "rx clocks reaching a partition" 4 \
    rx_insertion_most "rx_clk insertion, most (ps)" [format "< %.0f" $rx_insertion_limit] \
    rx_skew "rx_clk skew, worst (ps)" [format "<= %.0f" $rx_skew_limit]]

  set design [lindex [regexp -inline {Clock insertion of (\S+)} [lindex $texts 0]] 1]
  set lines {}
  lappend lines "Clock report of $design: every core_clk and rx_clk sink of the block, a partition's sinks counted" \
    "from the top's arrival at the partition's pin plus the partition's own routed latency. The figures at" \
    "[lindex $labels 0] are judged against the specification's targets, the others are for information." ""
  lappend lines "== summary ==" \
    [format "%-38s[string repeat " %10s" [llength $labels]] %12s" figure {*}$labels "target"]
  foreach {key label limit} $rows {
    set values [lmap summary $summaries {dict get $summary $key}]
    lappend lines [string trimright [format "%-38s[string repeat " %10s" [llength $values]] %12s" $label {*}$values $limit]]
  }
  lappend lines ""
  set first [lindex $texts 0]
  regexp {== targets ==\n(.*?)\n\n} $first -> verdicts
  lappend lines "== verdict at [lindex $labels 0] ==" {*}[split $verdicts \n] ""
  foreach text $texts summary $summaries {
    set mode [dict get {func functional shift {scan shift}} [dict get $summary mode]]
    lappend lines "=== [dict get $summary corner], $mode mode ===" "" [string trimright $text] ""
  }

  set file [setting CLOCK_REPORT_OUT]
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts "clock report: $file, [llength $texts] parts, [expr {$failed ? "FAIL" : "PASS"}]"
  if {$failed > 0} {
    exit 1
  }
}

switch [setting CLOCK_REPORT_LEVEL] {
  partition {partition_latencies}
  top {top_report}
  assemble {assemble}
  default {error "CLOCK_REPORT_LEVEL is partition, top or assemble"}
}
