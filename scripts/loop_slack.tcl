set ::check_name loop_slack
source [file join [file dirname [info script]] setting.tcl]

set database [setting LOOP_DB]
set libraries [setting LOOP_LIBS]
set sdc [setting LOOP_SDC]
set platform [setting PLATFORM_DIR]
set pattern [setting MERGE_REGISTER_PATTERN]
set clock_tree [setting LOOP_CLOCK_TREE]
set spef [expr {[info exists ::env(LOOP_SPEF)] ? $::env(LOOP_SPEF) : ""}]
foreach file [concat $database $libraries $sdc $spef] {
  if {![file isfile $file]} {
    puts "loop_slack: FAIL $file not found"
    exit 1
  }
}

# slow corner alone
source $platform/liberty_suppressions.tcl
foreach library $libraries {
  read_liberty $library
}
read_db $database

# a built tree leaves no register, gate or macro clock pin on the port net
set block [ord::get_db_block]
set direct_sinks 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[[$iterm getInst] getMaster] isBlock]} {
    incr direct_sinks
  }
}
if {$clock_tree} {
  if {$direct_sinks > 0} {
    puts "loop_slack: FAIL clock tree not built, $direct_sinks clock pins on the clk port net of $database"
    exit 1
  }
  set ::clock_tree_built 1
  set clocks "propagated clocks"
} else {
  set clocks "ideal clocks"
}
read_sdc $sdc
source $platform/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
  set parasitics "parasitics $spef"

  # every loaded net must be in the extraction, to catch one from another layout
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> unannotated partial]} {
    puts "loop_slack: FAIL parasitic annotation not reported"
    exit 1
  }
  set missing {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    if {[string first / $name] >= 0} {
      set net [[sta::sta_to_db_pin [sta::find_pin $name]] getNet]
    } else {
      set net [[$block findBTerm $name] getNet]
    }
    if {$net eq "NULL"} {
      continue
    }
    set loads [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
    incr loads [llength [lsearch -all [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]
    if {$loads > 0} {
      lappend missing $name
    }
  }
  puts "loop_slack: [expr {$unannotated + $partial}] drivers wholly or partly without parasitics, [llength $missing] of them loaded"
  if {[llength $missing]} {
    puts "loop_slack: FAIL [llength $missing] loaded nets lack parasitics in $spef, first driven by [lindex $missing 0]"
    exit 1
  }
} else {
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}
puts "loop_slack: database $database, constraints $sdc, $clocks, $parasitics"
puts "loop_slack: liberty [join [lmap library $libraries {file tail $library}] { }]"

set merge [get_cells -quiet $pattern]
set banks [get_cells -quiet -filter "ref_name == fakeram_256x128" *]
puts "loop_slack: [llength $merge] merge registers ($pattern), [llength $banks] corner-turn banks"
if {![llength $merge] || ![llength $banks]} {
  puts "loop_slack: FAIL no merge register or no corner-turn bank found"
  exit 1
}

# worst setup path of each part of the loop. A path object lives only until the next
# search, so its pins are kept by name.
set failures {}
set figures {}
set ranked {}
foreach {label from} [list bank->merge $banks merge->merge $merge] {
  set paths [find_timing_paths -from $from -to $merge -path_delay max]
  if {![llength $paths]} {
    lappend failures "no constrained $label path"
    dict set figures $label none
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  dict set figures $label [format %.1f $slack]
  lappend ranked [list $slack $start $end]
  puts [format "loop_slack: %s %.1f ps, %s -> %s" $label $slack $start $end]
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "loop_slack: FAIL $failure"
  }
  exit 1
}

# the bank select and the other pipeline registers of the accumulator also end at the
# merge registers, and the loop figure takes them in
set path [lindex [find_timing_paths -to $merge -path_delay max] 0]
set into_merge [get_property $path slack]
set start [get_full_name [get_property $path startpoint]]
set end [get_full_name [get_property $path endpoint]]
lappend ranked [list $into_merge $start $end]
puts [format "loop_slack: every path into merge %.1f ps, %s -> %s" $into_merge $start $end]

lassign [lindex [lsort -real -index 0 $ranked] 0] loop_slack start end
report_checks -path_delay max -through [get_pins $start] -to [get_pins $end] -fields {fanout cap slew} -digits 1
puts [format "loop_slack: SS worst %.1f ps (bank->merge %s ps, merge->merge %s ps), every path into merge %.1f ps, %s, %s" \
  $loop_slack [dict get $figures bank->merge] [dict get $figures merge->merge] $into_merge $clocks $parasitics]
if {$loop_slack < 0} {
  puts [format "loop_slack: FAIL SS worst setup slack %.1f ps is negative" $loop_slack]
  exit 1
}
puts "loop_slack: PASS"
