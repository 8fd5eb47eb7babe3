# ============================================================================
# eco_density.tcl
# Wire, cell and fill density of a routed region by bins
# ============================================================================

# ODB names a routed database, BOX the region in um (x0 y0 x1 y1) and BIN the
# bin size in um. Each table has a row for each bin row, north first.

foreach name {ODB BOX BIN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "eco_density: $name is not set"
        exit 1
    }
}
if {![file exists $::env(ODB)]} {
    puts stderr "eco_density: no database $::env(ODB)"
    exit 1
}
if {[llength $::env(BOX)] != 4} {
    puts stderr "eco_density: BOX must hold four numbers, not '$::env(BOX)'"
    exit 1
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [lmap value $::env(BOX) {expr {round($value * $dbu)}}] x0 y0 x1 y1
set bin [expr {round($::env(BIN) * $dbu)}]
set layers {met1 met2 met3 met4 met5}

# Routed wire by layer, from every signal net's shapes
array set wire {}
set nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    incr nets
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                continue
            }
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
                continue
            }
            set key "[[$shape getTechLayer] getName],[expr {($x - $x0) / $bin}],[expr {($y - $y0) / $bin}]"
            set length [expr {max([$shape getDX], [$shape getDY])}]
            set wire($key) [expr {([info exists wire($key)] ? $wire($key) : 0) + $length}]
        }
    }
}
if {!$nets} {
    puts stderr "eco_density: $::env(ODB) has no routed signal net"
    exit 1
}

# Cell and fill area by bin
array set cells {}
array set fill {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1 || [[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    set key "[expr {($x - $x0) / $bin}],[expr {($y - $y0) / $bin}]"
    set area [expr {double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
    if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
        set fill($key) [expr {([info exists fill($key)] ? $fill($key) : 0) + $area}]
    } else {
        set cells($key) [expr {([info exists cells($key)] ? $cells($key) : 0) + $area}]
    }
}

# Tables
set columns [expr {($x1 - $x0) / $bin}]
set rows [expr {($y1 - $y0) / $bin}]
proc header {title columns x0 bin dbu width} {
    puts ""
    puts $title
    puts -nonewline [format "%8s" "y \\ x"]
    for {set column 0} {$column < $columns} {incr column} {
        puts -nonewline [format "%${width}d" [expr {($x0 + $column * $bin) / $dbu}]]
    }
    puts ""
}
puts "database $::env(ODB), $nets routed signal nets, bins of $::env(BIN) um"
foreach layer $layers {
    header "$layer wire, um per bin" $columns $x0 $bin $dbu 8
    for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
        puts -nonewline [format "%8d" [expr {($y0 + $row * $bin) / $dbu}]]
        for {set column 0} {$column < $columns} {incr column} {
            set key "$layer,$column,$row"
            puts -nonewline [format "%8d" [expr {[info exists wire($key)] ? $wire($key) / $dbu : 0}]]
        }
        puts ""
    }
}
header "cell area / fill area, um2 per bin" $columns $x0 $bin $dbu 12
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    puts -nonewline [format "%8d" [expr {($y0 + $row * $bin) / $dbu}]]
    for {set column 0} {$column < $columns} {incr column} {
        set key "$column,$row"
        set used [expr {[info exists cells($key)] ? round($cells($key)) : 0}]
        set free [expr {[info exists fill($key)] ? round($fill($key)) : 0}]
        puts -nonewline [format "%12s" "$used/$free"]
    }
    puts ""
}
