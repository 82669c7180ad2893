# Setup at SS in func mode, endpoint by endpoint, against the previous release
# Endpoints under +100 ps that lost more than 10 ps are listed for their
# explanation and are not judged. The new database misses below +20 ps.
set limit 100
set loss_limit 10
set floor 20

# Comparison of the two sessions' tables
if {![info exists ::env(COMPARE_TABLE)]} {
  set report $::env(COMPARE_REPORT)

  proc read_table {file odb} {
    if {![file exists $file]} {
      puts "MISS setup_compare: no table $file"
      exit 1
    }
    set stream [open $file]
    set header [gets $stream]
    if {![regexp {^# odb (\S+) spef (\S+) sdc (\S+)$} $header -> table_odb spef sdc] || $table_odb ne $odb} {
      puts "MISS setup_compare: $file is not a table of $odb"
      exit 1
    }
    set table [dict create]
    while {[gets $stream line] >= 0} {
      if {[string index $line 0] eq "#"} {
        continue
      }
      set fields [split $line "\t"]
      if {[llength $fields] != 5 || ![string is double [lindex $fields 3]] && [lindex $fields 3] ne "untimed"} {
        puts "MISS setup_compare: line not understood in $file: $line"
        exit 1
      }
      dict set table [lindex $fields 0] [lrange $fields 1 end]
    }
    close $stream
    if {[dict size $table] == 0} {
      puts "MISS setup_compare: $file lists no endpoint"
      exit 1
    }
    return [list $table $spef]
  }
  lassign [read_table $::env(COMPARE_OLD_TABLE) $::env(COMPARE_OLD_ODB)] old old_spef
  lassign [read_table $::env(COMPARE_NEW_TABLE) $::env(COMPARE_NEW_ODB)] new new_spef

  # Endpoints in one database only, or timed in one only, are counted apart.
  set only_old 0
  set only_new 0
  set only_new_close 0
  set untimed 0
  set untimed_both 0
  set matched 0
  set close 0
  set losses [dict create]
  set worst_old 1e30
  set worst_new 1e30
  set stream [open [file rootname $report]_unmatched.txt w]
  dict for {endpoint fields} $old {
    set slack [lindex $fields 2]
    if {$slack ne "untimed"} {
      set worst_old [expr {min($worst_old, $slack)}]
    }
    if {![dict exists $new $endpoint]} {
      incr only_old
      puts $stream "old only\t$endpoint\t$slack"
    }
  }
  dict for {endpoint fields} $new {
    lassign $fields unit kind slack start
    if {$slack ne "untimed"} {
      set worst_new [expr {min($worst_new, $slack)}]
    }
    if {![dict exists $old $endpoint]} {
      incr only_new
      puts $stream "new only\t$endpoint\t$slack"
      if {$slack ne "untimed" && $slack < $limit} {
        incr only_new_close
      }
      continue
    }
    set old_slack [lindex [dict get $old $endpoint] 2]
    if {$slack eq "untimed" || $old_slack eq "untimed"} {
      if {$slack ne $old_slack} {
        incr untimed
        puts $stream "timed in one\t$endpoint\told $old_slack new $slack"
      } else {
        incr untimed_both
      }
      continue
    }
    incr matched
    if {$slack >= $limit} {
      continue
    }
    incr close
    set loss [expr {$old_slack - $slack}]
    if {$loss > $loss_limit} {
      dict lappend losses [list $unit $kind] [list $slack $old_slack $loss $start $endpoint]
    }
  }
  close $stream

  # One row per unit and kind, led by its worst endpoint in the new database
  set rows {}
  set lost 0
  dict for {group entries} $losses {
    set entries [lsort -real -index 0 $entries]
    lassign [lindex $entries 0] slack old_slack loss start endpoint
    set largest [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]]
    lappend rows [list {*}$group [llength $entries] $slack $old_slack $loss $largest $start $endpoint]
    incr lost [llength $entries]
  }
  set rows [lsort -real -index 3 $rows]

  set format "%-14s %-16s %9s %9s %9s %9s %10s  %s"
  set out [open $report w]
  puts $out [format $format unit kind endpoints "new ps" "old ps" "loss ps" "most lost" "worst path, start -> end"]
  foreach row $rows {
    lassign $row unit kind count slack old_slack loss largest start endpoint
    puts $out [format $format $unit $kind $count [format %+.1f $slack] [format %+.1f $old_slack] \
      [format %.1f $loss] [format %.1f $largest] "$start -> $endpoint"]
  }
  close $out
  # Line by line, since OpenROAD repeats parts of one long write
  foreach line [split [string trimright [exec cat $report] "\n"] "\n"] {
    puts $line
  }

  set verdict [expr {$worst_new >= $floor ? "PASS" : "MISS"}]
  puts [format "%s setup_compare: %d of %d endpoints under %+d ps lost more than %d ps, in %d groups by unit and kind; %d endpoints in both, %d only in the old database, %d only in the new (%d of them under %+d ps), %d timed in one only, %d untimed in both; worst setup %+.1f ps old, %+.1f ps new (floor %+d); parasitics %s and %s; %s" \
    $verdict $lost $close $limit $loss_limit [llength $rows] $matched $only_old $only_new $only_new_close $limit $untimed $untimed_both \
    $worst_old $worst_new $floor [file normalize $old_spef] [file normalize $new_spef] $report]
  exit [expr {$verdict eq "MISS"}]
}

# One database at SS in one mode
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
set odb $::env(COMPARE_ODB)
set spef $::env(COMPARE_SPEF)
set sdc $::env(COMPARE_SDC)
set table $::env(COMPARE_TABLE)

foreach {what file} [list database $odb parasitics $spef constraints $sdc] {
  if {![file isfile $file]} {
    puts "MISS setup_compare: the $what file $file does not exist"
    exit 1
  }
}
if {[file mtime $spef] < [file mtime $odb]} {
  puts "MISS setup_compare: $spef is older than $odb"
  exit 1
}

source $platform/liberty_suppressions.tcl
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $odb
set ::clock_tree_built 1

# A warning from the constraints or the parasitics fails the session, since
# parasitics of another database are read with warnings only.
foreach command [list [list read_sdc $sdc] [list read_spef $spef]] {
  tee -variable log $command
  set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} $log]
  if {[llength $warnings] > 0} {
    puts "MISS setup_compare: [lindex $command 0] gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
    exit 1
  }
}

