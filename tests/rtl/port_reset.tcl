# =============================================================================
# port_reset.tcl — registers exposed to an asynchronous port reset
# =============================================================================

package require json

set reset_port rst_port_n

# Exit 1 is kept for a non-empty list, so that a test of a bad case can tell
# a listing from a check that did not run.
proc fail {message} {
    puts "port reset: cannot run: $message"
    exit 2
}

# -----------------------------------------------------------------------------
# Arguments
# -----------------------------------------------------------------------------

set top ""
set out ""
set cell_libs {}
set macro_libs {}
set sources {}
while {[llength $argv] > 0} {
    set argv [lassign $argv option]
    switch -- $option {
        -top    { set argv [lassign $argv top] }
        -out    { set argv [lassign $argv out] }
        -cells  { set argv [lassign $argv value]; lappend cell_libs $value }
        -macro  { set argv [lassign $argv value]; lappend macro_libs $value }
        default {
            if {[string match -* $option]} { fail "unknown option $option" }
            lappend sources $option
        }
    }
}
if {$top eq "" || $out eq "" || [llength $sources] == 0} {
    fail "usage: port_reset.tcl -top TOP -out DIR \[-cells LIB\] \[-macro LIB\]... SOURCE..."
}
foreach file [concat $cell_libs $macro_libs $sources] {
    if {![file isfile $file]} { fail "missing file $file" }
}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Kit cells are read with their functions, so that flattening turns the
# clock gates of the RTL into generic gates. Macros stay black boxes.
set out [file normalize $out]
set sources [lmap file $sources { file normalize $file }]
file mkdir $out
set netlist [file join $out $top.json]
set log [file join $out yosys.log]
file delete $netlist

set script ""
foreach lib $macro_libs { append script "read_liberty -lib $lib\n" }
foreach lib $cell_libs  { append script "read_liberty -ignore_miss_func $lib\n" }
append script "read_slang --top $top [join $sources]\n"
append script "synth -top $top -flatten\n"
append script "write_json $netlist\n"
set script_file [file join $out synth.ys]
set channel [open $script_file w]
puts -nonewline $channel $script
close $channel

set ::env(TMPDIR) /tmp
if {[catch {exec yosys -q -l $log -s $script_file > /dev/null 2>@1} message]} {
    catch {puts [exec tail -n 15 $log]}
    fail "yosys failed on $top ($message), see $log"
}
if {![file isfile $netlist]} { fail "yosys wrote no $netlist" }

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

set channel [open $netlist]
set design [json::json2dict [read $channel]]
close $channel

set modules [dict get $design modules]
if {![dict exists $modules $top]} { fail "no module $top in $netlist" }
set module [dict get $modules $top]
if {![dict exists $module ports $reset_port]} { fail "$top has no port $reset_port" }
if {[dict get $module ports $reset_port direction] ne "input"} { fail "$reset_port is not an input of $top" }
set reset_bits [dict get $module ports $reset_port bits]

set black_boxes {}
dict for {name body} $modules {
    if {$name eq $top} continue
    if {![dict exists $body attributes blackbox]} { fail "module $name is left after flattening" }
    lappend black_boxes $name
}

# -----------------------------------------------------------------------------
# Cell roles
# -----------------------------------------------------------------------------

# Roles: clock, async (asynchronous reset, set or load), sync (synchronous
# reset), data, out. Combinational inputs are data.
set combinational {
    $_BUF_ $_NOT_ $_AND_ $_NAND_ $_OR_ $_NOR_ $_XOR_ $_XNOR_ $_ANDNOT_ $_ORNOT_
    $_MUX_ $_NMUX_ $_MUX4_ $_MUX8_ $_MUX16_ $_AOI3_ $_OAI3_ $_AOI4_ $_OAI4_
}
set skipped {$scopeinfo}

set register_types {
    {^\$_DFFE?_[NP]{1,2}_$}             {C clock D data E data Q out}
    {^\$_DFFE?_[NP]{2}[01][NP]?_$}      {C clock R async D data E data Q out}
    {^\$_SDFF(C?E)?_[NP]{2}[01][NP]?_$} {C clock R sync D data E data Q out}
    {^\$_DFFSRE?_[NP]{3,4}_$}           {C clock S async R async D data E data Q out}
    {^\$_ALDFFE?_[NP]{2,3}_$}           {C clock L async AD async D data E data Q out}
    {^\$_DLATCH_[NP]_$}                 {E clock D data Q out}
    {^\$_DLATCH_[NP]{2}[01]_$}          {E clock R async D data Q out}
    {^\$_DLATCHSR_[NP]{3}_$}            {E clock S async R async D data Q out}
    {^\$_SR_[NP]{2}_$}                  {S async R async Q out}
    {^\$_FF_$}                          {D data Q out}
}

