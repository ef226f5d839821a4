# Registers reached from the given ports through logic alone, forwards from
# inputs or backwards from outputs. Clock gates are not registers here.
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![string match *clkp* [[$inst getMaster] getName]]}]
}

proc port_registers {pattern direction} {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[regexp $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  set found {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {$direction eq "forward"} {
      set cells {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend cells [$iterm getInst]
        }
      }
    } else {
      set driver [$net getFirstOutput]
      set cells [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
    }
    foreach inst $cells {
      if {[is_register $inst]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        set next [$iterm getNet]
        if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} {
          continue
        }
        if {($direction eq "forward" && [$iterm isOutputSignal]) || ($direction ne "forward" && [$iterm isInputSignal])} {
          lappend nets $next
        }
      }
    }
  }
  return $found
}

proc input_registers {} {
  return [port_registers {^(cluster_|density_rho|density_cut|config_|rst_n)} forward]
}

proc output_registers {} {
  return [port_registers {^(decision_|density_request)} backward]
}
