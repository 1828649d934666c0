# Salzwedel-SGE closure helpers

# Slew limit at clock pins at the slow corner, in ps
# Sign-off's 60 ps at TT over 1.18, the lowest ratio of SS to TT slew at
# register clock pins in run c5's final database, less 4.8 ps.
set ::clock_pin_slew_slow 66.0

# Buffers beyond the tree's own that a clock net over that limit may take
# A BUFx12 left run c5's worst leaf at 71.0 ps.
set ::clock_pin_buffers {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Read the constraints again, so that the ports are timed from the clock's
# mean register arrival on the current parasitics
# The constraints time the core clock's ports from the register whose arrival
# is nearest the mean, chosen when they are read. Read before the parasitics,
# that register arrived at 372.8 ps in run c5's final database, against a
# mean of about 400 ps, and the flow found +3.8 ps of setup from request_data[1]
# where sign-off found -20.9 ps.
# Estimated parasitics must be estimated again after it, or repair_design
# stops with EST-0104 (inconsistent parasitics state).
proc time_ports_on_parasitics {} {
  read_constraints
}

# Repair the slew at clock pins
# Sign-off limits the slew at register clock pins at TT, a corner that the
# flow does not load. On run c5's final database, with sign-off's parasitics,
# the register clock pins' slews at SS were 1.18 to 1.48 times those at TT, and
# the pins that sign-off found at 70.6 ps at TT read 83.4 ps at SS. So register
# clock pins, and with gates set the clock gates' clock pins too, are held to
# clock_pin_slew_slow at the slow corner. Each driver over the limit takes the
# smallest of the tree's clock buffers and clock_pin_buffers, in its own
# threshold voltage, that brings its pins within the limit, or the largest.
# Returns the resized cells.
proc repair_clock_pin_slew {gates} {
  set closure [dict get [settings] closure]
  set limit $::clock_pin_slew_slow
  set resized [dict create]
  for {set round 1} {$round <= 3} {incr round} {
    # Find the drivers of clock nets with a pin over the limit
    set pins [all_registers -clock_pins]
    if {$gates} {
      lappend pins {*}[get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == CLK"]
    }
    set drivers [dict create]
    foreach pin $pins {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL" || [[[$db_pin getInst] getMaster] isBlock]} {
        continue
      }
      if {[get_property $pin slew_max] <= $limit} {
        continue
      }
      foreach iterm [[$db_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set drivers [$iterm getInst] 1
        }
      }
    }
    if {![dict size $drivers]} {
      break
    }
    puts "clock slew: round $round, [dict size $drivers] drivers with clock pins over $limit ps"

    # Try larger buffers, smallest first
    foreach inst [dict keys $drivers] {
      set before [[$inst getMaster] getName]
      if {![regexp {^BUFx[0-9p]+f?_(ASAP7_75t_[A-Z]+)$} $before -> vt]} {
        puts "clock slew: [$inst getName] ($before) is no buffer, left as it is"
        continue
      }
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set loads [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/[[$output getMTerm] getName]]] \
                   -filter "direction == input"]
      foreach buffer [concat [dict get $closure clock_buffers] $::clock_pin_buffers] {
        regsub {_ASAP7_75t_[A-Z]+$} $buffer "_$vt" candidate
        if {[sta::find_liberty_cell $candidate] eq "NULL"} {
          break
        }
        if {[drive_rank $candidate] <= [drive_rank [[$inst getMaster] getName]]} {
          continue
        }
        if {![replace_cell [$inst getName] $candidate]} {
          break
        }
        set worst [tcl::mathfunc::max {*}[lmap load $loads {get_property $load slew_max}]]
        if {$worst <= $limit} {
          break
        }
      }
      if {[[$inst getMaster] getName] eq $before} {
        puts "clock slew: [$inst getName] ($before) has no larger clock buffer, left as it is"
      } else {
        dict set resized $inst 1
        puts [format "clock slew: %s %s -> %s, worst load %.1f ps" [$inst getName] $before [[$inst getMaster] getName] $worst]
      }
    }
  }
  return [dict keys $resized]
}

# Rank a buffer by its drive, read from its name
proc drive_rank {name} {
  regexp {x([0-9]+)(p[0-9]+)?} $name -> whole fraction
  return [expr {$whole + ($fraction eq "" ? 0 : 0.5)}]
}
