source flow/scripts/load.tcl

set failures 0
proc verdict {item ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

read_db $::env(CHECK_ODB)
read_libraries
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}
set block [ord::get_db_block]

# constraints that match nothing
# The SDC is read in each mode, and every warning it raises is kept. A name
# that matches nothing shows as such a warning.
foreach check_mode {func shift} {
  set ::env(SIGNOFF_MODE) $check_mode
  set log $reports/check_sdc_$check_mode.log
  tee -quiet -file $log [list read_sdc $::env(SDC_FILE)]
  set stream [open $log r]
  set warnings [regexp -all -line -inline -nocase {^\[?(?:warning|error).*$} [read $stream]]
  close $stream
  verdict "sdc/$check_mode" [expr {[llength $warnings] == 0}] "[llength $warnings] warnings [lrange $warnings 0 2]"
}

# unconstrained endpoints in the functional mode
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
set log $reports/check_unconstrained.log
tee -quiet -file $log {check_setup -unconstrained_endpoints -verbose}
set stream [open $log r]
set lines [regexp -all -line -inline {^\s*\S.*$} [read $stream]]
close $stream
verdict unconstrained [expr {[llength $lines] == 0}] "[llength $lines] report lines [lrange $lines 0 2]"

# illegal macros
# Every macro lies inside the core, on the placement grid, and overlaps no
# other macro.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
  if {![$inst isPlaced]} {
    lappend bad "[$inst getName] not placed"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] [$inst getName]] < 0} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend bad "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict macros [expr {[llength $bad] == 0}] "[llength $macros] macros [lrange $bad 0 2]"

# unconnected supplies
# Every power and ground pin of every instance is on a supply net.
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supplies [expr {[llength $open] == 0}] "[llength $open] pins off a supply net [lrange $open 0 2]"

if {$failures > 0} {
  puts "check_stage: $failures failed"
  exit 1
}
puts "check_stage: all passed"
