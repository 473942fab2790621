# MODULE OF A PIN
proc module_of {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[regexp {^(.*)\.[^.]+$} $name -> module]} {
    regsub {\[\d+\]$} $module {} module
    regsub {\$.*$} $module {} module
    return $module
  }
  return $name
}

# WORST PATHS
# One path per endpoint, summed up by the module paths of both ends, so that the RTL's own long
# paths stand apart from those of placement.
proc report_worst_paths {file {count 300}} {
  set out [open $file w]
  puts $out [format "worst setup slack %.3f ns, total negative slack %.1f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  set ends [dict create]
  set starts [dict create]
  puts $out "\nslack_ns  startpoint  endpoint"
  foreach path $paths {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts $out [format "%8.3f  %s  %s" $slack [get_full_name $start] [get_full_name $end]]
    foreach {key pin} [list ends $end starts $start] {
      set module [module_of $pin]
      if {![dict exists [set $key] $module]} {
        dict set $key $module [list $slack 0]
      }
      lassign [dict get [set $key] $module] worst number
      dict set $key $module [list [expr {min($worst, $slack)}] [incr number]]
    }
  }
  foreach {title key} {"by endpoint module" ends "by startpoint module" starts} {
    puts $out "\n$title: worst_ns paths module"
    set rows {}
    dict for {module figures} [set $key] {
      lappend rows [list {*}$figures $module]
    }
    foreach row [lsort -real -index 0 $rows] {
      puts $out [format "%8.3f %5d  %s" {*}$row]
    }
  }
  close $out
}
