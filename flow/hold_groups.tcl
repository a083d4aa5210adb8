# Prints the hold endpoints below a margin, by unit of the capturing register, pin and clock, with
# the worst slack and the count below zero, so that a tree out of balance shows before repair hides
# it under buffers.
proc hold_groups {label margin} {
  set groups {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin] {
    set name [string map {\\/ /} [get_full_name [get_property $path endpoint]]]
    set unit [lindex [split $name /] 0]
    regsub {\[[0-9]+\]$} [lindex [split $name /] end] {} pin
    set clock ""
    catch {set clock [get_name [get_property $path endpoint_clock]]}
    set slack [get_property $path slack]
    set key "$unit $pin $clock"
    if {[dict exists $groups $key]} {
      lassign [dict get $groups $key] count misses worst
    } else {
      lassign {0 0 1e9} count misses worst
    }
    incr count
    if {$slack < 0} { incr misses }
    dict set groups $key [list $count $misses [expr {min($worst, $slack)}]]
  }
  puts "$label: hold endpoints below $margin ps, below 0 ps and the worst slack, by unit, pin and clock"
  set total 0
  set total_misses 0
  foreach {key value} [lsort -stride 2 -index {1 0} -integer -decreasing $groups] {
    lassign $value count misses worst
    puts [format "  %6d  %6d  %7.1f  %s" $count $misses $worst $key]
    incr total $count
    incr total_misses $misses
  }
  puts [format "  %6d  %6d           all" $total $total_misses]
}
