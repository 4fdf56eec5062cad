#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# wire_compare.tcl  Nets whose wires differ between two digests
# ----------------------------------------------------------------------------

# Usage: wire_compare.tcl BEFORE AFTER ?EXPECTED? ?LIMIT?
# Nets named in EXPECTED (one a line) may differ. The script fails when more
# than LIMIT (default 0) of the other nets differ, or when a digest is empty.
lassign $argv before_file after_file expected_file limit
if {$limit eq ""} { set limit 0 }

proc read_digest {file} {
    set digest {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[llength $line] != 5} { error "$file: unreadable line: $line" }
        dict set digest [lindex $line 0] [lrange $line 1 end]
    }
    close $in
    if {[dict size $digest] == 0} { error "$file: no nets" }
    return $digest
}

set before [read_digest $before_file]
set after  [read_digest $after_file]
set expected {}
if {$expected_file ne ""} {
    set in [open $expected_file]
    foreach name [split [read -nonewline $in] "\n"] { if {$name ne ""} { dict set expected $name 1 } }
    close $in
}

# Counts of the other nets
set only_before 0
set only_after  0
set length      0
set vias        0
set encoding    0
set changed_expected 0
set listed {}
dict for {name figures} $before {
    if {![dict exists $after $name]} {
        if {![dict exists $expected $name]} { incr only_before; lappend listed "$name removed" }
        continue
    }
    lassign $figures state_before length_before vias_before code_before
    lassign [dict get $after $name] state_after length_after vias_after code_after
    if {$code_before eq $code_after && $state_before eq $state_after} continue
    if {[dict exists $expected $name]} { incr changed_expected; continue }
    if {$length_before != $length_after} { incr length }
    if {$vias_before != $vias_after} { incr vias }
    incr encoding
    lappend listed "$name length $length_before -> $length_after, vias $vias_before -> $vias_after"
}
dict for {name figures} $after {
    if {![dict exists $before $name] && ![dict exists $expected $name]} { incr only_after; lappend listed "$name added" }
}

puts "nets in $before_file: [dict size $before], in $after_file: [dict size $after]"
puts "nets expected to change: [dict size $expected], of which changed: $changed_expected"
puts "other nets: $encoding with other wires ($length in length, $vias in vias), $only_before removed, $only_after added"
foreach line [lrange $listed 0 49] { puts "  $line" }
if {[llength $listed] > 50} { puts "  ... [expr {[llength $listed] - 50}] more" }
set differing [expr {$encoding + $only_before + $only_after}]
if {$differing > $limit} {
    puts "FAIL wires: $differing other nets differ, more than $limit"
    exit 1
}
puts "PASS wires: $differing other nets differ, at most $limit"
