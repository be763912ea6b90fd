# ============================================================================
# trunk_trials.tcl
# Edit sessions and trials of the clock trunk ECO
# ============================================================================

# The layout tool's own edit sessions on a routed design: a session follows
# the edits, places the cells that moved and routes the nets whose wires
# were taken up; a trial is kept or taken back with its wiring.

# Opens the session, before the first edit
proc trial_session_open {} {
  follow_edits
}

proc trial_begin {} {
  begin_trial
}

# Places and routes in detail what changed in the session; returns the
# router's violation count
proc trial_route {route_options} {
  set result [follow_edits -detailed -route_args $route_options]
  return [dict get $result violations]
}

proc trial_end {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}

# Opens, dead ends, rings and joints of the wiring, by metal alone
proc wiring_faults {} {
  return [check_wiring]
}
