# Port slacks

# Write the worst setup and hold slack of every data port, one line a port
proc write_port_slacks {path} {
  set output [open $path w]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    if {$port in $clock_ports} {
      continue
    }
    set object [get_ports $port]
    set values {}
    foreach property {slack_max slack_min} {
      set slack [get_property $object $property]
      if {$slack eq "" || abs($slack) > 1e9} {
        set slack untimed
      } else {
        set slack [format %.4f $slack]
      }
      lappend values $slack
    }
    puts $output "$port [get_property $object direction] [join $values { }]"
  }
  close $output
  puts "readback: wrote $path"
}

# Report the worst path of each port group, late and early
proc report_port_paths {path} {
  set groups {
    west {in_*} {} east {} {out_*} apb {apb_addr* apb_sel apb_enable apb_write apb_wdata*} {apb_rdata* apb_ready apb_slverr}
    tap {tms tdi} {tdo tdo_en} scan {scan_in*} {scan_out*} resets {rst_n presetn trst_n} {}
  }
  set output [open $path w]
  close $output
  foreach {name inputs outputs} $groups {
    foreach delay {max min} {
      if {[llength $inputs]} {
        report_checks -from [get_ports $inputs] -path_delay $delay -format full_clock -digits 4 >> $path
      }
      if {[llength $outputs]} {
        report_checks -to [get_ports $outputs] -path_delay $delay -format full_clock -digits 4 >> $path
      }
    }
  }
  puts "readback: wrote $path"
}
