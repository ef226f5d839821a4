# LAST MARKERS AND DETOURS ON THE FILLED LAYOUT
# A stage of its own after the ECO round (patch_eco.tcl): where the round's
# last router report still holds markers, the signal nets that it names lose
# their wires and are routed alone on their guides among the kept wires of the
# filled layout, which is then written again. In eco-9 and eco-10 one met2
# short between a new net and a kept slew buffer's net stayed through every
# pass of the round and the route of every net; routed alone on the filled
# layout, the two nets came out clean. The H-tree is held as special wiring
# as in the round, and the non-default rules are lifted for the route and put
# back after it, as the round does.
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(FIX_DB)
set block [ord::get_db_block]
source $::env(ECO_ROUTING_TCL)

set report $::env(FIX_LAST_REPORT)
if {![file exists $report]} {
  utl::error FLW 1120 "No router report $report of the ECO round."
}
set violations 0
set named {}
set file [open $report]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
  foreach word [regexp -all -inline {net:\S+} $line] {
    set net [$block findNet [string map {\\ {}} [string range $word 4 end]]]
    if {$net eq "NULL"} {
      set net [$block findNet [string range $word 4 end]]
    }
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
      dict set named [$net getName] $net
    }
  }
}
close $file

# DETOURS
# The round's incremental global route sends some of the patch's short nets
# round the crowded register block: in eco-10 three register outputs of about
# 65 um half-perimeter took 440 to 600 um of wire and broke the slew and
# capacitance limits at the slow corner. Every signal net with a pin on a cell
# of the patch (FIX_CELLS) whose wire is longer than three times its pins'
# half-perimeter plus 20 um is routed again as well, on guides that cover its
# pins' box, grown by FIX_GUIDE_MARGIN_UM, on li1 to met3.
set dbu [$block getDbUnitsPerMicron]
set patch_nets {}
set file [open $::env(FIX_CELLS)]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] ne "added"} {
    continue
  }
  set inst [$block findInst [lindex $line 1]]
  if {$inst eq "NULL"} {
    utl::error FLW 1126 "ECO fix: patch cell [lindex $line 1] is not in the layout."
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
      dict set patch_nets [$net getName] $net
    }
  }
}
close $file
# The wire's length is the sum of its segments' long sides (vias add their
# cut boxes, which are small).
proc wire_length {wire} {
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set length 0
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box [[$shape cget -shape] getBox]
      incr length [expr {max([$box dx], [$box dy])}]
    }
  }
  return $length
}

set detours {}
set margin [expr {round($::env(FIX_GUIDE_MARGIN_UM) * $dbu)}]
dict for {name net} $patch_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set x_low {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x_low eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
    } else {
      set x_low [expr {min($x_low, [$box xMin])}]
      set y_low [expr {min($y_low, [$box yMin])}]
      set x_high [expr {max($x_high, [$box xMax])}]
      set y_high [expr {max($y_high, [$box yMax])}]
    }
  }
  set half_perimeter [expr {($x_high - $x_low + $y_high - $y_low) / double($dbu)}]
  set length [expr {[wire_length $wire] / double($dbu)}]
  if {$length > 3 * $half_perimeter + 20} {
    dict set detours $name [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] \
                                 [expr {$x_high + $margin}] [expr {$y_high + $margin}]]
    dict set named $name $net
    utl::info FLW 1127 "ECO fix: $name has [format %.1f $length] um of wire for a half-perimeter of\
      [format %.1f $half_perimeter] um."
  }
}

set fix_report $::env(FIX_REPORT)
if {$violations == 0 && [dict size $detours] == 0} {
  utl::info FLW 1121 "ECO fix: $report holds no marker; the layout is left as it is."
  set out [open $fix_report w]
  close $out
} else {
  if {$violations > 0 && [dict size $named] == [dict size $detours]} {
    utl::error FLW 1122 "ECO fix: $report holds $violations markers on no signal net."
  }
  set rules {}
  set guided 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set rules [$net getName] [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
    if {[dict exists $named [$net getName]]} {
      if {[dict exists $detours [$net getName]]} {
        $net clearGuides
        lassign [dict get $detours [$net getName]] x_low y_low x_high y_high
        # Each guide names the layer that it joins (the one above; met3 its own).
        foreach {layer above} {li1 met1 met1 met2 met2 met3 met3 met3} {
          set tech [ord::get_db_tech]
          odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $above] \
            [odb::new_Rect $x_low $y_low $x_high $y_high] 0
        }
      }
      if {[llength [$net getGuides]] == 0} {
        utl::error FLW 1123 "ECO fix: net [$net getName] has no guide."
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr guided
    }
  }
  # Only the named nets keep their guides for the route; the others' guides
  # are kept aside and given back.
  set kept {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $named [$net getName]]} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isConnectedToTerm]]
    }
    if {[llength $guides] > 0} {
      dict set kept [$net getName] $guides
      $net clearGuides
    }
  }
  utl::info FLW 1124 "ECO fix: $violations markers in $report and [dict size $detours] detours;\
    $guided nets are routed alone: [dict keys $named]."
  detailed_route -output_drc $fix_report -droute_end_iter $::env(ECO_DRT_ITERATIONS) -verbose 1
  dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
  }
  dict for {name guides} $kept {
    set net [$block findNet $name]
    foreach guide $guides {
      lassign $guide layer via x_min y_min x_max y_max to_term
      set created [odb::dbGuide_create $net $layer $via [odb::new_Rect $x_min $y_min $x_max $y_max] 0]
      $created setIsConnectedToTerm $to_term
    }
  }
}
htree_wires::draw_routed
set file [open $fix_report]
set left [regexp -all -line {^violation type:} [read $file]]
close $file
utl::info FLW 1125 "ECO fix: $left markers left."
write_db $::env(FIX_DB)
