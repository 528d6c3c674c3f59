# Stale parasitics in route repair

set script [file normalize [info script]]
source [file dirname $script]/../flow/open.tcl
source [file dirname $script]/../flow/scan_setup.tcl

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Read a pin figure, empty where nothing is timed
proc figure {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc worst {values side} {
  set found ""
  foreach value $values {
    if {$value eq ""} {
      continue
    }
    if {$found eq "" || ($side eq "min" ? $value < $found : $value > $found)} {
      set found $value
    }
  }
  return $found
}

# Find a net or instance under its SPEF name
# The SPEF escapes every special character, and the database only brackets.
proc find_object {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [regsub -all {\\([^][])} $name {\1}]]
  }
  return $object
}

# Write the slew and slack at the pins of the warned nets
# A clock pin of a register or clock gate takes the worst slack over the
# cell's pins, so that the paths it launches and the paths it captures both
# count. Each timed input pin of such a cell is also written as an endpoint
# for the comparison with sign-off's own figures.
proc measure_pins {view pins_file stream} {

  # Read the moved pins of each warned net, by round and net
  # A clock leaf can be warned on in two rounds, for different registers,
  # and each round's pins are measured as that round's.
  set moved {}
  set new_nets {}
  set input [open $pins_file]
  while {[gets $input line] >= 0} {
    lassign [split $line \t] round net_name inst_name pin_name
    dict lappend moved [list $round $net_name] [list $inst_name $pin_name]
  }
  close $input

  # List the net's pins and where its moved pins went
  dict for {key moved_pins} $moved {
    lassign $key round net_name
    set net [find_object Net $net_name]
    if {$net eq "NULL"} {
      puts $stream [join [list problem $view "net $net_name of $round is not in the database"] \t]
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [list $iterm [expr {[$iterm isOutputSignal] ? "driver" : "load"}]]
    }
    set class other
    foreach item $moved_pins {
      lassign $item inst_name pin_name
      set inst [find_object Inst $inst_name]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
      if {$iterm eq "NULL"} {
        puts $stream [join [list problem $view "pin $inst_name/$pin_name of $round is not in the database"] \t]
        continue
      }
      lappend pins [list $iterm moved]
      set new_net [$iterm getNet]
      if {$new_net ne "NULL"} {
        dict set new_nets [plain [$new_net getName]] 1
      }
      set others {}
      if {$new_net ne "NULL"} {
        foreach other [$new_net getITerms] {
          if {[$other getInst] ne $inst} {
            lappend others [[$other getInst] getName]
          }
        }
      }
      puts $stream [join [list moved $view $round $net_name $inst_name/$pin_name \
        [expr {$new_net eq "NULL" ? "" : [$new_net getName]}] {*}$others] \t]
      if {[[$inst getMaster] isBlock]} {
        set class "macro output"
      }
    }

    # Class the net
    set root [string match clk_ctrl_balance_route* $net_name]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk_ctrl"} {
        set root 1
      }
    }
    if {$root} {
      set class "clk_ctrl root"
    } elseif {[$net getSigType] eq "CLOCK"} {
      set class "clock leaf"
    }
    puts $stream [join [list net $view $round $net_name $class] \t]

    # Follow a clock net down to the cells that it clocks
    # A stale clock net shifts the arrival at every register below it, so
    # their slack counts along with the slack at the net's own pins.
    if {$class in {{clock leaf} {clk_ctrl root}}} {
      set queue [list $net]
      foreach item $pins {
        if {[lindex $item 1] eq "moved"} {
          lappend queue [[lindex $item 0] getNet]
        }
      }
      set seen {}
      while {[llength $queue]} {
        set queue [lassign $queue current]
        if {$current eq "NULL" || [dict exists $seen $current]} {
          continue
        }
        dict set seen $current 1
        foreach iterm [$current getITerms] {
          set pin [sta::find_pin [$iterm getName]]
          if {[$iterm isOutputSignal] || $pin eq "" || $pin eq "NULL"} {
            continue
          }
          foreach other [[$iterm getInst] getITerms] {
            set other_pin [sta::find_pin [$other getName]]
            if {[$other isOutputSignal] && $other_pin ne "" && $other_pin ne "NULL" && [sta::is_clock $other_pin]} {
              lappend queue [$other getNet]
            }
          }
          set cell [[$pin instance] liberty_cell]
          set type [[[$iterm getInst] getMaster] getType]
          if {$cell ne "NULL" && ![$cell is_buffer] && ![$cell is_inverter] && $type ne "CORE_ANTENNACELL"} {
            lappend pins [list $iterm sink]
          }
        }
      }
    }

    # Write each pin's figures
    foreach item $pins {
      lassign $item iterm role
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "" || $pin eq "NULL"} {
        puts $stream [join [list problem $view "pin [$iterm getName] of $round is not in the timer"] \t]
        continue
      }
      set cell [[$pin instance] liberty_cell]
      set whole [expr {[sta::is_clock $pin] && $cell ne "NULL" && ![$cell is_buffer] && ![$cell is_inverter]}]
      set timed [list $pin]
      if {$whole} {
        foreach other [[$iterm getInst] getITerms] {
          set other_pin [sta::find_pin [$other getName]]
          if {$other_pin ne "" && $other_pin ne "NULL" && $other_pin ne $pin} {
            lappend timed $other_pin
          }
        }
      }
      set setup [worst [lmap other $timed { figure $other slack_max }] min]
      set hold [worst [lmap other $timed { figure $other slack_min }] min]
      puts $stream [join [list pin $view $round $net_name [$iterm getName] $role [figure $pin slew_max] $setup $hold] \t]
      foreach other $timed {
        if {$whole ? [sta::pin_direction $other] eq "input" && $other ne $pin : $role ne "driver"} {
          puts $stream [join [list endpoint $view [get_full_name $other] [figure $other slack_max] [figure $other slack_min]] \t]
        }
      }
      if {[sta::is_clock $pin] && $role ne "driver"} {
        puts $stream [join [list clock_pin $view [get_full_name $pin] [figure $pin slew_max]] \t]
      }
    }
  }
  return [dict keys $new_nets]
}

