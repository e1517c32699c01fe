# ------------------------------------------------------------------
# clock_latency.tcl
# Clock arrival at pins and its statistics
# ------------------------------------------------------------------

# Arrival in ps of the rising clock edge at a pin, midway between
# early and late as sign-off takes it, at one corner or, with an
# empty name, at the only one
proc clock_arrival_ps {pin {corner ""}} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $found {
    dict for {name time} $corners {
      if {$corner eq "" || $name eq $corner} {
        return [expr {$time * 1e12}]
      }
    }
  }
  error "no clock reaches [sta::get_full_name $pin]"
}

proc arrivals_ps {pins {corner ""}} {
  return [lmap pin $pins {clock_arrival_ps $pin $corner}]
}

# Least, mean and largest of a list
proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