# SRAM macros are registers clocked on these pins, every other input is data
set macro_pattern {^RM_IHPSG13_1P_}
set macro_clocks {A_CLK A_BIST_CLK}

proc pin_roles {type} {
    global combinational register_types macro_pattern macro_clocks black_boxes modules
    if {$type in $combinational} {
        return [list comb {Y out}]
    }
    foreach {pattern roles} $register_types {
        if {[regexp $pattern $type]} { return [list register $roles] }
    }
    if {$type in $black_boxes && [regexp $macro_pattern $type]} {
        set roles {}
        dict for {pin body} [dict get $modules $type ports] {
            switch -- [dict get $body direction] {
                input   { dict set roles $pin [expr {$pin in $macro_clocks ? "clock" : "data"}] }
                output  { dict set roles $pin out }
                default { return {} }
            }
        }
        return [list macro $roles]
    }
    return {}
}

# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------

array set kind {}
array set type_of {}
array set role {}
array set connection {}
array set outputs {}
array set sinks {}
array set driver {}
array set source_of {}
dict for {cell body} [dict get $module cells] {
    set type [dict get $body type]
    if {$type in $skipped} continue
    set known [pin_roles $type]
    if {$known eq ""} { fail "cell $cell has type $type, which is neither combinational nor a known register" }
    lassign $known cell_kind roles
    set kind($cell) $cell_kind
    set type_of($cell) $type
    set outputs($cell) {}
    set source_of($cell) [expr {[dict exists $body attributes src] ? [dict get $body attributes src] : ""}]
    dict for {pin bits} [dict get $body connections] {
        if {[dict exists $roles $pin]} {
            set pin_role [dict get $roles $pin]
        } elseif {$cell_kind eq "comb"} {
            set pin_role data
        } else {
            fail "cell $cell of type $type has pin $pin of no known role"
        }
        set role($cell,$pin) $pin_role
        set connection($cell,$pin) $bits
        foreach bit $bits {
            if {![string is integer -strict $bit]} continue
            if {$pin_role eq "out"} {
                if {[info exists driver($bit)]} { fail "net bit $bit has two drivers" }
                set driver($bit) $cell
                lappend outputs($cell) $bit
            } else {
                lappend sinks($bit) [list $cell $pin]
            }
        }
    }
}

# Register names are taken from their output nets. A flop's output usually
# has several names, one per level of hierarchy that it passes, and the flat
# netlist no longer tells which instance holds the flop. The name chosen lies
# in the scope with the largest share of flops from the flop's own source
# file, then the deepest, then the shortest.
array set bit_names {}
dict for {name body} [dict get $module netnames] {
    if {[dict get $body hide_name]} continue
    set bits [dict get $body bits]
    set width [llength $bits]
    set offset [expr {[dict exists $body offset] ? [dict get $body offset] : 0}]
    set upto [expr {[dict exists $body upto] && [dict get $body upto]}]
    set scope [join [lrange [split $name .] 0 end-1] .]
    for {set i 0} {$i < $width} {incr i} {
        set bit [lindex $bits $i]
        if {![string is integer -strict $bit]} continue
        set index [expr {$width == 1 ? "" : $upto ? $offset + $width - 1 - $i : $offset + $i}]
        lappend bit_names($bit) [list $name $index $scope]
    }
}

proc source_file {cell} {
    global source_of
    return [file tail [lindex [split $source_of($cell) :] 0]]
}

array set votes {}
array set scope_flops {}
foreach cell [array names kind] {
    if {$kind($cell) ne "register"} continue
    set bit [lindex $outputs($cell) 0]
    if {![info exists bit_names($bit)]} continue
    foreach scope [lsort -unique [lmap candidate $bit_names($bit) { lindex $candidate 2 }]] {
        incr scope_flops($scope)
        incr votes($scope,[source_file $cell])
    }
}

array set register_names {}
foreach cell [array names kind] {
    set register_names($cell) [list $cell ""]
    set bit [lindex $outputs($cell) 0]
    if {$kind($cell) ne "register" || ![info exists bit_names($bit)]} continue
    set ranked {}
    foreach candidate $bit_names($bit) {
        lassign $candidate name index scope
        set share [expr {1000 * $votes($scope,[source_file $cell]) / $scope_flops($scope)}]
        lappend ranked [list $share [llength [split $name .]] [expr {-[string length $name]}] $name $index]
    }
    set best [lindex [lsort -decreasing -index 0 -integer \
        [lsort -decreasing -index 1 -integer [lsort -decreasing -index 2 -integer \
        [lsort -increasing -index 3 $ranked]]]] 0]
    set register_names($cell) [lrange $best 3 4]
}