# Read the name map of a SPEF line by line
# Lines of the *PORTS section look like map entries, so the map ends there.
proc spef_name {line naming_name map_name} {
  upvar $naming_name naming $map_name map
  if {$line eq "*NAME_MAP"} {
    set naming 1
  } elseif {$line eq "*PORTS" || [string match {\*D_NET *} $line]} {
    set naming 0
  } elseif {$naming && [regexp {^(\*\d+) (\S+)$} $line -> index name]} {
    set map($index) $name
  }
}

# Write the round's own SPEF with the warned nets as the round read them
# OpenSTA drops every parasitic of a corner when it reads a SPEF, so the
# stale nets cannot be read on their own over the fresh ones. The warned
# nets take their blocks from the input SPEF, spelled out in full names
# because the two files number their names apart. The nets that the moved
# pins went to are left out, since the round read no wire for them either.
proc write_stale_spef {fresh subset dropped stale} {

  # Spell out the warned nets' blocks
  set stream [open $subset]
  fconfigure $stream -translation lf
  set naming 0
  set blocks {}
  set net ""
  set units {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*[CRTL]_UNIT } $line]} {
      lappend units $line
    }
    if {$net eq ""} {
      spef_name $line naming map
    }
    if {[regexp {^\*D_NET (\S+)} $line -> index]} {
      set net [plain [expr {[info exists map($index)] ? $map($index) : $index}]]
    }
    if {$net eq ""} {
      continue
    }
    set words {}
    foreach word [split $line " "] {
      if {[regexp {^(\*\d+)(:.*)?$} $word -> index rest] && [info exists map($index)]} {
        set word $map($index)$rest
      }
      lappend words $word
    }
    dict lappend blocks $net [join $words " "]
  }
  close $stream

  # Copy the round's own SPEF around them
  set input [open $fresh]
  fconfigure $input -translation lf
  set output [open $stale w]
  array unset map
  set naming 0
  set mode copy
  set replaced 0
  set fresh_units {}
  while {[gets $input line] >= 0} {
    if {$mode eq "copy" && [string index $line 0] eq "*"} {
      if {[regexp {^\*[CRTL]_UNIT } $line]} {
        lappend fresh_units $line
      }
      spef_name $line naming map
      if {[regexp {^\*D_NET (\S+)} $line -> index]} {
        set net [plain [expr {[info exists map($index)] ? $map($index) : $index}]]
        if {[dict exists $blocks $net]} {
          puts $output [join [dict get $blocks $net] \n]
          dict unset blocks $net
          incr replaced
          set mode skip
        } elseif {[dict exists $dropped $net]} {
          set mode skip
        }
      }
    }
    if {$mode eq "copy"} {
      puts $output $line
    } elseif {[string equal -length 4 $line *END]} {
      set mode copy
    }
  }
  dict for {net lines} $blocks {
    puts $output \n[join $lines \n]
  }
  close $input
  close $output
  if {$units ne $fresh_units} {
    error "the units of [file tail $subset] ($units) differ from [file tail $fresh] ($fresh_units)"
  }
  return $replaced
}

