# ROUTED ECO OF THE TOP
# The last setup misses on the routed top are mended on extracted parasitics by threshold swaps
# (flow/lib/eco_round.tcl), which keep every footprint and wire. Each round times the routed database
# as sign-off does, one corner a session in functional mode (flow/top/eco_corner.tcl): at SS it lists
# each endpoint under 6 ps of setup with its data path's cells that have a faster flavour, and at FF it
# keeps for each endpoint the slowest of those whose swap leaves the endpoint's hold at 6 ps or more.
# The 6 ps cover flat timing, which read the west inputs 2 ps worse than such a session. A
# port path's hold buffers are often its slowest cells, and a faster flavour takes delay off its hold
# at FF too. The scan enable's paths are left alone: functional mode holds it at 0.
source $::env(FLOW_DIR)/lib/eco_round.tcl

eco_routed_parasitics $build_dir/5_route.odb
# The session read its constraints before any parasitics, so the register that the port budgets count
# from was picked on wires without load. Read again on the extracted parasitics, the constraints pick
# it as sign-off does, and the hold repair that follows this stage (flow/lib/finish.tcl) times the
# ports from it.
read_constraints

proc eco_corner {task corner in out} {
  global build_dir
  set ::env(ECO_TASK) $task
  set ::env(ECO_CORNER) $corner
  set ::env(ECO_ODB) $build_dir/5_3_eco_round.odb
  set ::env(ECO_SPEF) $build_dir/5_3_eco_before.spef
  set ::env(ECO_MARGIN_PS) 6.0
  set ::env(ECO_LEAVE_FROM) scan_en_i
  set ::env(ECO_IN) $in
  set ::env(ECO_OUT) $out
  exec openroad -no_init -no_splash -threads [thread_count] -exit $::env(FLOW_DIR)/$::env(LEVEL)/eco_corner.tcl \
    >@ stdout 2>@ stderr
  set handle [open $out]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return [lsearch -all -inline -not $lines ""]
}

# PORT SKEW
# The port registers hang on two branches from the clock port (flow/top/clock.tcl), which the tree stage
# balances on estimated wires. Here each branch is moved to centre its registers on the mean arrival
# that sign-off counts from, by the flavour of its BUFx4 balance buffers next to the port: at SS an RVT
# one adds about 7.6 ps against LVT and an SLVT one takes off about 4.1 ps (the kit's Liberty, 10 ps in,
# light load); at FF both move about 0.36 times as far. A branch moves only as far as the setup and
# hold of the paths into and out of its registers allow, keeping 3 ps of each, and never past its
# centre. The paths are timed with the flow's boundary margins.
proc skew_read {round} {
  global build_dir
  set readings {}
  foreach corner {slow fast} {
    set lines [eco_corner skew $corner "" $build_dir/5_3_eco_skew_${round}_$corner.txt]
    set offsets {}
    set limits {}
    foreach line $lines {
      if {[lindex $line 0] eq "offset"} {
        lassign $line kind side name value
        dict lappend offsets $side $value
      } else {
        lassign $line kind side value
        dict set limits $kind $side $value
      }
    }
    dict set readings $corner [dict create offsets $offsets limits $limits]
  }
  return $readings
}

proc skew_worst {readings} {
  set worst 0.0
  dict for {corner reading} $readings {
    dict for {side values} [dict get $reading offsets] {
      foreach value $values {
        set worst [expr {max($worst, abs($value))}]
      }
    }
  }
  return $worst
}

# A branch's worst slack of one kind; a branch with no such path has unlimited room.
proc skew_limit {limits kind side} {
  if {[dict exists $limits $kind $side]} {
    return [dict get $limits $kind $side]
  }
  return 1e9
}

# The balance buffers of a branch, by flavour.
proc balance_buffers {side} {
  set found {L {} R {} SL {}}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_branch_port_${side}_* [$inst getName]]} continue
    if {[regexp {^BUFx4_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
      dict lappend found $flavour $inst
    }
  }
  return $found
}

