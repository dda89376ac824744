# Which core_clk sinks set the skew, and the tree paths that bring them there, at one corner

source [file join [file dirname [info script]] load_layout.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set skew_goal [expr {[info exists ::env(SKEW_GOAL)] ? $::env(SKEW_GOAL) : 65.0}]
set listed [expr {[info exists ::env(SKEW_LISTED)] ? $::env(SKEW_LISTED) : 10}]
set lines {}

proc say {text} {
  lappend ::lines $text
}

proc finish {status} {
  set report [open $::env(CHECK_REPORT) w]
  puts $report [join $::lines "\n"]
  close $report
  exit $status
}

say "core_clk skew breakdown at $corner"
say "  design      $def_file"
say "  clocks      $clock_state"
say "  parasitics  $parasitics"
if {!$::clock_tree_built} {
  say "core_clk skew breakdown at $corner: FAIL, there is no clock tree to measure yet"
  finish 1
}

# Sinks, chosen as the clock check chooses them: every register and SRAM
# clock pin of core_clk except the clock generator registers
set sinks [lindex [core_clock_sinks] 0]
if {[llength $sinks] == 0} {
  say "core_clk skew breakdown at $corner: FAIL, no core_clk sinks found"
  finish 1
}

# Tree walk
# Each clock net is walked back to the core_clk port once, through the cell
# that drives it and that cell's input on a clock net.
proc arrival {name} {
  if {![info exists ::arrival_of($name)]} {
    set ::arrival_of($name) [get_property [get_pins $name] arrival_max_rise]
  }
  return $::arrival_of($name)
}

proc term_name {term} {
  return "[string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName]"
}

proc term_place {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    lassign [[$term getInst] getLocation] x y
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Routed length of a net in um
# The report prints nothing when it is called inside a proc, so it runs at
# the global level.
proc wire_length {net} {
  uplevel #0 [list with_output_to_variable ::wire_text \
    "report_wire_length -net \[get_nets {[$net getName]}\] -detailed_route"]
  if {![regexp {wire length: ([0-9.]+)um} $::wire_text -> length]} {
    say "core_clk skew breakdown: FAIL, no routed length for [$net getName]"
    finish 1
  }
  return $length
}

# Stages from the port to a net, each {driver input, driver output, net}
proc stages_to {net} {
  set name [$net getName]
  if {[info exists ::stages_of($name)]} {
    return $::stages_of($name)
  }
  set ::stages_of($name) {}
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq ""} {
    set stages {}
  } else {
    set inst [$driver getInst]
    set input ""
    set best ""
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      if {[[$term getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set value [arrival [term_name $term]]
      if {$value ne "" && ($best eq "" || $value > $best)} {
        set best $value
        set input $term
      }
    }
    if {$input eq ""} {
      set stages {}
    } else {
      set stages [concat [stages_to [$input getNet]] [list [list $input $driver $net]]]
    }
  }
  set ::stages_of($name) $stages
  return $stages
}

proc is_gate {term} {
  return [string match ICG* [[[$term getInst] getMaster] getName]]
}

proc module_of {name} {
  if {[regexp {^(u_[a-z]+[0-9]*)/} $name -> module]} {
    return $module
  }
  return "(top)"
}

proc group_of {module} {
  regsub {[0-9]+$} $module {*} group
  return $group
}

# One record per sink: arrival, pin, module, place, gated, leaf net, depth
set records {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set value [get_property $pin arrival_max_rise]
  if {$value eq ""} {
    say "core_clk skew breakdown at $corner: FAIL, $name has no arrival"
    finish 1
  }
  set term [sta::sta_to_db_pin $pin]
  set net [$term getNet]
  set stages [stages_to $net]
  set gated 0
  foreach stage $stages {
    if {[is_gate [lindex $stage 1]]} {
      set gated 1
    }
  }
  lassign [term_place $term] x y
  set master [[[$term getInst] getMaster] getName]
  lappend records [list $value $name [module_of $name] $x $y $gated [$net getName] [llength $stages] $master]
}
set records [lsort -real -index 0 $records]
set count [llength $records]
set earliest [lindex $records 0 0]
set latest [lindex $records end 0]
set sum 0.0
foreach record $records {
  set sum [expr {$sum + [lindex $record 0]}]
}
set mean [expr {$sum / $count}]

say ""
say [format "%d sinks, arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $count $earliest $latest $mean \
  [expr {$latest - $earliest}]]
say "Arrivals are the late rising arrivals with the constraints' derates, as in the clock check."

# Extremes
proc sink_line {record} {
  lassign $record value name module x y gated leaf depth master
  return [format "  %7.1f  %-52s %-11s %7.2f %7.2f  %-5s %5d  %s" $value $name $module $x $y \
    [expr {$gated ? "gated" : "free"}] $depth $leaf]
}
foreach {title slice} [list "Earliest $listed sinks" [lrange $records 0 [expr {$listed - 1}]] \
                         "Latest $listed sinks" [lreverse [lrange $records end-[expr {$listed - 1}] end]]] {
  say ""
  say $title
  say [format "  %7s  %-52s %-11s %7s %7s  %-5s %5s  %s" arrival sink module "x um" "y um" gate depth "leaf net"]
  foreach record $slice {
    say [sink_line $record]
  }
}

# Tree paths of the extreme sinks
proc path_lines {record} {
  lassign $record value name
  set pin [get_pins $name]
  set term [sta::sta_to_db_pin $pin]
  set out {}
  lappend out [format "  %-44s %-26s %8s %8s %7s %6s %7s  %s" stage cell "in ps" "out ps" "x um" "y um" "wire um" "net, fanout"]
  set port_net [[[ord::get_db_block] findBTerm core_clk] getNet]
  lappend out [format "  %-44s %-26s %8s %8.1f %7s %6s %7.1f  %s, %d" "core_clk port" "" "" 0.0 "" "" \
    [wire_length $port_net] [$port_net getName] [llength [$port_net getITerms]]]
  foreach stage [stages_to [$term getNet]] {
    lassign $stage input output net
    lassign [term_place $output] x y
    lappend out [format "  %-44s %-26s %8.1f %8.1f %7.2f %6.2f %7.1f  %s, %d" \
      [string map {\\ {}} [[$input getInst] getName]] [[[$input getInst] getMaster] getName] \
      [arrival [term_name $input]] [arrival [term_name $output]] $x $y [wire_length $net] [$net getName] \
      [expr {[llength [$net getITerms]] - 1}]]
  }
  lassign [term_place $term] x y
  lappend out [format "  %-44s %-26s %8.1f %8s %7.2f %6.2f" $name [[[$term getInst] getMaster] getName] $value "" $x $y]
  return $out
}
set free_records [lsearch -all -inline -index 5 $records 0]
set extremes [list "earliest sink" [lindex $records 0] "latest sink" [lindex $records end] \
  "earliest sink on a free branch" [lindex $free_records 0] "latest sink on a free branch" [lindex $free_records end]]
foreach {title record} $extremes {
  say ""
  say "Tree path of the $title, [lindex $record 1]"
  foreach line [path_lines $record] {
    say $line
  }
}

# Where the two extreme paths part
set early_stages [stages_to [[sta::sta_to_db_pin [get_pins [lindex $records 0 1]]] getNet]]
set late_stages [stages_to [[sta::sta_to_db_pin [get_pins [lindex $records end 1]]] getNet]]
set shared 0
while {$shared < [llength $early_stages] && $shared < [llength $late_stages] && \
       [lindex $early_stages $shared 2] eq [lindex $late_stages $shared 2]} {
  incr shared
}
if {$shared > 0} {
  set branch [term_name [lindex $early_stages [expr {$shared - 1}] 1]]
  say ""
  say [format "The two paths share %d stages and part at %s (%.1f ps)" $shared $branch [arrival $branch]]
}

# Spread of a set of records
proc spread {records} {
  set values [lsort -real [lmap record $records {lindex $record 0}]]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set n [llength $values]
  return [list $n [lindex $values 0] [lindex $values end] [expr {$total / $n}] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
}

proc spread_line {label records} {
  lassign [spread $records] n low high average width
  return [format "  %-22s %6d %8.1f %8.1f %8.1f %7.1f" $label $n $low $high $average $width]
}

# Arrival at each level of the tree, over the cells at that level
set level_arrivals [dict create]
set level_cells [dict create]
foreach record $records {
  set stages [stages_to [[sta::sta_to_db_pin [get_pins [lindex $record 1]]] getNet]]
  set level 0
  foreach stage $stages {
    incr level
    lassign $stage input output
    set name [term_name $output]
    dict lappend below $name [lindex $record 0]
    if {![dict exists $level_arrivals $level $name]} {
      dict set level_arrivals $level $name [arrival $name]
      dict lappend level_cells $level [[[$output getInst] getMaster] getName]
      set ::input_of($name) $input
      set ::output_of($name) $output
    }
  }
}
say ""
say "Output arrival at each level of the tree, over the cells at that level"
say [format "  %5s %6s %8s %8s %7s  %s" level cells earliest latest spread "cell types"]
foreach level [lsort -integer [dict keys $level_arrivals]] {
  set values [lsort -real [dict values [dict get $level_arrivals $level]]]
  set types [dict create]
  foreach type [dict get $level_cells $level] {
    regsub {_ASAP7.*$} $type {} type
    dict incr types $type
  }
  set mix [join [lmap {type n} [lsort -integer -decreasing -stride 2 -index 1 $types] {string cat "$n $type"}] ", "]
  say [format "  %5d %6d %8.1f %8.1f %7.1f  %s" $level [llength $values] [lindex $values 0] [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}] $mix]
}

# Cells of the upper levels, each with the sinks below it
proc cell_line {name values} {
  set term $::output_of($name)
  lassign [term_place $term] x y
  set net [$term getNet]
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [format "  %-40s %-12s %7.1f %7.1f %7.2f %6.2f %7.1f %4d %6d %8.1f %8.1f %8.1f" $name \
    [regsub {_ASAP7.*$} [[[$term getInst] getMaster] getName] {}] [arrival [term_name $::input_of($name)]] \
    [arrival $name] $x $y [wire_length $net] [expr {[llength [$net getITerms]] - 1}] [llength $values] \
    [lindex $values 0] [lindex $values end] [expr {$total / [llength $values]}]]
}
set cell_header [format "  %-40s %-12s %7s %7s %7s %6s %7s %4s %6s %8s %8s %8s" output cell "in ps" "out ps" \
  "x um" "y um" "wire um" fan sinks earliest latest mean]
say ""
say "Upper levels of the tree, each cell with the sinks below it"
say $cell_header
foreach level [lsort -integer [dict keys $level_arrivals]] {
  if {[dict size [dict get $level_arrivals $level]] > 8} {
    break
  }
  foreach name [lsort [dict keys [dict get $level_arrivals $level]]] {
    say [cell_line $name [dict get $below $name]]
  }
}

# Per module and per group of modules
set header [format "  %-22s %6s %8s %8s %8s %7s" "" sinks earliest latest mean spread]
foreach record $records {
  dict lappend by_module [lindex $record 2] $record
  dict lappend by_group [group_of [lindex $record 2]] $record
  dict lappend by_gate [expr {[lindex $record 5] ? "behind a clock gate" : "free branch"}] $record
  dict lappend by_leaf [lindex $record 6] $record
  dict lappend by_depth [lindex $record 7] $record
}
say ""
say "By module"
say $header
foreach module [lsort [dict keys $by_module]] {
  say [spread_line $module [dict get $by_module $module]]
}
say ""
say "By group of modules"
say $header
foreach group [lsort [dict keys $by_group]] {
  say [spread_line $group [dict get $by_group $group]]
}

say ""
say "Behind a clock gate or on a free branch"
say $header
foreach kind [lsort [dict keys $by_gate]] {
  say [spread_line $kind [dict get $by_gate $kind]]
}
foreach group [lsort [dict keys $by_group]] {
  foreach kind {1 0} {
    set subset [lsearch -all -inline -index 5 [dict get $by_group $group] $kind]
    if {[llength $subset] > 0} {
      say [spread_line "$group [expr {$kind ? "gated" : "free"}]" $subset]
    }
  }
}

say ""
say "By depth (cells from the port to the sink)"
say $header
foreach depth [lsort -integer [dict keys $by_depth]] {
  say [spread_line "$depth cells" [dict get $by_depth $depth]]
}

# SRAM clock pins
say ""
say "SRAM clock pins"
say [format "  %-28s %8s %8s %6s %7s %7s  %s" macro arrival "to mean" rank "x um" "y um" "last cells"]
set rank 0
foreach record $records {
  incr rank
  lassign $record value name module x y gated leaf depth master
  if {![string match fakeram* $master]} {
    continue
  }
  set stages [stages_to [[sta::sta_to_db_pin [get_pins $name]] getNet]]
  set last {}
  foreach stage [lrange $stages end-2 end] {
    set inst [[lindex $stage 1] getInst]
    lappend last "[string map {\\ {}} [$inst getName]] ([[$inst getMaster] getName])"
  }
  say [format "  %-28s %8.1f %+8.1f %6s %7.2f %7.2f  %s" $name $value [expr {$value - $mean}] \
    "$rank/$count" $x $y [join $last ", "]]
}

# Leaves at the extremes
proc leaf_line {net records} {
  lassign [spread $records] n low high average width
  set db_net [[ord::get_db_block] findNet $net]
  set driver ""
  foreach term [$db_net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  set cell [expr {$driver eq "" ? "" : [[[$driver getInst] getMaster] getName]}]
  set modules [lsort -unique [lmap record $records {lindex $record 2}]]
  lassign [expr {$driver eq "" ? {0 0} : [term_place $driver]}] x y
  return [format "  %-34s %-20s %5d %8.1f %8.1f %6.1f %7.2f %6.2f  %s" $net $cell $n $low $high $width $x $y \
    [join $modules " "]]
}
set leaves {}
dict for {net members} $by_leaf {
  lassign [spread $members] n low high average
  lappend leaves [list $average $net]
}
set leaves [lsort -real -index 0 $leaves]
say ""
say "Leaf nets with the earliest and the latest mean arrival, of [llength $leaves]"
say [format "  %-34s %-20s %5s %8s %8s %6s %7s %6s  %s" "leaf net" driver sinks earliest latest spread "x um" "y um" modules]
foreach item [concat [lrange $leaves 0 4] [lrange $leaves end-4 end]] {
  set net [lindex $item 1]
  say [leaf_line $net [dict get $by_leaf $net]]
}

# What the goal asks
# The best window of the goal's width is the one that holds the most sinks;
# every sink outside it must move into it.
set values [lmap record $records {lindex $record 0}]
set best_start 0
set best_count 0
set end_index 0
for {set start 0} {$start < $count} {incr start} {
  while {$end_index < $count && [lindex $values $end_index] <= [lindex $values $start] + $skew_goal} {
    incr end_index
  }
  if {$end_index - $start > $best_count} {
    set best_count [expr {$end_index - $start}]
    set best_start $start
  }
}
set window_low [lindex $values $best_start]
set window_high [expr {$window_low + $skew_goal}]
say ""
say [format "Goal %.1f ps: the fullest window is %.1f to %.1f ps and holds %d of %d sinks" $skew_goal \
  $window_low $window_high $best_count $count]
set early_out [lrange $records 0 [expr {$best_start - 1}]]
set late_out [lrange $records [expr {$best_start + $best_count}] end]
foreach {title outside} [list "below the window, to be delayed" $early_out "above the window, to be made earlier" $late_out] {
  if {[llength $outside] == 0} {
    say "  none $title"
    continue
  }
  set leaf_count [llength [lsort -unique [lmap record $outside {lindex $record 6}]]]
  set gated [llength [lsearch -all -index 5 $outside 1]]
  set modules [dict create]
  foreach record $outside {
    dict incr modules [lindex $record 2]
  }
  set by_count [lsort -integer -decreasing -stride 2 -index 1 $modules]
  say [format "  %d sinks %s, on %d leaf nets, %d of them gated; by module: %s" [llength $outside] $title \
    $leaf_count $gated [join [lmap {module n} $by_count {string cat "$module $n"}] ", "]]
}
set before_latest 0
set after_earliest 0
foreach value $values {
  if {$value < $latest - $skew_goal} {
    incr before_latest
  }
  if {$value > $earliest + $skew_goal} {
    incr after_earliest
  }
}
say [format "  %d sinks lie more than %.1f ps before the latest sink, and %d more than %.1f ps after the earliest." \
  $before_latest $skew_goal $after_earliest $skew_goal]

set outside_leaves [dict create]
foreach record [concat $early_out $late_out] {
  lassign $record value name module x y gated leaf
  set shift [expr {$value < $window_low ? $window_low - $value : $window_high - $value}]
  dict incr outside_count $leaf
  dict set outside_module $leaf $module
  if {![dict exists $outside_leaves $leaf] || abs($shift) > abs([dict get $outside_leaves $leaf])} {
    dict set outside_leaves $leaf $shift
  }
}
if {[dict size $outside_leaves] > 0} {
  say [format "  %-34s %5s %8s  %-11s %s" "leaf net outside" sinks "move ps" module "clock gate on the path"]
  foreach leaf [lsort [dict keys $outside_leaves]] {
    set n [dict get $outside_count $leaf]
    set shift [dict get $outside_leaves $leaf]
    set module [dict get $outside_module $leaf]
    set gate "none"
    foreach stage [stages_to [[ord::get_db_block] findNet $leaf]] {
      if {[is_gate [lindex $stage 1]]} {
        set gate [string map {\\ {}} [[[lindex $stage 1] getInst] getName]]
      }
    }
    say [format "  %-34s %5d %+8.1f  %-11s %s" $leaf $n $shift $module $gate]
  }
}
set gates {}
foreach record [concat $early_out $late_out] {
  foreach stage [stages_to [[ord::get_db_block] findNet [lindex $record 6]]] {
    if {[is_gate [lindex $stage 1]]} {
      lappend gates [term_name [lindex $stage 1]]
    }
  }
}
if {[llength $gates] > 0} {
  say ""
  say "Clock gates with sinks outside the window, each with every sink behind it"
  say $cell_header
  foreach name [lsort -unique $gates] {
    say [cell_line $name [dict get $below $name]]
  }
}

say ""
say "core_clk skew breakdown at $corner: done"
finish 0