proc worst_slacks {view digits} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  return [join [list worst $view [format %.${digits}f $setup] [format %.${digits}f $hold]] \t]
}

# One view in a session of its own
if {[info exists ::env(STALE_VIEW)]} {
  set view $::env(STALE_VIEW)
  set stream [open $::env(STALE_FIGURES) w]

  # Time a round's result on its own extraction, then on the stale nets
  # The next round opens the result exactly this way, so its first report
  # must show the same worst slacks. The second timing differs from the
  # first only in the warned nets and the nets that their pins went to.
  if {$view eq "round"} {
    open_stage $::env(STALE_STAGE)
    estimate_parasitics -placement
    read_corner_spefs $::env(STALE_FRESH) {slow fast}
    time_with_tree
    release_scan_setup
    puts $stream [worst_slacks fresh 3]
    puts "stale spef: measuring $::env(STALE_STAGE) on its own extraction"
    set new_nets [measure_pins fresh $::env(STALE_PINS) $stream]

    # Drop the new nets of the moved pins, which the input cannot hold
    set input_nets {}
    set names [open $::env(STALE_INPUT_NETS)]
    while {[gets $names name] >= 0} {
      dict set input_nets $name 1
    }
    close $names
    set dropped {}
    foreach name $new_nets {
      if {[dict exists $input_nets $name]} {
        puts $stream [join [list problem fresh "moved pins went to $name, which the input SPEF already holds"] \t]
      } else {
        dict set dropped $name 1
      }
    }
    set stale [file rootname $::env(STALE_FRESH)]_stale.spef
    set replaced [write_stale_spef $::env(STALE_FRESH) $::env(STALE_SUBSET) $dropped $stale]
    puts "stale spef: $replaced warned nets from [file tail $::env(STALE_SUBSET)] and [dict size $dropped] new nets left out in [file tail $stale]"
    read_corner_spefs $stale {slow fast}
    puts $stream [worst_slacks stale 3]
    puts "stale spef: measuring $::env(STALE_STAGE) on the stale nets"
    measure_pins stale $::env(STALE_PINS) $stream
  }

  # Time the final database as sign-off does, one corner a session
  if {$view eq "signoff"} {
    set corner $::env(STALE_CORNER)
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty $lib
    }
    read_db $::env(RESULTS)/$::env(STALE_STAGE).odb
    read_spef $::env(STALE_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(STALE_SDC)
    set_propagated_clock [all_clocks]
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    read_spef $::env(STALE_SPEF)
    puts $stream [worst_slacks $::env(STALE_LABEL) 6]
    puts "stale spef: measuring $::env(STALE_STAGE) at $::env(STALE_LABEL)"
    measure_pins $::env(STALE_LABEL) $::env(STALE_PINS) $stream
  }

  puts $stream end
  close $stream
  exit 0
}

set failures 0
proc fail {detail} {
  puts "stale spef: FAIL $detail"
  incr ::failures
}

