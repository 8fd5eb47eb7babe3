# ============================================================================
# antenna_nets.tcl
# Antenna diodes by net on a global-routed or routed database
# ============================================================================
#
# Usage: ODB=database OUT=table.tsv openroad -no_splash -exit scripts/antenna_nets.tcl
#
# Writes one row for each net that carries a diode: its diodes, its loads
# other than diodes, the half-perimeter of its pins, its driver and the
# masters of its loads. Prints the totals by the nets' kind: single-load
# nets, buffer-driven nets and nets into an SRAM.

foreach name {ODB OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "antenna_nets: $name is not set"
    }
}
if {![file isfile $::env(ODB)]} {
    error "antenna_nets: no database $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "antenna_nets: $::env(ODB) holds no block"
}

proc is_diode {master} {
    return [string match "*__diode_*" [$master getName]]
}

# Diodes by the net at their input
array set diodes {}
set total 0
foreach inst [$block getInsts] {
    if {![is_diode [$inst getMaster]]} {
        continue
    }
    incr total
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal]} {
            incr diodes([$net getName])
        }
    }
}

set out [open $::env(OUT) w]
puts $out "net\tdiodes\tloads\thpwl_um\tdriver\tload_masters"
array set sum {nets 0 diodes 0 single 0 buffer 0 sram 0 max 0}
foreach name [lsort [array names diodes]] {
    set net [$block findNet $name]
    set loads 0
    set driver -
    set masters {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[is_diode $master]} {
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            error "antenna_nets: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
        }
        lappend xs $x
        lappend ys $y
        if {[$iterm isOutputSignal]} {
            set driver [$master getName]
        } else {
            incr loads
            lappend masters [$master getName]
        }
    }
    foreach bterm [$net getBTerms] {
        set driver port
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set masters [lsort -unique $masters]
    puts $out [format "%s\t%d\t%d\t%.1f\t%s\t%s" $name $diodes($name) $loads $hpwl $driver [join $masters ,]]

    set count $diodes($name)
    incr sum(nets)
    incr sum(diodes) $count
    if {$loads == 1} {
        incr sum(single) $count
    }
    if {[string match "sky130_fd_sc_hd__buf_*" $driver]} {
        incr sum(buffer) $count
    }
    if {[lsearch -glob $masters "sky130_sram_*"] >= 0} {
        incr sum(sram) $count
    }
    if {$count > $sum(max)} {
        set sum(max) $count
    }
}
close $out

if {$sum(diodes) != $total} {
    error "antenna_nets: $total diodes placed, $sum(diodes) found on nets"
}
puts "antenna_nets: $sum(diodes) diodes on $sum(nets) nets, $sum(single) on single-load nets,\
      $sum(buffer) on nets driven by a buf cell, $sum(sram) on nets into an SRAM, at most $sum(max) on one net"
