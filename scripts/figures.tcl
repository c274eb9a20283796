# =============================================================================
# figures.tcl — summary of one judged layout
# =============================================================================

package require json

set folder [lindex $argv 0]
if {$folder eq "" || ![file isdirectory $folder]} {
  puts stderr "usage: tclsh figures.tcl JUDGE_FOLDER \[MODES\]"
  exit 2
}
set modes {full half}
if {[llength $argv] > 1} { set modes [lindex $argv 1] }

set missing 0

# Sign-off reports; a missing report or a check that ended in an error
# counts as missing
foreach run [concat $modes decks] {
  set path [file join $folder $run report.json]
  if {![file exists $path]} {
    puts "$run: no report.json"
    if {$run ne "decks"} { incr missing }
    continue
  }
  set stream [open $path]
  set report [json::json2dict [read $stream]]
  close $stream

  puts "$run: verdict [dict get $report verdict]"
  dict for {name value} [dict get $report figures] {
    puts [format "  %-36s %s" $name $value]
  }
  dict for {check body} [dict get $report checks] {
    set status [dict get $body status]
    puts [format "  check %-30s %s" $check $status]
    set texts {}
    if {[dict exists $body items]} {
      foreach item [dict get $body items] {
        lappend texts [dict get $item text]
        if {[dict get $item status] eq "pass"} continue
        puts [format "    %-34s %-6s %s" [dict get $item name] [dict get $item status] \
          [string range [dict get $item text] 0 150]]
      }
    }
    # A check that could not run (a tool that crashed or was killed, a
    # report it could not read) leaves the judging incomplete. The one
    # exception is the frozen check on a layout that is the start's itself,
    # which has nothing to compare.
    if {$status eq "error"} {
      if {$check eq "frozen" && [llength $texts] > 0
          && [llength [lsearch -all -not -glob $texts "*frozen.start is the final layout itself*"]] == 0} {
        puts "    frozen: the layout is the start's own, so nothing was compared"
      } else {
        puts "    the check $check of $run did not run to its end"
        incr missing
      }
    }
  }
}

# Current density
foreach mode $modes {
  set path [file join $folder em_$mode em.rpt]
  if {![file exists $path]} {
    puts "em $mode: no report"
    incr missing
    continue
  }
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(Violations|RESULT) } $line]} {
      puts "em $mode: $line"
    }
  }
  close $stream
}

exit [expr {$missing > 0}]