set results $::env(RESULTS)
set logs [expr {[info exists ::env(STALE_LOGS)] ? $::env(STALE_LOGS) : $results}]
set out [expr {[info exists ::env(STALE_OUT)] ? $::env(STALE_OUT) : "$results/stale_spef"}]
set signoff_dir [expr {[info exists ::env(STALE_SIGNOFF)] ? $::env(STALE_SIGNOFF) : "[pwd]/build/signoff/$::env(DESIGN_NAME)"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $out/spef
puts "stale spef: results $results, logs $logs, sign-off $signoff_dir, output $out"

# Read the warnings and the moves of each round
# Every STA-1651 line must parse and name the previous stage's SPEF, or the
# report would leave out nets that it cannot see.
set figures {}
set stages {5_3_detail_route 5_4_route_repair 5_5_route_repair 5_6_route_repair}
set rounds [lrange $stages 1 end]
set warnings {}
foreach round $rounds input [lrange $stages 0 end-1] {
  set log $logs/$round.log
  if {![file readable $log]} {
    fail "missing $log"
    continue
  }
  dict set inputs $round $input
  dict set early $round {}
  dict set early_count $round -1
  dict set buffered $round {}
  dict set split $round 0
  dict set balance $round 0
  set count 0
  set state ""
  set stream [open $log]
  while {[gets $stream line] >= 0} {
    if {[string match *STA-1651* $line]} {
      incr count
      if {![regexp {^\[WARNING STA-1651\] (\S+) line (\d+), (\S+) not connected to net (\S+)\.$} $line -> spef number inst net]} {
        fail "$round: cannot parse: $line"
        continue
      }
      if {![regexp {^(.*)_(slow|fast)\.spef$} [file tail $spef] -> name corner] || $name ne $input} {
        fail "$round: warning on [file tail $spef], not on the input $input: $line"
        continue
      }
      dict lappend warnings $round [list $corner $number $inst $net]
    } elseif {[regexp {^route repair: (\d+) transfer registers clocked early$} $line -> number]} {
      dict set early_count $round $number
    } elseif {[regexp {^route repair: clocked early: (\S+)$} $line -> name]} {
      dict lappend early $round $name
    } elseif {[regexp {^route repair: buffered (\S+)$} $line -> name]} {
      dict lappend buffered $round $name
    } elseif {[regexp {^route repair: \d+ clock leaves split with (\d+) buffers$} $line -> number]} {
      dict set split $round $number
    } elseif {[regexp {adding (\d+) balance buffers$} $line -> number]} {
      dict set balance $round $number
    } elseif {$line eq "route repair: routed database"} {
      set state start
    } elseif {$line eq "route repair: after repair, changed nets estimated"} {
      set state repaired
    } elseif {$state ne "" && [regexp {^worst slack (max|min) (\S+)$} $line -> side value]} {
      dict set figures $round $state $side $value
    }
  }
  close $stream
  if {[dict get $early_count $round] < 0} {
    fail "$round: the log gives no count of early transfer registers"
  } elseif {[dict get $early_count $round] != [llength [dict get $early $round]]} {
    fail "$round: the log counts [dict get $early_count $round] early transfer registers and names [llength [dict get $early $round]]"
  }
  puts "stale spef: $round: $count STA-1651 warnings on $input.spef"
}

# Find each warned pin in the input SPEF and keep the warned nets
# The log gives the scaled SPEF's line, which matches the nominal SPEF's line
# for line. OpenSTA counts the line after the node it warns on, so the node
# is looked for on the line before and on the line itself. It must lie in
# the warned net and belong to the warned instance, whose pin name it gives.
proc scan_spef {spef wanted subset_file names_file} {
  set nets {}
  dict for {number items} $wanted {
    foreach item $items {
      dict set nets [plain [lindex $item 1]] 1
    }
  }
  set stream [open $spef]
  fconfigure $stream -translation lf
  set subset [open $subset_file w]
  set names [open $names_file w]
  set found {}
  set number 0
  set net ""
  set naming 0
  set keep 1
  while {[gets $stream line] >= 0} {
    incr number
    if {[string index $line 0] eq "*"} {
      spef_name $line naming map
      if {[regexp {^\*D_NET (\S+)} $line -> index]} {
        set net [expr {[info exists map($index)] ? $map($index) : $index}]
        set keep [dict exists $nets [plain $net]]
        puts $names [plain $net]
      }
    }
    if {$keep} {
      puts $subset $line
    }
    if {$net ne "" && [string equal -length 4 $line *END]} {
      set keep 0
    }
    foreach warned_line [list [expr {$number + 1}] $number] {
      if {![dict exists $wanted $warned_line]} {
        continue
      }
      foreach item [dict get $wanted $warned_line] {
        lassign $item inst warned_net
        if {[dict exists $found [list $warned_line {*}$item]] || [plain $net] ne [plain $warned_net]} {
          continue
        }
        foreach token [split $line] {
          if {[regexp {^(\*\d+):(\S+)$} $token -> index pin] && [info exists map($index)] \
              && [plain $map($index)] eq [plain $inst]} {
            dict set found [list $warned_line {*}$item] [list $map($index) $pin $net]
          }
        }
      }
    }
  }
  close $stream
  close $subset
  close $names
  return $found
}

set moved_pins {}
dict for {round items} $warnings {
  set input [dict get $inputs $round]
  set spef $results/$input.spef
  if {![file readable $spef]} {
    fail "missing $spef"
    continue
  }
  set wanted {}
  foreach item $items {
    lassign $item corner number inst net
    if {![dict exists $wanted $number] || [list $inst $net] ni [dict get $wanted $number]} {
      dict lappend wanted $number [list $inst $net]
    }
  }
  puts "stale spef: $round: finding [dict size $wanted] warned lines in $input.spef"
  set found [scan_spef $spef $wanted $out/spef/${input}_warned.spef $out/spef/${input}_nets.txt]
  foreach item $items {
    lassign $item corner number inst net
    if {![dict exists $found [list $number $inst $net]]} {
      fail "$round: line $number of $input.spef holds no pin of $inst on net $net"
      continue
    }
    lassign [dict get $found [list $number $inst $net]] spef_inst pin spef_net
    dict set moved_pins $round $spef_net $spef_inst/$pin [list $spef_inst $pin]
  }
  if {![dict exists $moved_pins $round]} {
    continue
  }
  set pairs 0
  dict for {net pins} [dict get $moved_pins $round] {
    incr pairs [dict size $pins]
  }
  puts "stale spef: $round: [dict size [dict get $moved_pins $round]] nets, $pairs moved pins"
}

# Check that no later stage reads those pins stale again
# Each later round and the last setup repair read the SPEF of the stage just
# before them, and sign-off extracts the final database itself, so a pin
# that a round moved is fresh in every later SPEF. A later round can move
# other pins of the same net before its own read (a transfer register that
# it clocks early leaves the same clock leaf), and those are that round's
# own warnings, so the check is by net and instance.
set later_warned {}
set stage_warnings {}
foreach stage [concat $rounds 5_7_setup_repair] {
  set log $logs/$stage.log
  if {![file readable $log]} {
    fail "missing $log"
    continue
  }
  set count 0
  set stream [open $log]
  while {[gets $stream line] >= 0} {
    if {[regexp {STA-1651\].* line \d+, (\S+) not connected to net (\S+)\.$} $line -> inst net]} {
      dict set later_warned $stage [list [plain $net] [plain $inst]] 1
      incr count
    } elseif {[regexp {STA-1651\]} $line]} {
      fail "$stage: unparsed warning: $line"
    }
  }
  close $stream
  dict set stage_warnings $stage $count
}
dict for {round nets} $moved_pins {
  foreach stage [lrange [concat $rounds 5_7_setup_repair] [lsearch $rounds $round]+1 end] {
    dict for {net pins} $nets {
      dict for {name item} $pins {
        set inst [lindex $item 0]
        if {[dict exists $later_warned $stage [list [plain $net] [plain $inst]]]} {
          fail "$inst on $net, moved in $round, is read stale again in $stage"
        }
      }
    }
  }
}

