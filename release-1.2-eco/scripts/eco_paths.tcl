# Worst slack of the paths that the release 1.2 change made, at one corner and in one
# mode a session: paths into the new flip-flops and into the base pins that the change
# moved to new nets, and paths from the new flip-flops. The pins come from the change
# file's base_rewire and spare_drive lines. Figures only: the sign-off times every path.
set ::check_name eco_paths
source [file join [file dirname [info script]] setting.tcl]
set database [setting ECO_PATHS_DB]
set corner [setting ECO_PATHS_CORNER]
set mode [setting ECO_PATHS_MODE]
set sdc [setting ECO_PATHS_SDC]
set spef [setting ECO_PATHS_SPEF]
set change [setting ECO_PATHS_CHANGE]
set libraries [setting ECO_PATHS_LIBS]
foreach file [concat $database $sdc $spef $change] {
  if {![file isfile $file]} {
    puts "eco_paths: FAIL $file not found"
    exit 1
  }
}
source [setting PLATFORM_DIR]/liberty_suppressions.tcl
foreach library $libraries {
  read_liberty [string map [list _SS_ _${corner}_] $library]
}
read_db $database
read_sdc $sdc
read_spef $spef

# the change's flip-flops and moved base pins, from the change file
set stream [open $change]
set text [read $stream]
close $stream
set flops {}
set moved {}
foreach {match inst} [regexp -all -inline -line {^spare_drive (spare_g\d+_sdfh\w+) QN} $text] {
  lappend flops $inst
}
foreach {match inst pin} [regexp -all -inline -line {^base_rewire \{?([^ \}]+)\}? (\w+) } $text] {
  lappend moved "[string map {\\ {}} $inst]/$pin"
}
foreach {match inst host} [regexp -all -inline -line {^spare_scan (\S+) \{?([^ \}]+)\}? } $text] {
  lappend moved "[string map {\\ {}} $host]/SI"
}
if {[llength $flops] == 0 || [llength $moved] == 0} {
  puts "eco_paths: FAIL no new flip-flops or moved pins read from $change"
  exit 1
}

proc worst {label delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts "eco_paths: $::mode $::corner $label: no constrained path"
    return
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts [format "eco_paths: %s %s %s %s slack %.1f ps, %s to %s" $::mode $::corner $label \
    [expr {$delay eq "max" ? "setup" : "hold"}] $slack $from $to]
}

set into {}
foreach inst $flops {
  lappend into [get_pins $inst/D] [get_pins $inst/SI]
}
foreach pin $moved {
  lappend into [get_pins $pin]
}
set from {}
foreach inst $flops {
  lappend from [get_pins $inst/CLK]
}
# base paths through the nets that the change taps, to endpoints other than the moved
# pins, for a comparison of the base and the changed layout (ECO_PATHS_TAPS)
if {[info exists ::env(ECO_PATHS_TAPS)] && $::env(ECO_PATHS_TAPS) ne ""} {
  set excluded [lmap pin $moved {string map {\\ {}} $pin}]
  foreach inst $flops {
    lappend excluded $inst/D $inst/SI
  }
  foreach net $::env(ECO_PATHS_TAPS) {
    set driver [get_pins -quiet -of_objects [get_nets -quiet $net] -filter "direction == output"]
    if {[llength $driver] == 0} {
      continue
    }
    foreach delay {max min} {
      set found 0
      foreach path [find_timing_paths -through $driver -path_delay $delay -group_path_count 100 -endpoint_path_count 1] {
        set to [get_full_name [get_property $path endpoint]]
        if {$to in $excluded} {
          continue
        }
        puts [format "eco_paths: tap %s %s %s %s slack %.1f ps to %s" $net $::mode $::corner \
          [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] $to]
        set found 1
        break
      }
      if {!$found} {
        puts "eco_paths: tap $net $::mode $::corner [expr {$delay eq "max" ? "setup" : "hold"}] no base path"
      }
    }
  }
  exit 0
}

foreach delay {max min} {
  worst "into the new flip-flops and moved pins" $delay -to $into
  worst "from the new flip-flops" $delay -from $from
}
