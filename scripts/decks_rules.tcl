# =============================================================================
# decks_rules.tcl — DRC rules, density and equivalence of judged layouts
# =============================================================================

package require json

proc usage {} {
  puts stderr "usage: tclsh decks_rules.tcl FOLDER | --start FOLDER FOLDER..."
  exit 2
}

proc read_report {path} {
  if {![file exists $path]} {
    error "no $path"
  }
  set stream [open $path]
  set report [json::json2dict [read $stream]]
  close $stream
  return $report
}

# A folder's drc: {rule count ...}, or an error when the deck did not run
# with density and the extra rules
proc drc_rules {folder} {
  set report [read_report [file join $folder drc report.json]]
  if {![dict exists $report checks drc]} {
    error "$folder: signoff's drc did not run"
  }
  set check [dict get $report checks drc]
  if {[dict get $check status] ni {pass fail}} {
    error "$folder: signoff's drc ended as [dict get $check status]"
  }
  foreach note [dict get $check notes] {
    if {[regexp {extra rules were not run|density was not checked} $note]} {
      error "$folder: $note"
    }
  }
  if {[llength [glob -nocomplain [file join $folder drc drc extra*.lyrdb]]] == 0} {
    error "$folder: no marker file of the extra rules"
  }
  if {![file exists [file join $folder drc drc density.lyrdb]]} {
    error "$folder: no marker file of the density deck"
  }
  set rules {}
  set deck 0
  foreach item [dict get $check items] {
    set name [dict get $item name]
    set text [dict get $item text]
    if {$name eq "deck"} {
      if {![string match "*density*" $text]} {
        error "$folder: the deck item names no density run: $text"
      }
      set deck 1
    } elseif {[string match rule/* $name]} {
      if {![regexp {^(\d+) of } $text -> count]} {
        error "$folder: unparsed item $name: $text"
      }
      dict set rules [string range $name 5 end] $count
    } elseif {[dict get $item status] ne "pass"} {
      dict set rules $name 1
    }
  }
  if {!$deck} {
    error "$folder: no deck item in signoff's drc"
  }
  return $rules
}

# Layer densities from the kit's density report in the log
proc densities {folder} {
  set path [file join $folder drc drc density.log]
  if {![file exists $path]} {
    error "no $path"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  set found {}
  foreach line [split $text \n] {
    if {[regexp {:\s+(\S+)\s+Density % =\s*([\d.]+)%} $line -> layer percent]} {
      dict set found $layer $percent
    }
  }
  if {[dict size $found] == 0} {
    error "$path holds no density report"
  }
  return $found
}

proc equiv_verdict {folder} {
  set report [read_report [file join $folder equiv report.json]]
  if {![dict exists $report checks equiv]} {
    error "$folder: signoff's equiv did not run"
  }
  set check [dict get $report checks equiv]
  set lines [list "equiv [dict get $check status]"]
  foreach item [dict get $check items] {
    lappend lines [format "  %-24s %-5s %s" [dict get $item name] [dict get $item status] \
      [string range [dict get $item text] 0 160]]
  }
  foreach note [dict get $check notes] {
    lappend lines "  note: $note"
  }
  return [list [dict get $check status] $lines]
}

# -----------------------------------------------------------------------------
# One folder
# -----------------------------------------------------------------------------

if {[llength $argv] == 1} {
  set folder [lindex $argv 0]
  set status 0
  if {[catch {drc_rules $folder} rules]} {
    puts "drc: $rules"
    set status 1
  } else {
    puts "drc: [dict size $rules] rules broken"
    foreach rule [lsort -dictionary [dict keys $rules]] {
      puts [format "  %-24s %8d" $rule [dict get $rules $rule]]
    }
  }
  if {[catch {densities $folder} found]} {
    puts "density: $found"
    set status 1
  } else {
    puts "density, % of the die:"
    dict for {layer percent} $found {
      puts [format "  %-24s %8s" $layer $percent]
    }
  }
  if {[catch {equiv_verdict $folder} verdict]} {
    puts "equiv: $verdict"
    set status 1
  } else {
    puts [join [lindex $verdict 1] \n]
    if {[lindex $verdict 0] ne "pass"} { set status 1 }
  }
  exit $status
}

# -----------------------------------------------------------------------------
# Results against the start, rule by rule
# -----------------------------------------------------------------------------

if {[lindex $argv 0] ne "--start" || [llength $argv] < 3} usage
set start [lindex $argv 1]
set others [lrange $argv 2 end]

if {[catch {drc_rules $start} reference]} {
  puts "start: $reference"
  exit 1
}

set status 0
set table {}
set names [dict keys $reference]
foreach folder $others {
  if {[catch {drc_rules $folder} rules]} {
    puts "[file tail $folder]: $rules"
    set status 1
    continue
  }
  dict set table $folder $rules
  lappend names {*}[dict keys $rules]
}

puts [format "%-24s %10s %s" rule start [join [lmap folder [dict keys $table] {format %22s [file tail $folder]}] ""]]
foreach rule [lsort -dictionary -unique $names] {
  set before [expr {[dict exists $reference $rule] ? [dict get $reference $rule] : 0}]
  set row [format "%-24s %10d" $rule $before]
  dict for {folder rules} $table {
    set count [expr {[dict exists $rules $rule] ? [dict get $rules $rule] : 0}]
    set mark [expr {$count > $before ? " new" : ""}]
    if {$count > $before} { set status 1 }
    append row [format "%22s" "$count$mark"]
  }
  puts $row
}
exit $status