# Stop before timing when a warning could not be traced
if {$failures} {
  puts "stale spef: FAIL, $failures failures in the logs and SPEFs"
  exit 1
}

# Write the pins that each session measures
set all_pins [open $out/pins_signoff.tsv w]
dict for {round nets} $moved_pins {
  set stream [open $out/pins_$round.tsv w]
  dict for {net pins} $nets {
    dict for {name item} $pins {
      puts $stream [join [list $round $net {*}$item] \t]
      puts $all_pins [join [list $round $net {*}$item] \t]
    }
  }
  close $stream
}
close $all_pins

# Run one session and read back its figures
proc run_view {label settings} {
  global out threads script
  foreach {name value} $settings {
    set ::env($name) $value
  }
  set ::env(STALE_FIGURES) $out/figures_$label.tsv
  file delete $::env(STALE_FIGURES)
  puts "stale spef: session $label"
  set status [catch {exec openroad -no_init -threads $threads -exit $script > $out/$label.log 2>@1} message]
  foreach {name value} $settings {
    unset ::env($name)
  }
  unset ::env(STALE_FIGURES)
  set rows {}
  if {[file readable $out/figures_$label.tsv]} {
    set stream [open $out/figures_$label.tsv]
    while {[gets $stream line] >= 0} {
      lappend rows [split $line \t]
    }
    close $stream
  }
  if {$status || [lindex $rows end] ne "end"} {
    fail "session $label stopped, see $out/$label.log"
    return {}
  }
  return [lrange $rows 0 end-1]
}