proc register_name {cell} {
    global register_names
    return $register_names($cell)
}

# -----------------------------------------------------------------------------
# Traversal
# -----------------------------------------------------------------------------

# walk BITS MODE: registers reached from BITS, each with the pins reached.
#   async  through logic and the asynchronous pins of the registers reached
#   any    through logic and every pin but the clock
#   comb   through logic only
proc walk {bits mode} {
    global kind role outputs sinks
    set reached {}
    set queue $bits
    array set seen {}
    foreach bit $bits { set seen($bit) 1 }
    while {[llength $queue] > 0} {
        set queue [lassign $queue bit]
        if {![info exists sinks($bit)]} continue
        foreach sink $sinks($bit) {
            lassign $sink cell pin
            set pin_role $role($cell,$pin)
            set through 0
            if {$kind($cell) eq "comb"} {
                set through 1
            } elseif {$pin_role ne "clock"} {
                dict lappend reached $cell $pin
                switch -- $mode {
                    async { set through [expr {$pin_role eq "async"}] }
                    any   { set through 1 }
                }
            }
            if {!$through} continue
            foreach next $outputs($cell) {
                if {![info exists seen($next)]} {
                    set seen($next) 1
                    lappend queue $next
                }
            }
        }
    }
    return $reached
}

# Cleared at once by the port reset
set cleared_at_once {}
dict for {cell pins} [walk $reset_bits async] {
    foreach pin $pins {
        if {$role($cell,$pin) eq "async"} { dict set cleared_at_once $cell 1 }
    }
}
if {[dict size $cleared_at_once] == 0} { fail "no register of $top is cleared asynchronously by $reset_port" }

# Cleared by the port reset on any path
set cleared {}
dict for {cell pins} [walk $reset_bits any] {
    foreach pin $pins {
        if {$role($cell,$pin) in {async sync}} { dict set cleared $cell 1 }
    }
}

# Sources are walked a register vector at a time
set source_groups {}
dict for {cell unused} $cleared_at_once {
    dict lappend source_groups [lindex [register_name $cell] 0] $cell
}

set exposed {}
dict for {group cells} $source_groups {
    set bits {}
    foreach cell $cells { lappend bits {*}$outputs($cell) }
    dict for {cell pins} [walk $bits comb] {
        if {[dict exists $cleared $cell]} continue
        dict set exposed $cell sources $group 1
        foreach pin $pins { dict set exposed $cell pins $pin 1 }
    }
}

# -----------------------------------------------------------------------------
# Synchronizers
# -----------------------------------------------------------------------------

# The first stage of a synchronizer is reported apart. It must be a flop with
# no enable or synchronous reset, reached only at D by a wire from a register
# cleared at once, and drive only the D pin of a second such flop on the same
# clock edge that is not listed itself. Neither stage may take a reset from
# rst_port_n. Anything more keeps it listed, because logic that sees the first
# stage can act on a value that has not yet resolved.
set plain_flop {^\$_DFF_([NP])(?:[NP][01])?_$}

set output_bits {}
dict for {port body} [dict get $module ports] {
    if {[dict get $body direction] ne "input"} { lappend output_bits {*}[dict get $body bits] }
}

proc second_stage {cell} {
    global plain_flop type_of connection driver outputs sinks kind output_bits
    global exposed cleared cleared_at_once

    if {![regexp $plain_flop $type_of($cell) -> edge]} { return "" }
    if {[dict keys [dict get $exposed $cell pins]] ne "D"} { return "" }
    if {[dict exists $cleared $cell]} { return "" }
    set data [lindex $connection($cell,D) 0]
    if {![info exists driver($data)] || ![dict exists $cleared_at_once $driver($data)]} { return "" }

    set bit [lindex $outputs($cell) 0]
    if {$bit in $output_bits || ![info exists sinks($bit)] || [llength $sinks($bit)] != 1} { return "" }
    lassign [lindex $sinks($bit) 0] next pin
    if {$pin ne "D" || $kind($next) ne "register" || $next eq $cell} { return "" }
    if {![regexp $plain_flop $type_of($next) -> next_edge] || $next_edge ne $edge} { return "" }
    if {$connection($next,C) ne $connection($cell,C)} { return "" }
    if {[dict exists $exposed $next] || [dict exists $cleared $next]} { return "" }
    return $next
}

set synchronizers {}
set sampled_bits {}
dict for {cell body} $exposed {
    set next [second_stage $cell]
    if {$next eq ""} continue
    set sources [dict keys [dict get $body sources]]
    dict set synchronizers $cell [list $next $sources]
    dict set sampled_bits $sources $driver([lindex $connection($cell,D) 0]) 1
}

