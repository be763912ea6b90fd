# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location, one clock a chain
# ============================================================================

source flow/util.tcl

load_stage

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {round($::env(SCAN_BAND) * $dbu)}]
set record [open $::env(FLOW_OUT)/chains.txt w]

proc port_term {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  return $bterm
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Chains of each clock
# ----------------------------------------------------------------------------

foreach domain $::env(SCAN_DOMAINS) {
  lassign $domain clock first chains

  # Serpentine order over bands keeps neighbours in a chain close. Bands of
  # half a chain's share make each chain run out and back, so that it starts
  # and ends near the edge that holds its scan ports.
  # Even bands run away from the scan ports, odd bands back towards them
  set die [$block getDieArea]
  set pin_box [[lindex [[port_term "$::env(SCAN_OUT)\[$first\]"] getBPins] 0] getBBox]
  if {$::env(SCAN_BAND_AXIS) eq "columns"} {
    set far [expr {[$pin_box yMin] > ([$die yMin] + [$die yMax]) / 2}]
  } else {
    set far [expr {[$pin_box xMin] > ([$die xMin] + [$die xMax]) / 2}]
  }
  set sign [expr {$far ? -1 : 1}]

  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$::env(SCAN_BAND_AXIS) eq "columns"} {
      lassign [list $y $x] x y
    }
    set row [expr {$y / $band}]
    set key [expr {$row % 2 == 0 ? $sign * $x : -$sign * $x}]
    lappend flops [list $row $key $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]

  set total [llength $flops]
  # Chains over the limit are still stitched, so that placement goes on, and
  # the floorplan check holds them to the limit.
  if {$total > $chains * $::env(SCAN_MAX_LENGTH)} {
    puts "FLOW-WARNING: $total flops on $clock need more than $chains chains of $::env(SCAN_MAX_LENGTH)"
  }

  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set members {}
    foreach entry [lrange $flops $start [expr {$start + $length - 1}]] {
      lappend members [lindex $entry 2]
    }
    incr start $length

    # The chain ends at the flop nearer to its scan output
    set port [expr {$first + $chain}]
    set in_port  [port_term "$::env(SCAN_IN)\[$port\]"]
    set out_port [port_term "$::env(SCAN_OUT)\[$port\]"]
    set pin_box [[lindex [$out_port getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [[lindex $members 0] getLocation] head_x head_y
    lassign [[lindex $members end] getLocation] tail_x tail_y
    if {abs($head_x - $pin_x) + abs($head_y - $pin_y) < abs($tail_x - $pin_x) + abs($tail_y - $pin_y)} {
      set members [lreverse $members]
    }

    # A synchronizer's first stage may go metastable, so it must not drive the
    # scan output; the nearest other flop takes the last place instead.
    for {set index [expr {$length - 1}]} {$index >= 0} {incr index -1} {
      if {![string match $::env(SCAN_NO_END) [[lindex $members $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      fail "chain $chain of $clock holds only synchronizer stages"
    }
    set tail [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $tail

    set net [$in_port getNet]
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
    }

    # The scan output was tied off in the RTL: its old net and tie cell go
    set old [$out_port getNet]
    $out_port disconnect
    $out_port connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          set driver [$iterm getInst]
          if {[string match $::env(TIE_CELLS) [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $old
      }
    }

    set names {}
    foreach inst $members {
      lappend names [$inst getName]
    }
    puts $record [format "%-4d %-8s %4d %s" $port $clock [llength $members] $names]
  }
}
close $record

save_stage -placed