# Time each round's result on fresh and on stale parasitics
# The SPEF links keep the scaled copies that the sessions write out of the
# results folder.
set round_rows {}
dict for {round nets} $moved_pins {
  set input [dict get $inputs $round]
  file delete $out/spef/$round.spef
  file link -symbolic $out/spef/$round.spef $results/$round.spef
  set rows [run_view $round [list STALE_VIEW round STALE_STAGE $round \
    STALE_FRESH $out/spef/$round.spef STALE_SUBSET $out/spef/${input}_warned.spef \
    STALE_INPUT_NETS $out/spef/${input}_nets.txt STALE_PINS $out/pins_$round.tsv]]
  set log [open $out/$round.log]
  set repeated [regexp -all {STA-1651} [read $log]]
  close $log
  puts "stale spef: $round: $repeated STA-1651 warnings on reading the stale nets again ([llength [dict get $warnings $round]] in the round)"

  # Compare the fresh view with the next round's first report
  set next [lindex $stages [lsearch $stages $round]+1]
  foreach row $rows {
    if {[lrange $row 0 1] ne {worst fresh}} {
      continue
    }
    lassign $row - - setup hold
    if {$next ni $rounds} {
      puts "stale spef: $round on its own extraction: worst setup $setup ns, hold $hold ns, no later round to compare"
    } elseif {![dict exists $figures $next start min]} {
      fail "$next.log gives no worst slacks for its routed database"
    } else {
      set logged [list [dict get $figures $next start max] [dict get $figures $next start min]]
      if {abs($setup - [lindex $logged 0]) > 0.0015 || abs($hold - [lindex $logged 1]) > 0.0015} {
        fail "$round on its own extraction gives $setup and $hold ns, $next logged $logged"
      } else {
        puts "stale spef: $round on its own extraction: worst setup $setup ns, hold $hold ns, as $next logged"
      }
    }
  }
  dict set round_rows $round $rows
}

# Time the final database on sign-off's extraction
# Sign-off times each mode and corner in a session of its own, and so does
# this report, so that the port budgets count from the same registers.
set signoff_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set signoff_rows {}
set signoff_worst {}
set sdc_dir [file dirname $::env(SDC_FILE)]
foreach mode {func shift} {
  foreach {corner name} $signoff_corners {
    set label ${mode}_$corner
    set spef $signoff_dir/parasitics/$name.spef
    set reference $signoff_dir/timing/$mode/$name/sta.tsv
    foreach file [list $spef $reference] {
      if {![file readable $file]} {
        fail "missing $file"
      }
    }
    if {![file readable $spef] || ![file readable $reference]} {
      continue
    }
    set view_rows [run_view $label [list STALE_VIEW signoff STALE_STAGE 6_final STALE_CORNER $corner \
      STALE_SPEF $spef STALE_SDC $sdc_dir/$mode.sdc STALE_LABEL $label STALE_PINS $out/pins_signoff.tsv]]

    # Hold the session to sign-off's own endpoint slacks and clock slews
    set signoff_slacks {}
    set signoff_slews {}
    set stream [open $reference]
    while {[gets $stream line] >= 0} {
      set fields [split $line \t]
      if {[lindex $fields 0] eq "slack"} {
        lassign $fields - side - - value pin
        set key [list $side [plain $pin]]
        if {![dict exists $signoff_slacks $key] || $value < [dict get $signoff_slacks $key]} {
          dict set signoff_slacks $key $value
        }
      } elseif {[lindex $fields 0] eq "register"} {
        dict set signoff_slews [plain [lindex $fields 1]] [expr {max([lindex $fields 6], [lindex $fields 7])}]
      } elseif {[lindex $fields 0] eq "worst"} {
        dict set signoff_worst $label [lindex $fields 1] [lindex $fields 2]
      }
    }
    close $stream
    set compared 0
    set largest 0.0
    foreach row $view_rows {
      switch [lindex $row 0] {
        endpoint {
          lassign $row - - pin setup hold
          foreach side {max min} value [list $setup $hold] {
            set key [list $side [plain $pin]]
            if {$value ne "" && [dict exists $signoff_slacks $key]} {
              set largest [expr {max($largest, abs($value - [dict get $signoff_slacks $key]))}]
              incr compared
            }
          }
        }
        clock_pin {
          lassign $row - - pin slew
          if {[dict exists $signoff_slews [plain $pin]]} {
            set largest [expr {max($largest, abs($slew - [dict get $signoff_slews [plain $pin]]))}]
            incr compared
          }
        }
        worst {
          lassign $row - - setup hold
          if {![dict exists $signoff_worst $label min]} {
            continue
          }
          set largest [expr {max($largest, abs($setup - [dict get $signoff_worst $label max]), abs($hold - [dict get $signoff_worst $label min]))}]
          incr compared
        }
      }
    }
    if {$compared < 2 || $largest > 0.005} {
      fail [format "%s: %d figures compared with sign-off's report, largest difference %.4f ns (at most 0.005)" $label $compared $largest]
    } else {
      puts [format "stale spef: %s: %d figures within %.4f ns of sign-off's report" $label $compared $largest]
    }
    lappend signoff_rows {*}$view_rows
  }
}