proc swap_flavour {inst flavour} {
  $inst swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_$flavour]
}

set skew_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  write_db $build_dir/5_3_eco_round.odb
  set readings [skew_read $round]
  puts [format "eco: port skew round %d, worst %.1f ps from the mean over both corners" $round [skew_worst $readings]]
  set moved 0
  foreach side {west east} {
    if {![dict exists $readings slow offsets $side]} continue
    set values [lsort -real [dict get $readings slow offsets $side]]
    set want [expr {-([lindex $values 0] + [lindex $values end]) / 2.0}]
    set limits [dict get $readings fast limits]
    set slow_limits [dict get $readings slow limits]
    # Room at SS: a later clock takes hold from the paths into the branch's registers and setup from
    # those out of them, an earlier clock the reverse; hold moves at FF, 0.36 times as far.
    if {$want > 0} {
      set room [expr {min(([skew_limit $limits hold_in $side] - 3.0) / 0.36, [skew_limit $slow_limits setup_out $side] - 3.0)}]
    } else {
      set room [expr {min(([skew_limit $limits hold_out $side] - 3.0) / 0.36, [skew_limit $slow_limits setup_in $side] - 3.0)}]
    }
    set shift [expr {$want > 0 ? min($want, max(0.0, $room)) : max($want, -max(0.0, $room))}]
    set buffers [balance_buffers $side]
    set swaps {}
    if {$shift > 0} {
      # Later: SLVT back to LVT first (+4.1 ps), then LVT to RVT (+7.6 ps).
      set left $shift
      foreach {from to step} {SL L 4.1 L R 7.6} {
        foreach inst [dict get $buffers $from] {
          if {$left < $step / 2.0} break
          lappend swaps [list $inst $to]
          set left [expr {$left - $step}]
        }
      }
    } elseif {$shift < 0} {
      # Earlier: RVT back to LVT first (-7.6 ps), then LVT to SLVT (-4.1 ps).
      set left [expr {-$shift}]
      foreach {from to step} {R L 7.6 L SL 4.1} {
        foreach inst [dict get $buffers $from] {
          if {$left < $step / 2.0} break
          lappend swaps [list $inst $to]
          set left [expr {$left - $step}]
        }
      }
    }
    puts [format "eco: %s port registers %.1f to %.1f ps from the mean at SS; move %.1f ps (room %.1f), %d swaps" \
      $side [lindex $values 0] [lindex $values end] $shift $room [llength $swaps]]
    foreach swap $swaps {
      swap_flavour {*}$swap
    }
    incr moved [llength $swaps]
  }
  incr skew_swaps $moved
  if {!$moved} {
    break
  }
}
write_db $build_dir/5_3_eco_round.odb
puts [format "figure: eco_port_skew_ps %.1f" [skew_worst [skew_read final]]]
puts "figure: eco_port_skew_swaps $skew_swaps"

# SETUP
set block [ord::get_db_block]
set total 0
for {set round 1} {$round <= 8} {incr round} {
  write_db $build_dir/5_3_eco_round.odb
  set misses [eco_corner setup slow "" $build_dir/5_3_eco_setup_$round.txt]
  if {![llength $misses]} {
    break
  }
  set swaps [eco_corner hold fast $build_dir/5_3_eco_setup_$round.txt $build_dir/5_3_eco_swaps_$round.txt]
  puts "eco: round $round, [llength $misses] endpoints under 6 ps of setup at SS, [llength $swaps] cells one flavour faster"
  foreach swap $swaps {
    lassign $swap name master
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  incr total [llength $swaps]
  if {![llength $swaps]} {
    break
  }
}
write_db $build_dir/5_3_eco_round.odb
foreach miss [eco_corner setup slow "" $build_dir/5_3_eco_setup_left.txt] {
  puts [format "eco: setup left %.1f ps at %s" [lindex $miss 1] [lindex $miss 0]]
}
file delete $build_dir/5_3_eco_round.odb
puts "figure: eco_setup_swaps $total"
read_constraints
