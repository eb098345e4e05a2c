# Port slack table

# Write the worst setup and hold slack of the paths from each input and to each output, in ps
# Clock and supply ports are left out, and a port without a timed path gets a dash.
proc write_port_slack {file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set out [open $file w]
  puts $out "port\tdirection\tsetup_ps\thold_ps"
  set count 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $direction ni {input output}} continue
    set side [expr {$direction eq "output" ? "-to" : "-from"}]
    set figures {}
    foreach delay {max min} {
      set worst ""
      foreach end [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      lappend figures [expr {$worst eq "" ? "-" : [format %.2f $worst]}]
    }
    puts $out [join [list $name $direction {*}$figures] "\t"]
    incr count
  }
  close $out
  puts "port slack: $count ports written to $file"
}
