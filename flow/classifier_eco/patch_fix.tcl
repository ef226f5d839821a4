# LAST MARKERS ON THE FILLED LAYOUT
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

set fix_report $::env(FIX_REPORT)
if {$violations == 0} {
  utl::info FLW 1121 "ECO fix: $report holds no marker; the layout is left as it is."
  set out [open $fix_report w]
  close $out
} else {
  if {[dict size $named] == 0} {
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
  utl::info FLW 1124 "ECO fix: $violations markers in $report; $guided nets are routed alone: [dict keys $named]."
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
