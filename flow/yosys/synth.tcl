yosys -import

set top $::env(TOP)
set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $build/lib $reports

# liberty, unpacked for abc
set cell_libs {}
foreach lib $::env(LIB_FILES_SLOW) {
  set name [file tail [regsub {\.gz$} $lib {}]]
  if {[file extension $lib] eq ".gz"} {
    exec gunzip -c $lib > $build/lib/$name
  } else {
    file copy -force $lib $build/lib/$name
  }
  lappend cell_libs $build/lib/$name
}
set flop_lib [lindex [lsearch -all -inline $cell_libs *SEQ_[lindex $::env(SYNTH_VTS) 0]_*] 0]
set map_libs {}
foreach vt $::env(SYNTH_VTS) {
  lappend map_libs {*}[lsearch -all -inline -not [lsearch -all -inline $cell_libs *_${vt}_*] *SEQ_*]
}

foreach lib [concat $cell_libs $::env(MACRO_LIBS) $::env(PARSE_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set dont_use {}
foreach pattern $::env(DONT_USE_SYNTH) {
  lappend dont_use -dont_use $pattern
}

# design
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# A hardened partition takes no parameters, but the frontend passes its
# generate loop variables on as if it did.
foreach module $::env(BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# registers kept apart
# Flat synthesis merges registers that hold equal values, such as the
# command registers of the four S1 stations, which serve four partitions
# along the strip, or the ingest's copy of the accumulator's busy register.
# Each register named by a pattern in KEEP_APART (flattened names) is kept
# as its own flop.
foreach name {KEEP_APART KEEP_COUNTS} {
  if {![info exists ::env($name)]} {
    set ::env($name) ""
  }
}
if {[llength $::env(KEEP_APART)]} {
  yosys proc
  yosys flatten
  foreach pattern $::env(KEEP_APART) {
    set registers [tee -q -s result.string select -list w:$pattern %ci1 t:\$dff t:\$sdff t:\$dffe t:\$sdffe %u %u %u %i]
    if {[string trim $registers] eq ""} {
      error "synth: no register matches KEEP_APART pattern $pattern"
    }
    setattr -set keep 1 w:$pattern %ci1 t:\$dff t:\$sdff t:\$dffe t:\$sdffe %u %u %u %i
  }
}

# generic synthesis
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -flatten -noabc -run :fine -extra-map $kogge_stone
synth -top $top -flatten -noabc -run fine:check -extra-map $kogge_stone
chformal -remove
delete {t:$print}
opt -purge

# flop names
# Bits are split and every flop takes the name of the register bit it holds,
# so equivalence and scan reports can match registers by name.
splitnets
yosys rename -wire -suffix _reg {t:$_DFF*} {t:$_SDFF*}

# registers kept apart, counted
# KEEP_COUNTS gives PATTERN=COUNT for flop names that must survive as that
# many flops.
foreach entry $::env(KEEP_COUNTS) {
  lassign [split $entry =] pattern count
  set names [split [string trim [tee -q -s result.string select -list "c:$pattern"]] \n]
  set found [llength [lsearch -all -inline -not $names ""]]
  if {$found != $count} {
    error "synth: $found flops match $pattern, $count expected"
  }
  puts "synth: $found flops match $pattern"
}

# flops
dfflibmap -liberty $flop_lib {*}$dont_use
opt

setundef -zero

# cells
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load $::env(ABC_LOAD)"
close $file

set abc_args {}
foreach lib $map_libs {
  lappend abc_args -liberty $lib
}
abc {*}$abc_args {*}$dont_use -constr $constraints -D $::env(ABC_DELAY)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf $::env(ABC_DRIVER) A Y
opt_clean -purge

# reports
set stat_args {}
foreach lib [concat $cell_libs $::env(MACRO_LIBS)] {
  lappend stat_args -liberty $lib
}
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v