# Gather the figures of each warned net
# Slew is the worst over the net's pins and the pins that left it, setup and
# hold the worst slack there and at the cells that a clock net clocks. A
# round's sessions hold both corners, and sign-off's one corner each.
set classes {}
set moves {}
set measured {}
set sinks {}
foreach row [concat {*}[dict values $round_rows] $signoff_rows] {
  switch [lindex $row 0] {
    problem {
      lassign $row - view text
      fail "$view: $text"
    }
    net {
      lassign $row - view round net class
      if {$view eq "fresh"} {
        dict set classes $round $net $class
      }
    }
    moved {
      lassign $row - view round net pin new_net
      if {$view eq "fresh"} {
        dict set moves $round $net $pin [list $new_net [lrange $row 6 end]]
      }
    }
    pin {
      lassign $row - view round net pin role slew setup hold
      if {$role eq "sink"} {
        dict set sinks [list $round $net $view] $pin 1
      } else {
        dict lappend measured [list $round $net $view slew] $slew
      }
      dict lappend measured [list $round $net $view setup] $setup
      dict lappend measured [list $round $net $view hold] $hold
    }
  }
}

proc net_figure {round net view kind} {
  set key [list $round $net $view $kind]
  if {![dict exists $::measured $key]} {
    return ""
  }
  return [worst [dict get $::measured $key] [expr {$kind eq "slew" ? "max" : "min"}]]
}

proc number {value} {
  return [expr {$value eq "" ? "-" : [format %.3f $value]}]
}

# Name the move behind each warning from the round's own log
proc action {round pin others} {
  foreach other $others {
    if {[string match clock_skew_${round}_* $other]} {
      foreach name [dict get $::early $round] {
        if {[plain $pin] eq "[plain $name]/CLK"} {
          return "own clock buffer $other"
        }
      }
    } elseif {[string match clock_split_${round}_* $other] && [dict get $::split $round] > 0} {
      return "leaf split by $other"
    } elseif {[string match *macro_output_buffer* $other] && [plain $pin] in [lmap name [dict get $::buffered $round] { plain $name }]} {
      return "macro output buffered by $other"
    } elseif {[string match clk_ctrl_balance_route* $other] && [dict get $::balance $round] > 0} {
      return "clk_ctrl balance buffer $other"
    }
  }
  return ""
}

# Judge every warned net at sign-off
# The margins are the outdoor part's limits, 0.8 ns of transition and hold
# with 20 ps more uncertainty, because the clock tree is frozen in the
# outdoor change and a clock net must already meet them on the base.
set base_slew_limit 1.2
set outdoor_slew_limit 0.8
set setup_margin 0.0
set hold_margin 0.02
set signoff_views {func_slow func_fast shift_slow shift_fast}
set report [open $out/stale_spef_report.txt w]
proc write_line {text} {
  puts $::report $text
  puts $text
}
write_line "Warned nets of route repair, timed stale, fresh and at sign-off, in ns"
write_line "Stale and fresh are the worst of slow and fast on the round's result."
write_line "Sign-off is the worst of func and shift at slow and fast on sign-off's extraction."
write_line [format "margins: slew at most %.1f ns (%.1f ns base limit), setup slack at least %.2f ns, hold slack at least %.2f ns" \
  $outdoor_slew_limit $base_slew_limit $setup_margin $hold_margin]
write_line [format "STA-1651 warnings per stage: %s" [join [lmap {stage count} $stage_warnings { list $stage $count }] ", "]]
write_line ""
write_line [format "%-13s %-16s %-32s %5s %5s | %-20s | %-20s | %-20s | %-8s" group round net moved cells \
  "stale slew setup hold" "fresh slew setup hold" "sign-off slew setup hold" verdict]