# Start point of the worst path to each endpoint under the limit
set starts [dict create]
foreach path [find_timing_paths -path_delay max -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $starts $endpoint] || $slack < [lindex [dict get $starts $endpoint] 0]} {
    dict set starts $endpoint [list $slack [get_full_name [get_property $path startpoint]]]
  }
}

# Unit and kind of an endpoint
proc describe {pin} {
  if {[get_property $pin is_port]} {
    return [list top "output port"]
  }
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
  set master [get_property $cell ref_name]
  set port [get_property $pin lib_pin_name]
  if {[string match fake* $master]} {
    return [list $unit "SRAM input"]
  }
  if {[string match ICG* $master]} {
    return [list $unit [expr {$port eq "ENA" ? "gate enable" : "gate $port"}]]
  }
  if {[regexp {^(A?S?DFF|SDF|DHL|DLL)} $master]} {
    return [list $unit "flop $port"]
  }
  return [list $unit "$master $port"]
}

set rows {}
foreach pin [sta::endpoints] {
  set endpoint [get_full_name $pin]
  lassign [describe $pin] unit kind
  set slack [get_property $pin slack_max]
  set start -
  if {![string is double $slack] || abs($slack) > 1e20} {
    set slack untimed
  } elseif {[dict exists $starts $endpoint]} {
    set start [lindex [dict get $starts $endpoint] 1]
  }
  lappend rows [join [list $endpoint $unit $kind $slack $start] "\t"]
}

set out [open $table.next w]
puts $out "# odb $odb spef $spef sdc $sdc"
puts $out "# endpoint\tunit\tkind\tslack_ps\tworst_start"
puts $out [join $rows "\n"]
close $out
file rename -force $table.next $table
puts "setup_compare: [llength $rows] endpoints, [dict size $starts] under $limit ps, $table"
