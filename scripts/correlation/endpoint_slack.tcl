# ENDPOINT SLACK TABLE
# The worst slack of every endpoint of one side at one scene below a limit, one row
# an endpoint: side, slack (ps, the library unit), endpoint pin, startpoint. A
# session with one corner passes no scene.
proc write_endpoint_slack {channel side scene limit} {
  set count 0
  set worst ""
  set scenes [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  foreach path [find_timing_paths -path_delay $side {*}$scenes -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $limit] {
    set slack [get_property $path slack]
    puts $channel [format "%s\t%.2f\t%s\t%s" $side $slack \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    incr count
  }
  puts [format "endpoint slack: %d %s endpoints below %s ps at %s, worst %s ps" $count $side $limit $scene $worst]
}
