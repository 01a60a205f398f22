yosys -import

set build $::env(BUILD_DIR)
set top $::env(DESIGN_TOP)
set reports $build/reports
file mkdir $reports

# kit cells and macros as black boxes
set all_libs [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)]
read_liberty -overwrite -setattr liberty_cell -lib {*}$all_libs

set blackboxes {}
set macro_cells {}
foreach lib $::env(MACRO_LIBS) {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  foreach {match cell} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {
    lappend blackboxes --blackboxed-module $cell
    lappend macro_cells $cell
  }
}

set parameters {}
if {$::env(LAGS) ne ""} {
  lappend parameters -G LAGS=$::env(LAGS)
}
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top {*}$parameters \
  {*}$blackboxes {*}$::env(DESIGN_FILES)
setattr -unset init
hierarchy -check -top $top

# one module per unit instance, kept until counted
set units {}
foreach path [split [string trim [tee -q -s result.string select -list $top/c:*]] "\n"] {
  set instance [lindex [split $path /] 1]
  if {[string index $instance 0] eq "\$"} {
    continue
  }
  set module [string trim [tee -q -s result.string select -list-mod $top/c:$instance %M]]
  if {$module eq "" || [rtlil::has_attr -mod $module blackbox]} {
    continue
  }
  lappend units $instance $module
  setattr -mod -set keep_hierarchy 1 $module
}

synth -top $top -flatten -noabc -run :fine
synth -top $top -noabc -run fine:check
chformal -remove
delete t:\$print

# register names survive as cell names
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# flops from the first threshold flavour only
set dont_use_args {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use_args
opt
setundef -zero

set constraint_file $build/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_IN_FF)"
close $handle
set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty_args -liberty $lib
}
abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use_args -constr $constraint_file -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
write_rtlil $build/synth_units.il

# cells by unit, before the units are flattened
proc count_cells {module macro_cells} {
  set macros 0
  set total 0
  set buffers 0
  set area 0.0
  set in_cells 0
  foreach line [split [tee -q -s result.string stat $module] "\n"] {
    if {[regexp {^\s+[\d,]+ cells$} $line]} {
      set in_cells 1
    } elseif {$in_cells && [regexp {^\s+([\d,]+)\s\s+(\S+)$} $line -> count type]} {
      set count [string map {, {}} $count]
      if {$type in $macro_cells} {
        incr macros $count
        continue
      }
      incr total $count
      if {[regexp {^(BUF|TIE)} $type]} {
        incr buffers $count
      }
      if {[rtlil::has_attr -mod $type area]} {
        set area [expr {$area + $count * [rtlil::get_attr -mod -string $type area]}]
      }
    } else {
      set in_cells 0
    }
  }
  return [list $total [expr {$total - $buffers}] $area $macros]
}

set handle [open $reports/synth_units.txt w]
puts $handle [format "%-14s %9s %9s %10s %7s" unit cells logic area_um2 macros]
set sum_cells 0
set sum_logic 0
set sum_area 0.0
foreach {instance module} [concat $units [list (top) $top]] {
  lassign [count_cells $module $macro_cells] cells logic area macros
  puts $handle [format "%-14s %9d %9d %10.1f %7d" $instance $cells $logic $area $macros]
  incr sum_cells $cells
  incr sum_logic $logic
  set sum_area [expr {$sum_area + $area}]
}
puts $handle [format "%-14s %9d %9d %10.1f" total $sum_cells $sum_logic $sum_area]
puts $handle "logic excludes buffers and tie cells, and no column counts macros"
close $handle
puts [exec cat $reports/synth_units.txt]

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$liberty_args
set slvt [llength [split [string trim [tee -q -s result.string select -list $top/t:*_SL]] "\n"]]
set all [llength [split [string trim [tee -q -s result.string select -list $top/t:*_ASAP7_*]] "\n"]]
puts "SLVT cells: $slvt of $all"
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