set judged 0
set below 0
set optimism {}
foreach group {{clock leaf} {clk_ctrl root} {macro output} other} {
  set listed 0
  dict for {round nets} $moved_pins {
    dict for {net pins} $nets {
      if {![dict exists $classes $round $net] || [dict get $classes $round $net] ne $group} {
        continue
      }
      incr listed
      incr judged
      set columns {}
      foreach view {stale fresh} {
        lappend columns [format "%5s %6s %6s" {*}[lmap kind {slew setup hold} { number [net_figure $round $net $view $kind] }]]
      }
      set slew [worst [lmap view $signoff_views { net_figure $round $net $view slew }] max]
      set setup [worst [lmap view $signoff_views { net_figure $round $net $view setup }] min]
      set hold [worst [lmap view $signoff_views { net_figure $round $net $view hold }] min]
      lappend columns [format "%5s %6s %6s" [number $slew] [number $setup] [number $hold]]
      set verdict meets
      if {$slew eq "" || $setup eq "" || $hold eq ""} {
        set verdict untimed
      } elseif {$slew > $outdoor_slew_limit || $setup < $setup_margin || $hold < $hold_margin} {
        set verdict below
      }
      if {$verdict eq "below"} {
        incr below
        fail "[plain $net] of $round ends below its margin at sign-off"
      } elseif {$verdict eq "untimed"} {
        fail "[plain $net] of $round has no timing at sign-off"
      }
      set cells [expr {[dict exists $sinks [list $round $net fresh]] ? [dict size [dict get $sinks [list $round $net fresh]]] : 0}]
      write_line [format "%-13s %-16s %-32s %5d %5d | %s | %s | %s | %-8s" $group $round [plain $net] [dict size $pins] $cells {*}$columns $verdict]

      # Track how far the stale figures erred toward passing
      foreach kind {slew setup hold} sign {-1 1 1} {
        set stale [net_figure $round $net stale $kind]
        set fresh [net_figure $round $net fresh $kind]
        if {$stale ne "" && $fresh ne ""} {
          set error [expr {$sign * ($stale - $fresh)}]
          if {![dict exists $optimism $kind] || $error > [lindex [dict get $optimism $kind] 0]} {
            dict set optimism $kind [list $error [plain $net]]
          }
        }
      }
      dict for {name item} $pins {
        set others {}
        set new_net ""
        if {[dict exists $moves $round $net $name]} {
          lassign [dict get $moves $round $net $name] new_net others
        }
        set move [action $round $name $others]
        if {$move eq ""} {
          fail "$round: the log does not explain the move of [plain $name] off [plain $net]"
          set move "not in the log"
        }
        write_line [format "%-13s %-16s   %s to %s, %s" "" "" [plain $name] [plain $new_net] $move]
      }
    }
  }
  if {!$listed} {
    write_line [format "%-13s none" $group]
  }
}
set warned_nets 0
dict for {round nets} $moved_pins {
  incr warned_nets [dict size $nets]
}
if {$judged != $warned_nets} {
  fail "[expr {$warned_nets - $judged}] of $warned_nets warned nets were not classed in their round's session"
}
write_line ""
foreach kind {slew setup hold} {
  if {[dict exists $optimism $kind]} {
    lassign [dict get $optimism $kind] error net
    write_line [format "stale %-5s at most %.3f ns toward passing against fresh (%s)" $kind $error $net]
  }
}
dict for {round rows} $round_rows {
  foreach row $rows {
    if {[lindex $row 0] eq "worst"} {
      write_line [format "%s result, %s: worst setup %s ns, hold %s ns" $round [lindex $row 1] [lindex $row 2] [lindex $row 3]]
    }
  }
}
foreach view $signoff_views {
  set slews {}
  dict for {round nets} $moved_pins {
    dict for {net pins} $nets {
      lappend slews [net_figure $round $net $view slew]
    }
  }
  if {[dict exists $signoff_worst $view]} {
    write_line [format "sign-off %-10s worst slew of the warned nets %s ns, sign-off's worst setup %s ns, hold %s ns" $view \
      [number [worst $slews max]] [number [dict get $signoff_worst $view max]] [number [dict get $signoff_worst $view min]]]
  }
}
close $report
puts "stale spef: $judged warned nets judged, $below below their margin, report in $out/stale_spef_report.txt"

if {$failures} {
  puts "stale spef: FAIL, $failures failures"
  exit 1
}
puts "stale spef: PASS"
exit 0
