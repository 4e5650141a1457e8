# ROUTER VIOLATIONS
# Reads the detailed router's violation report. A violation whose sources or box cannot be read stops
# the flow, and so does a missing report.
proc violation_list {report} {
  if {![file readable $report]} {
    error "route: no violation report at $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set violations {}
  foreach block [lrange [regexp -all -inline -indices -line {^\s*violation type.*$} $text] 0 end] {
    lappend starts [lindex $block 0]
  }
  if {![info exists starts]} {
    return {}
  }
  lappend starts [string length $text]
  for {set i 0} {$i < [llength $starts] - 1} {incr i} {
    set entry [string range $text [lindex $starts $i] [expr {[lindex $starts [expr {$i + 1}]] - 1}]]
    if {![regexp -line {^\s*srcs:(.*)$} $entry -> sources]} {
      error "route: a violation without sources in the report:\n$entry"
    }
    if {![regexp {bbox\s*=\s*\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)\s*on Layer\s+(\S+)} \
        $entry -> x1 y1 x2 y2 layer]} {
      error "route: a violation without a box in the report:\n$entry"
    }
    lappend violations [list [string trim $sources] [list $x1 $y1 $x2 $y2] $layer]
  }
  return $violations
}

# The router names each source as net:, inst:, iterm:, bterm: or obstruction: with the object's name.
# Names are tried as written, then with their brackets escaped or unescaped, then with a hierarchy
# separator inside a flattened name escaped: the report named u_core.g_slice\[1\].u_slice/_3616_,
# which the database holds as u_core.g_slice\[1\].u_slice\/_3616_ (make_signoff_3).
proc find_object {kind name} {
  set block [ord::get_db_block]
  set escaped_separator [string map {\\/ / / \\/} $name]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name] [string map {\\ ""} $name] \
      $escaped_separator] {
    switch $kind {
      net {set object [$block findNet $candidate]}
      inst {set object [$block findInst $candidate]}
      iterm {set object [$block findITerm $candidate]}
      bterm {set object [$block findBTerm $candidate]}
    }
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

proc violation_nets {violations} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set nets {}
  foreach violation $violations {
    lassign $violation sources box layer
    lassign $box x1 y1 x2 y2
    set found {}
    foreach source $sources {
      if {![regexp {^(net|inst|iterm|bterm|obstruction):(.*)$} $source -> kind name]} {
        set kind inst
        set name $source
      }
      if {$kind eq "obstruction" || $name eq ""} continue
      set object [find_object $kind $name]
      if {$object eq "NULL"} {
        error "route: the violation source $source is not in the design"
      }
      switch $kind {
        net {lappend found $object}
        iterm - bterm {
          if {[$object getNet] ne "NULL"} {
            lappend found [$object getNet]
          }
        }
        inst {
          foreach iterm [$object getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set pin [$iterm getBBox]
            if {[$pin xMax] < ($x1 - 1) * $unit || [$pin xMin] > ($x2 + 1) * $unit ||
                [$pin yMax] < ($y1 - 1) * $unit || [$pin yMin] > ($y2 + 1) * $unit} continue
            lappend found $net
          }
        }
      }
    }
    set found [lmap net $found {expr {[$net getSigType] in {POWER GROUND} ? [continue] : $net}}]
    if {![llength $found]} {
      error "route: no signal net found for the violation [list $violation]"
    }
    lappend nets {*}$found
  }
  return [lsort -unique $nets]
}

proc count_violations {report} {
  if {![file readable $report]} {
    error "route: no violation report at $report"
  }
  set handle [open $report]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $violations
}
