# Synthesis to ASAP7 at the slow corner
yosys -import

set top $::env(TOP)
set out $::env(FLOW_DIR)
set lib_dir $out/lib
set platform $::env(FLOW_HOME)/platforms/asap7

# Settings
# The target is release 1.0's clk_dsp period unless a build names its own in
# SYNTH_PERIOD_PS (the 28 GBd grade). Releases 1.0 to 2.0 leave it unset.
set clock_period_ps 960
if {[info exists ::env(SYNTH_PERIOD_PS)] && $::env(SYNTH_PERIOD_PS) ne ""} {
  set clock_period_ps $::env(SYNTH_PERIOD_PS)
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set macros {fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
set fast_carry $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script

# Libraries, LVT first so that flops and ties are LVT
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend cell_libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS.lib
  }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS.lib

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

foreach lib $cell_libs {
  read_liberty -lib -overwrite $lib
}
foreach macro $macros {
  read_liberty -lib $platform/lib/NLDM/$macro.lib
}

# Elaboration
set blackboxes {}
foreach macro $macros {
  lappend blackboxes --blackboxed-module $macro
}
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$blackboxes {*}$::env(SYNTH_FILES)
hierarchy -check -top $top
setattr -unset init

# Each instance in the top stays a module until mapping is done, so that
# its cells carry its name once the netlist is flat. Everything below it is
# flattened into it.
set units {}
foreach path [split [string trim [tee -q -s result.string select -list $top/c:*]] "\n"] {
  set instance [lindex [split $path /] 1]
  set module [string trim [tee -q -s result.string select -list-mod $top/c:$instance %M]]
  if {$module eq "" || [lsearch -exact $macros $module] >= 0} {
    continue
  }
  dict set units $instance $module
  setattr -mod -set keep_hierarchy 1 $module
}
flatten -noscopeinfo

# Register arrays are mapped to flops here, one register per element. The
# memory passes in synth merge elements into wide words named after the first
# (high_7[0] held four), and equivalence checks then pair the wrong registers.
yosys proc
memory -nowiden

# Generic synthesis with fast carry chains and no generic ABC pass. A build
# may add options of the synth pass in SYNTH_OPTIONS (the 28 GBd grade maps
# its multiplies with Booth encoding); releases 1.0 to 2.0 leave it unset.
set synth_options {}
if {[info exists ::env(SYNTH_OPTIONS)]} {
  set synth_options $::env(SYNTH_OPTIONS)
}
synth -top $top -noabc -extra-map $fast_carry {*}$synth_options
opt -purge

# Flops are named after the register they hold
splitnets
yosys rename -wire t:*DFF*

# Mapping
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc -D $clock_period_ps -script $abc_script -constr $constraints {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# Flat netlist
setattr -mod -unset keep_hierarchy
flatten -noscopeinfo
opt_clean -purge
splitnets
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
tee -o $out/1_synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# Cells and area per unit, by the instance name that prefixes each cell
proc figures {top selection macros liberty_args} {
  set statistics [tee -q -s result.string stat -json {*}$liberty_args {*}$selection]
  set key "\"\\\\$top\": \{"
  set section [string range $statistics [string first $key $statistics] end]
  regexp {"num_cells":\s+(\d+)} $section -> cells
  regexp {"area":\s+([\d.]+)} $section -> area
  foreach macro $macros {
    if {[regexp "\"$macro\":\\s+(\\d+)" $section -> count]} {
      incr cells -$count
    }
  }
  return [list $cells $area]
}

lassign [figures $top $top/c:* $macros $liberty_args] top_cells top_area
set report [open $out/1_synth_units.tsv w]
puts $report "instance\tmodule\tcells\tarea_um2"
dict for {instance module} $units {
  lassign [figures $top [list $top/c:$instance.* $top/c:\$flatten?$instance.*] $macros $liberty_args] cells area
  puts $report [format "%s\t%s\t%d\t%.1f" $instance [lindex [split $module \$] 0] $cells $area]
  incr top_cells -$cells
  set top_area [expr {$top_area - $area}]
}
puts $report [format "%s\t%s\t%d\t%.1f" - $top $top_cells $top_area]
close $report
