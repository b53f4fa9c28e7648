# ============================================================================
# views_wrapper_compare.tcl  wrapper slacks against the flat block's
# ============================================================================
# tclsh flow/views_wrapper_compare.tcl MARGIN CORNER FLAT WRAPPER ...

# Checks that the func constraints leave open, by port. Every other port
# must have both slacks on both sides.
set unchecked {
  clk       {setup hold}
  scan_clk  {setup hold}
  scan_mode {setup hold}
  scan_en   {setup hold}
  rst_n     {setup hold}
}

# The setup of rst_n is shown but not judged. Its bound is a set_max_delay
# that ignores clock latency, which the model can't carry: the model's arc
# counts from the block's clock pin and takes the flops' clock latency off,
# so the wrapper reads 4.27 ns (slow) and 1.92 ns (fast) more slack.
set shown {rst_n setup}

# {port {direction setup hold}} of one report, or an error naming the file.
proc read_slacks {file} {
  if {![file exists $file]} {
    error "no report $file"
  }
  set handle [open $file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set slacks {}
  set references 0
  foreach line $lines {
    if {[regexp {^reference } $line]} {
      incr references
    } elseif {[regexp {^port (\S+) (input|output) setup (\S+) hold (\S+)$} $line -> port direction setup hold]} {
      dict set slacks $port [list $direction $setup $hold]
    } else {
      error "unparsed line in $file: '$line'"
    }
  }
  if {$references != 1 || ![dict size $slacks]} {
    error "$file has $references reference lines and [dict size $slacks] ports"
  }
  return $slacks
}

proc is_slack {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

lassign $argv margin
set failures 0
set lines {}
if {[llength $argv] < 4 || [llength $argv] % 3 != 1} {
  lappend lines "wrapper: MISS expected a margin and one or more corners with two reports, got '$argv'"
  incr failures
}
foreach {corner flat_file wrapper_file} [lrange $argv 1 end] {
  if {[catch {
    set flat    [read_slacks $flat_file]
    set wrapper [read_slacks $wrapper_file]
  } message]} {
    lappend lines "wrapper: $corner MISS $message"
    incr failures
    continue
  }

  foreach port [dict keys $wrapper] {
    if {![dict exists $flat $port]} {
      lappend lines "wrapper: $corner MISS port $port is not in the flat block"
      incr failures
    }
  }

  # worst difference by direction and check: {difference port}
  set worst {}
  foreach direction {input output} {
    foreach check {setup hold} {
      dict set worst $direction $check {0.0 -}
    }
  }
  set counts {input 0 output 0}
  dict for {port entry} $flat {
    lassign $entry direction
    dict incr counts $direction
    if {![dict exists $wrapper $port]} {
      lappend lines "wrapper: $corner MISS port $port is not in the wrapper"
      incr failures
      continue
    }
    foreach check {setup hold} index {1 2} {
      set flat_slack    [lindex $entry $index]
      set wrapper_slack [lindex [dict get $wrapper $port] $index]
      if {[dict exists $shown $port] && $check in [dict get $shown $port]} {
        if {[is_slack $flat_slack] && [is_slack $wrapper_slack]} {
          lappend lines [format "wrapper: %s %s %s not judged, flat %.3f ns, wrapper %.3f ns" \
                           $corner $port $check $flat_slack $wrapper_slack]
        } else {
          lappend lines "wrapper: $corner MISS port $port without a $check slack\
                         (flat $flat_slack, wrapper $wrapper_slack)"
          incr failures
        }
      }
      if {[dict exists $unchecked $port] && $check in [dict get $unchecked $port]} {
        continue
      }
      if {![is_slack $flat_slack] || ![is_slack $wrapper_slack]} {
        lappend lines "wrapper: $corner MISS port $port without a $check slack\
                       (flat $flat_slack, wrapper $wrapper_slack)"
        incr failures
        continue
      }
      set difference [expr {$wrapper_slack - $flat_slack}]
      if {abs($difference) > abs([lindex [dict get $worst $direction $check] 0])} {
        dict set worst $direction $check [list $difference $port]
      }
    }
  }

  foreach direction {input output} {
    set verdict PASS
    set fields {}
    foreach check {setup hold} {
      lassign [dict get $worst $direction $check] difference port
      if {abs($difference) > $margin} {
        set verdict FAIL
        incr failures
      }
      lappend fields [format "%s %+.3f ns (%s)" $check $difference $port]
    }
    set over [expr {$verdict eq "FAIL" ? ", over the margin" : ""}]
    lappend lines [format "wrapper: %s %-7s %3d ports, wrapper less flat: %s, margin %.3f ns%s: %s" \
                     $corner ${direction}s [dict get $counts $direction] [join $fields ", "] $margin $over $verdict]
  }
}

puts [join $lines "\n"]
if {$failures} {
  puts "WRAPPER FAIL"
  exit 1
}
puts "WRAPPER PASS"
