# Port budgets against the flat layout's mean clock arrival (top only)
#
# The SDC counts port budgets from the mean clock arrival at the registers
# (at_mean_arrival). In the top's flow the partitions are hard macros, so
# that mean covers the top's own registers only, while sign-off reads the
# layout flat and counts every register of the four partitions too. Their
# registers are clocked about 33 ps after the top's at SS, so sign-off's
# mean is later, and its in_ and score_ paths read about 14 ps worse than
# the flow's (top-route-5: -27.5 ps against -13.8 ps).
#
# Sourced before the SDC is read, this file replaces at_mean_arrival for
# clk: each partition counts as many registers as its clock report gives
# (build/<partition>/reports/final_clock.rpt, registers at each corner),
# each clocked at the arrival at the partition's clk pin plus that report's
# mean register latency. The reference pin is then the top register nearest
# this flat mean at every corner, as at_mean_arrival chooses it. The SDC
# sources the sign-off helper itself, so the replacement is installed each
# time that source returns. Other clocks, and a level without partitions,
# keep the helper's own choice.

namespace eval ::flat_mean {
  variable corner_names {slow SS fast FF typical TT}
}

# {corner {registers mean_seconds}} of a partition, from its clock report
proc ::flat_mean::partition_registers {name} {
  set file build/$name/reports/final_clock.rpt
  if {![file readable $file]} {
    error "flat_mean: no clock report $file for partition $name"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set found {}
  foreach {- corner count mean} [regexp -all -inline -line \
      {^registers,(\w+)\s+(\d+) pins\s+latency min\s+\S+\s+mean\s+(\S+)} $text] {
    dict set found $corner [list $count [expr {$mean * 1e-12}]]
  }
  if {![dict size $found]} {
    error "flat_mean: no register latency in $file"
  }
  return $found
}

proc ::flat_mean::at_mean_arrival {clock} {
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $::env(BLOCKS)} {
      lappend blocks $inst
    }
  }
  if {$clock ne "clk" || ![llength $blocks]} {
    return [::flat_mean::signoff_at_mean_arrival $clock]
  }
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [::flat_mean::signoff_at_mean_arrival $clock]
  }
  # sums and counts at each corner, the top's registers first
  set sums {}
  set counts {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict incr counts $corner
      dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time}]
    }
  }
  set top_means $means
  set reports {}
  foreach inst $blocks {
    set master [[$inst getMaster] getName]
    if {![dict exists $reports $master]} {
      dict set reports $master [partition_registers $master]
    }
    set pin [sta::find_pin [$inst getName]/clk]
    if {$pin eq "NULL" || $pin eq ""} {
      error "flat_mean: [$inst getName] has no clk pin"
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals $name]} {
      error "flat_mean: no $name arrival at [$inst getName]/clk"
    }
    dict for {corner time} [dict get $arrivals $name] {
      if {![dict exists $reports $master $corner]} {
        error "flat_mean: the clock report of $master has no corner $corner"
      }
      lassign [dict get $reports $master $corner] count latency
      dict incr counts $corner $count
      dict set sums $corner [expr {[dict get $sums $corner] + $count * ($time + $latency)}]
    }
  }
  set flat {}
  dict for {corner sum} $sums {
    dict set flat $corner [expr {$sum / [dict get $counts $corner]}]
  }
  # the top register nearest the flat mean at every corner
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $flat $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "flat_mean: $name reaches every top register inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  dict for {corner time} $flat {
    puts [format "flat_mean: %s at %s, top registers' mean %.1f ps, flat mean %.1f ps over %d registers, reference %s %.1f ps off" \
      $name $corner [expr {[dict get $top_means $corner] * 1e12}] [expr {$time * 1e12}] \
      [dict get $counts $corner] $label [expr {$off * 1e12}]]
  }
  return [list -clock $name -reference_pin $pin]
}

proc ::flat_mean::install {args} {
  if {[info commands ::at_mean_arrival] eq ""} {
    return
  }
  if {[info commands ::flat_mean::signoff_at_mean_arrival] ne ""} {
    rename ::flat_mean::signoff_at_mean_arrival {}
  }
  rename ::at_mean_arrival ::flat_mean::signoff_at_mean_arrival
  proc ::at_mean_arrival {clock} { ::flat_mean::at_mean_arrival $clock }
}

trace add execution source leave {apply {{command code result op} {
  if {[string match */signoff/sdc.tcl [lindex $command end]]} {
    ::flat_mean::install
  }
}}}
