# Bounded timing repair

# Hold repair can stall on a few endpoints and go on inserting about a buffer
# an iteration that changes nothing: after global routing the slice's stalled
# at -30.6 ps (TNS -1,171 ps, unchanged) and had added 830 such buffers in
# five minutes, and -max_iterations does not stop it. With
# REPAIR_MAX_BUFFER_PERCENT set, every later repair_timing of the stage may
# insert that share of the instances, and stops there with RSZ-0060, which
# keeps what it did.
if { [info exists ::env(REPAIR_MAX_BUFFER_PERCENT)] && [info commands ::flow_repair_timing] == "" } {
  rename ::repair_timing ::flow_repair_timing
  proc ::repair_timing { args } {
    if { [lsearch -exact $args -max_buffer_percent] < 0 } {
      lappend args -max_buffer_percent $::env(REPAIR_MAX_BUFFER_PERCENT)
    }
    if { [catch {uplevel 1 [list ::flow_repair_timing {*}$args]} message] } {
      if { ![string match *RSZ-0060* $message] } {
        error $message
      }
      utl::warn FLW 792 "Timing repair stopped at its buffer bound: $message"
    }
  }
}