# Two bits of one register cleared at once can be caught on different edges,
# so a vector synchronized bit by bit stays listed.
dict for {cell chain} $synchronizers {
    if {[dict size [dict get $sampled_bits [lindex $chain 1]]] > 1} {
        dict unset synchronizers $cell
    } else {
        dict unset exposed $cell
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

# Flops made from a memory carry no source, so they take the file that holds
# most flops of their scope.
proc module_of {cell} {
    global kind votes
    if {$kind($cell) eq "macro"} { return macro }
    set file [source_file $cell]
    if {$file eq ""} {
        set scope [join [lrange [split [lindex [register_name $cell] 0] .] 0 end-1] .]
        set most 0
        foreach key [array names votes] {
            set candidate [string range $key [string length $scope,] end]
            if {[string first $scope, $key] != 0 || $candidate eq ""} continue
            if {$votes($key) > $most} {
                set most $votes($key)
                set file $candidate
            }
        }
    }
    if {$file eq ""} { return unknown }
    return [file rootname $file]
}

# bit_ranges INDICES: 0 1 2 5 gives 2:0,5
proc bit_ranges {indices} {
    set indices [lsort -integer -unique $indices]
    set ranges {}
    set first [lindex $indices 0]
    set last $first
    foreach index [lrange $indices 1 end] {
        if {$index == $last + 1} { set last $index; continue }
        lappend ranges [expr {$first == $last ? $first : "$last:$first"}]
        set first $index
        set last $index
    }
    lappend ranges [expr {$first == $last ? $first : "$last:$first"}]
    return [join $ranges ,]
}

array set vector_module {}
array set vector_cells {}
array set vector_indices {}
array set vector_pins {}
array set vector_sources {}
dict for {cell body} $exposed {
    lassign [register_name $cell] name index
    set vector_module($name) [module_of $cell]
    lappend vector_cells($name) $cell
    if {$index ne ""} { lappend vector_indices($name) $index }
    lappend vector_pins($name) {*}[dict keys [dict get $body pins]]
    lappend vector_sources($name) {*}[dict keys [dict get $body sources]]
}

puts [format "port reset: %s, %d registers cleared at once by %s, %d cleared on any path" \
    $top [dict size $cleared_at_once] $reset_port [dict size $cleared]]

# Synchronizers found
array set chain_bits {}
array set chain_second {}
array set chain_indices {}
array set chain_sources {}
dict for {cell chain} $synchronizers {
    lassign $chain next sources
    lassign [register_name $cell] name index
    lassign [register_name $next] next_name next_index
    incr chain_bits($name)
    if {$index ne ""} { lappend chain_indices($name) $index }
    dict lappend chain_second($name) $next_name $next_index
    lappend chain_sources($name) {*}$sources
}
foreach name [lsort [array names chain_second]] {
    set first $name
    if {[info exists chain_indices($name)]} { append first "\[[bit_ranges $chain_indices($name)]\]" }
    set second {}
    dict for {next_name indices} $chain_second($name) {
        set indices [lsearch -all -inline -not -exact $indices ""]
        lappend second [expr {[llength $indices] ? "$next_name\[[bit_ranges $indices]\]" : $next_name}]
    }
    puts [format "port reset: synchronizer: %s -> %s, %d bits, fed from %s" $first [join $second " "] \
        $chain_bits($name) [join [lsort -unique $chain_sources($name)] " "]]
}

if {[array size vector_cells] == 0} {
    puts "port reset: $top: no register outside the port reset takes its asynchronous change"
    exit 0
}

puts ""
puts [format "  %-44s %-6s %-16s %-14s %s" register bits module pins "fed from"]
set count_registers {}
set count_bits {}
foreach name [lsort [array names vector_cells]] {
    set module_name $vector_module($name)
    set bits [llength $vector_cells($name)]
    set shown $name
    if {[info exists vector_indices($name)]} { append shown "\[[bit_ranges $vector_indices($name)]\]" }
    set pins [join [lsort -unique $vector_pins($name)] ,]
    set fed_from [join [lsort -unique $vector_sources($name)] " "]
    puts [format "  %-44s %-6s %-16s %-14s %s" $shown $bits $module_name $pins $fed_from]
    dict incr count_registers $module_name
    dict incr count_bits $module_name $bits
}

puts ""
puts [format "  %-16s %-10s %s" module registers bits]
foreach module_name [lsort [dict keys $count_registers]] {
    puts [format "  %-16s %-10s %s" $module_name [dict get $count_registers $module_name] [dict get $count_bits $module_name]]
}

puts ""
puts [format "port reset: %s: FAIL, %d registers (%d bits) outside the port reset take its asynchronous change" \
    $top [array size vector_cells] [dict size $exposed]]
exit 1
