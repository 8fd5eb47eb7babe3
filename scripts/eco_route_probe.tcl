# ============================================================================
# eco_route_probe.tcl
# First detailed route pass of an ECO database, by cause
# ============================================================================

# Run as: PROBE_DB=... PROBE_START=... PROBE_OUT=... openroad -exit -threads N eco_route_probe.tcl
# PROBE_DB is the settle floor ECO's database before its first detailed route
# (5_4_eco_preroute.odb), PROBE_START the release 1.1 database it started from.

foreach name {PROBE_DB PROBE_START PROBE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_route_probe: $name is not set"
    }
}
foreach name {PROBE_DB PROBE_START} {
    if {![file isfile $::env($name)]} {
        error "eco_route_probe: $name names no file: $::env($name)"
    }
}
set out [file normalize $::env(PROBE_OUT)]
file mkdir $out
source [file join [file dirname [file dirname [file normalize [info script]]]] flow eco route_eco_steps.tcl]

# ----------------------------------------------------------------------------
# Start names
# ----------------------------------------------------------------------------

set start [odb::dbDatabase_create]
odb::read_db $start $::env(PROBE_START)
set start_block [[$start getChip] getBlock]
set start_nets [dict create]
foreach net [$start_block getNets] {
    dict set start_nets [$net getName] 1
}
set start_insts [dict create]
foreach inst [$start_block getInsts] {
    dict set start_insts [$inst getName] 1
}
odb::dbDatabase_destroy $start

# ----------------------------------------------------------------------------
# One pass
# ----------------------------------------------------------------------------

read_db $::env(PROBE_DB)
set block [ord::get_db_block]
remove_fillers
unwire_split_pins
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    lappend unrouted [$net getName]
}
detailed_route -output_drc $out/drc.rpt -droute_end_iter 1 -or_seed 1 -verbose 0

# ----------------------------------------------------------------------------
# Violations by source
# ----------------------------------------------------------------------------

# Each violation names its sources as net:NAME, inst:NAME or a bare name, and
# its box in um. Sources are sorted into new and unchanged, and boxes into
# 100 um bins.
set stream [open $out/drc.rpt]
set text [read $stream]
close $stream
set kinds [dict create]
set bins [dict create]
set types [dict create]
set count 0
set type ""
foreach line [split $text \n] {
    if {[regexp {violation type:\s*(.+)$} $line -> type]} {
        continue
    }
    if {[regexp {srcs:\s*(.*)$} $line -> sources]} {
        set kind {}
        foreach source $sources {
            if {[regexp {^(net|inst|iterm|bterm|blockage):(.*)$} $source -> class name]} {
            } else {
                set class net
                set name $source
            }
            if {$class eq "net"} {
                lappend kind [expr {[dict exists $start_nets $name] ? "old_net" : "new_net"}]
            } elseif {$class eq "inst" || $class eq "iterm"} {
                set inst_name [expr {$class eq "iterm" ? [string range $name 0 [expr {[string last / $name] - 1}]] : $name}]
                lappend kind [expr {[dict exists $start_insts $inst_name] ? "old_cell" : "new_cell"}]
            } else {
                lappend kind $class
            }
        }
        dict incr kinds [join [lsort $kind] +]
        continue
    }
    if {[regexp {bbox = \(\s*([0-9.]+),\s*([0-9.]+)\s*\) - .* on Layer (\S+)} $line -> x y layer]} {
        dict incr bins "[expr {int($x / 100) * 100}],[expr {int($y / 100) * 100}]"
        dict incr types "$type $layer"
        incr count
    }
}
if {$count == 0 && [string length $text] > 0} {
    error "eco_route_probe: no violation box read from $out/drc.rpt"
}

set report [open $out/probe.txt w]
puts $report "nets routed again: [llength $unrouted], new [llength [lmap name $unrouted {expr {[dict exists $start_nets $name] ? [continue] : $name}}]]"
puts $report "violations after one pass: $count"
puts $report "\nby type and layer"
foreach {key value} [lsort -stride 2 -index 1 -integer -decreasing $types] {
    puts $report [format "  %-40s %6d" $key $value]
}
puts $report "\nby sources"
foreach {key value} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
    puts $report [format "  %-40s %6d" $key $value]
}
puts $report "\nby 100 um bin (x,y), the twenty largest"
foreach {key value} [lrange [lsort -stride 2 -index 1 -integer -decreasing $bins] 0 39] {
    puts $report [format "  %-40s %6d" $key $value]
}
close $report
puts [read [open $out/probe.txt]]
