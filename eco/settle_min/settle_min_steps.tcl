# ============================================================================
# settle_min_steps.tcl
# Procedures of the settle floor ECO
# ============================================================================

package require json

# ----------------------------------------------------------------------------
# Lookup
# ----------------------------------------------------------------------------

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name in the start database"
    }
    return $inst
}

# Bit names as the database holds them, with escaped brackets
proc eco_bit_name {stem bit {suffix ""}} {
    return "$stem\\\[$bit\\\]$suffix"
}

proc eco_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: [$inst getName]/$pin is on no net"
    }
    return [$iterm getNet]
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [eco_center $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    set count [llength $insts]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Existing cells of a master pattern with a pin on a net, by place
proc eco_cells_with_pin {pattern pin} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [[$inst getMaster] getName]]} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend cells [list $inst {*}[eco_center $inst]]
        }
    }
    if {![llength $cells]} {
        error "ECO: no cell $pattern with pin $pin"
    }
    return $cells
}

# The clock port behind a leaf net, through buffers and inverters only, or ""
# where a gate or other cell drives it
proc eco_clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sky130_fd_sc_hd__(clkbuf|clkinv|clkdlybuf|buf|inv)[a-z0-9]*_[0-9]+$} \
                                   [[$driver getMaster] getName]]} {
            return ""
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc eco_nearest {cells point} {
    set best ""
    set best_distance inf
    foreach entry $cells {
        lassign $entry inst x y
        set distance [eco_distance $point [list $x $y]]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------------

proc eco_new_inst {master_name name point} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no master $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        error "ECO: instance $name not created"
    }
    lassign $point x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set ::eco_new($name) $inst
    return $inst
}

proc eco_new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "ECO: net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    lappend ::eco_new_nets $net
    return $net
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [[$inst getMaster] getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::eco_touched_nets $net
}

# ----------------------------------------------------------------------------
# Mapped logic
# ----------------------------------------------------------------------------

# The ECO logic, mapped by Yosys, is read from its JSON netlist. Each input
# port bit stands for an existing net and each output port bit for a net
# that the caller joins to the changed D pin. Internal nets and cells are
# created with the prefix given.
proc eco_logic {json_file top inputs outputs prefix point} {
    set stream [open $json_file]
    set netlist [json::json2dict [read $stream]]
    close $stream
    set module [dict get $netlist modules $top]

    set bit_nets [dict create]
    dict for {port entry} [dict get $module ports] {
        set bits [dict get $entry bits]
        set direction [dict get $entry direction]
        for {set index 0} {$index < [llength $bits]} {incr index} {
            set bit [lindex $bits $index]
            if {$direction eq "input"} {
                set nets [dict get $inputs $port]
                if {[llength $nets] != [llength $bits]} {
                    error "ECO: port $port has [llength $bits] bits and [llength $nets] nets"
                }
                dict set bit_nets $bit [lindex $nets $index]
            }
        }
    }
    set output_nets [dict create]
    dict for {port entry} [dict get $module ports] {
        if {[dict get $entry direction] ne "output"} {
            continue
        }
        set nets {}
        set bits [dict get $entry bits]
        for {set index 0} {$index < [llength $bits]} {incr index} {
            set bit [lindex $bits $index]
            if {![string is integer $bit]} {
                error "ECO: output $port\[$index\] is the constant $bit"
            }
            if {![dict exists $bit_nets $bit]} {
                dict set bit_nets $bit [eco_new_net [eco_bit_name [dict get $outputs $port] $index]]
            }
            lappend nets [dict get $bit_nets $bit]
        }
        dict set output_nets $port $nets
    }

    set cells 0
    dict for {name cell} [dict get $module cells] {
        set type [dict get $cell type]
        set inst [eco_new_inst $type "${prefix}_[incr cells]" $point]
        dict for {pin bits} [dict get $cell connections] {
            set bit [lindex $bits 0]
            if {![string is integer $bit]} {
                error "ECO: $type pin $pin is tied to $bit"
            }
            if {![dict exists $bit_nets $bit]} {
                dict set bit_nets $bit [eco_new_net "${prefix}_net$bit"]
            }
            eco_connect $inst $pin [dict get $bit_nets $bit]
        }
        lappend ::eco_logic_cells $inst
    }
    puts "ECO: $cells cells of mapped logic created"
    return $output_nets
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell without a place of its own goes to the mean of the cells it
# shares nets with. New cells move, existing ones are the anchors.
proc eco_spread {insts passes} {
    for {set pass 0} {$pass < $passes} {incr pass} {
        foreach inst $insts {
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                set others [$net getITerms]
                if {[llength $others] > 40} {
                    continue
                }
                foreach other $others {
                    if {[$other getInst] ne $inst} {
                        lappend points [eco_center [$other getInst]]
                    }
                }
            }
            if {![llength $points]} {
                continue
            }
            set x 0
            set y 0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            set master [$inst getMaster]
            $inst setLocation [expr {$x / [llength $points] - [$master getWidth] / 2}] \
                [expr {$y / [llength $points] - [$master getHeight] / 2}]
        }
    }
}

# Cells keep the arrangement that the spread gave them, drawn in by a scale
# about a point
proc eco_draw_in {insts point scale} {
    lassign [eco_centroid $insts] spread_x spread_y
    lassign $point x0 y0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {round($x0 + ($x - $spread_x) * $scale)}] [expr {round($y0 + ($y - $spread_y) * $scale)}]
    }
}

proc eco_is_fill {inst} {
    return [expr {[[$inst getMaster] getName] in $::env(FILL_CELLS)}]
}

# Each new cell takes a run of adjacent filler cells in one row, wide enough
# for the cell and a site on each side, the run nearest to it, and goes to the
# middle of that room, in the row's orientation. Only fillers go. The search
# widens ring by ring of 20 um bins, up to 400 um, because a cell that sits
# between its loads can fall on a macro. No bin gives up more than
# ECO_BIN_SHARE of its area: the region beside timing_gen is at 77% without
# fill, and in run sm1c, which took the nearest fillers alone, 48 new cells
# stood in one 50 um square. The compare's cells may take ECO_COMPARE_SHARE,
# since its rows are more than 80% fill.
proc eco_clear_fill {insts} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set site 460
    set bin [expr {20 * $dbu}]

    # Runs of adjacent fillers by row
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[eco_is_fill $inst]} {
            set box [$inst getBBox]
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [$inst getOrient] [$box getDY]]
        }
    }
    set bins [dict create]
    set runs [dict create]
    set run_count 0
    dict for {y fillers} $rows {
        set run {}
        foreach filler [lsort -integer -index 0 $fillers] {
            if {[llength $run] && [lindex $run end 1] != [lindex $filler 0]} {
                dict set runs [incr run_count] [list $y $run]
                dict lappend bins "[expr {[lindex $run 0 0] / $bin}],[expr {$y / $bin}]" $run_count
                set run {}
            }
            lappend run $filler
        }
        if {[llength $run]} {
            dict set runs [incr run_count] [list $y $run]
            dict lappend bins "[expr {[lindex $run 0 0] / $bin}],[expr {$y / $bin}]" $run_count
        }
    }

    set removed 0
    foreach inst $insts {
        set share [expr {[string match eco_compare_* [$inst getName]] ? $::env(ECO_COMPARE_SHARE) : $::env(ECO_BIN_SHARE)}]
        set master [$inst getMaster]
        set need [expr {[$master getWidth] + 2 * $site}]
        lassign [eco_center $inst] px py
        set best ""
        set best_distance inf

        # Where the share leaves no run within 400 um, as for a cell that repair
        # sized up in the south channel in run sm2h, the share is lifted for it.
        # Where even that finds none, as for buffers that repair put far from
        # any row (runs sm3a and sm3b), the search starts again from the
        # middle of the cells that the new cell shares nets with.
        set tries [list [list [expr {$share * $bin * $bin}] $px $py] [list inf $px $py]]
        set others {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lappend others [$other getInst]
                }
            }
        }
        if {[llength $others]} {
            lappend tries [list inf {*}[eco_centroid $others]]
        }
        foreach try $tries {
            lassign $try limit px py
            for {set ring 0} {$ring <= 20 && $best eq ""} {incr ring} {
                for {set bx [expr {$px / $bin - $ring}]} {$bx <= $px / $bin + $ring} {incr bx} {
                    for {set by [expr {$py / $bin - $ring}]} {$by <= $py / $bin + $ring} {incr by} {
                        if {max(abs($bx - $px / $bin), abs($by - $py / $bin)) != $ring || ![dict exists $bins "$bx,$by"]} {
                            continue
                        }
                        set used [expr {[info exists ::eco_bin_used($bx,$by)] ? $::eco_bin_used($bx,$by) : 0}]
                        foreach id [dict get $bins "$bx,$by"] {
                            if {![dict exists $runs $id]} {
                                continue
                            }
                            lassign [dict get $runs $id] y run
                            set height [lindex $run 0 4]
                            if {[lindex $run end 1] - [lindex $run 0 0] < $need || $used + $need * $height > $limit} {
                                continue
                            }
                            set x [expr {min(max($px - $need / 2, [lindex $run 0 0]), [lindex $run end 1] - $need)}]
                            set distance [expr {abs($x + $need / 2 - $px) + abs($y + $height / 2 - $py)}]
                            if {$distance < $best_distance} {
                                set best [list $id "$bx,$by"]
                                set best_distance $distance
                            }
                        }
                    }
                }
            }
            if {$best ne ""} {
                break
            }
            puts "ECO: no run of fillers within 400 um of ([expr {$px / 1000}], [expr {$py / 1000}]) with bin share $limit for [$inst getName]"
        }
        if {$best eq ""} {
            error "ECO: no run of fillers for [$inst getName] within 400 um"
        }
        lassign $best id key
        lassign [dict get $runs $id] y run
        dict unset runs $id

        # The fewest adjacent fillers that hold the cell, nearest to it
        set window {}
        set window_distance inf
        for {set first 0} {$first < [llength $run]} {incr first} {
            set last $first
            while {$last < [llength $run] && [lindex $run $last 1] - [lindex $run $first 0] < $need} {
                incr last
            }
            if {$last == [llength $run]} {
                break
            }
            set distance [expr {abs(([lindex $run $first 0] + [lindex $run $last 1]) / 2 - $px)}]
            if {$distance < $window_distance} {
                set window [list $first $last]
                set window_distance $distance
            }
        }
        lassign $window first last
        set x_low [lindex $run $first 0]
        set x_high [lindex $run $last 1]
        foreach filler [lrange $run $first $last] {
            odb::dbInst_destroy [$block findInst [lindex $filler 2]]
            incr removed
        }
        set ::eco_bin_used($key) [expr {([info exists ::eco_bin_used($key)] ? $::eco_bin_used($key) : 0) \
                                        + ($x_high - $x_low) * [lindex $run 0 4]}]
        $inst setOrient [lindex $run $first 3]
        $inst setLocation [expr {$x_low + (($x_high - $x_low - [$master getWidth]) / 2 / $site) * $site}] $y

        # What is left of the run either side stays for later cells
        foreach part [list [lrange $run 0 [expr {$first - 1}]] [lrange $run [expr {$last + 1}] end]] {
            if {[llength $part]} {
                dict set runs [incr run_count] [list $y $part]
                dict lappend bins "[expr {[lindex $part 0 0] / $bin}],[expr {$y / $bin}]" $run_count
            }
        }
    }
    set ::eco_fill_removed [expr {$::eco_fill_removed + $removed}]
    puts "ECO: $removed filler cells removed to make room for [llength $insts] cells"
}

# Legalization with every start cell locked. The new cells keep a site clear
# on each side, as in the route ECO, so that they leave the neighbours' pin
# access points free. Unlike the route ECO, nothing falls back to moving
# start cells: a failure stops the stage.
proc eco_legalize {} {
    set block [ord::get_db_block]
    set locked {}
    set free {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        if {[info exists ::eco_start([$inst getName])]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            lappend free [sta::find_instance [$inst getName]]
        }
    }
    if {[llength $free]} {
        set_placement_padding -instances $free -left 1 -right 1
    }
    set failed [catch {detailed_placement; check_placement -verbose} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {[llength $free]} {
        set_placement_padding -instances $free -left 0 -right 0
    }
    if {$failed} {
        error "ECO: legalization with every start cell locked failed: $message"
    }
    set moved 0
    foreach inst $locked {
        if {[$inst getLocation] ne $::eco_start([$inst getName])} {
            incr moved
        }
    }
    if {$moved} {
        error "ECO: legalization moved $moved start cells"
    }
    puts "ECO: legalization of [llength $free] new cells with [llength $locked] start cells locked"
}

proc eco_unplaced_new {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![info exists ::eco_start([$inst getName])] && ![eco_is_fill $inst]} {
            lappend cells $inst
        }
    }
    return $cells
}

# A cell that repair sized up keeps its origin where the sites that its new
# width needs, and one more (one each side for a new cell), hold only
# fillers: those go. Where a cell stands in the way, a start cell takes its
# old master back, so that no start cell moves, and a new cell is left to
# eco_place_new. The cells and their masters before repair are given by
# name. Instances are binned by 20 um for the search.
proc eco_settle_resized {masters} {
    set block [ord::get_db_block]
    set ::eco_grow_kept {}
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set bin [expr {20 * $dbu}]
    # Fillers are left out: the detailed route's filler placement makes new
    # ones, some with a start filler's name and another width, which runs
    # sm2c to sm3b counted here as 300 to 380 resized start cells and swapped
    # back onto their neighbours.
    set grown {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[eco_is_fill $inst] || ([dict exists $masters $name] && [dict get $masters $name] in $::env(FILL_CELLS))} {
            continue
        }
        if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend grown $inst
        }
    }
    if {![llength $grown]} {
        return
    }
    # Bins hold names, so that a filler that an earlier cell took is found
    # gone rather than destroyed twice.
    set bins [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" [$inst getName]
    }
    set kept 0
    set reverted 0
    foreach inst $grown {
        set name [$inst getName]
        set old [[ord::get_db] findMaster [dict get $masters $name]]
        set box [$inst getBBox]
        # A new cell keeps a clear site on each side, as in legalization
        set x_low [expr {[info exists ::eco_start($name)] ? [$box xMin] : [$box xMin] - 460}]
        set x_high [expr {[$box xMax] + 460}]
        set y_low [$box yMin]
        set y_high [$box yMax]
        set blocked 0
        set fillers {}
        for {set bx [expr {$x_low / $bin - 1}]} {$bx <= $x_high / $bin} {incr bx} {
            for {set by [expr {$y_low / $bin - 1}]} {$by <= $y_high / $bin} {incr by} {
                if {![dict exists $bins "$bx,$by"]} {
                    continue
                }
                foreach other_name [dict get $bins "$bx,$by"] {
                    set other [$block findInst $other_name]
                    if {$other eq "NULL" || $other eq $inst || [lsearch -exact $fillers $other] >= 0} {
                        continue
                    }
                    set other_box [$other getBBox]
                    if {[$other_box xMax] <= $x_low || [$other_box xMin] >= $x_high
                        || [$other_box yMax] <= $y_low || [$other_box yMin] >= $y_high} {
                        continue
                    }
                    if {[eco_is_fill $other]} {
                        lappend fillers $other
                    } else {
                        set blocked 1
                    }
                }
            }
        }
        if {$blocked} {
            if {[info exists ::eco_start($name)]} {
                $inst swapMaster $old
                incr reverted
            }
            continue
        }
        lappend ::eco_grow_kept $inst
        foreach filler $fillers {
            odb::dbInst_destroy $filler
            incr ::eco_fill_removed
        }
        incr kept
    }
    puts "ECO: of [llength $grown] cells that repair resized, $kept keep their origin, $reverted start cells are restored\
          and [expr {[llength $grown] - $kept - $reverted}] new cells go to a run of fillers"
    if {$reverted} {
        sta::delays_invalid
    }
}

# New cells that are not yet legal get room and are legalized
proc eco_place_new {} {
    # A new cell that repair sized up keeps its place where the fillers
    # beside it give the room, as a start cell does, so that the wires that
    # repair counted on stay. Where a cell stands in the way, the fillers of
    # its row within ECO_LOCAL_SITES of it go, and legalization moves it the
    # few sites that it needs: in run sm3g, 17 and 18 of 35 sized cells went
    # to runs of fillers elsewhere, and setup after the next route read
    # -0.413 ns where the sizing had counted on +0.038 ns. Other new cells
    # find a run of fillers.
    set masters [dict create]
    foreach inst [eco_unplaced_new] {
        set name [$inst getName]
        if {[info exists ::eco_legal($name)] && [lindex $::eco_legal($name) 0] eq [$inst getLocation]} {
            dict set masters $name [lindex $::eco_legal($name) 1]
        }
    }
    set local {}
    if {[dict size $masters]} {
        eco_settle_resized $masters
        foreach inst $::eco_grow_kept {
            set ::eco_legal([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
        }
        dict for {name master} $masters {
            set inst [[ord::get_db_block] findInst $name]
            if {[[$inst getMaster] getName] ne $master && [lsearch -exact $::eco_grow_kept $inst] < 0} {
                lappend local $inst
            }
        }
        if {[llength $local]} {
            eco_clear_rows $local
        }
    }
    set pending {}
    foreach inst [eco_unplaced_new] {
        set place [list [$inst getLocation] [[$inst getMaster] getName]]
        if {(![info exists ::eco_legal([$inst getName])] || $::eco_legal([$inst getName]) ne $place)
            && [lsearch -exact $local $inst] < 0} {
            lappend pending $inst
        }
    }
    if {![llength $pending] && ![llength $local]} {
        return
    }
    if {[llength $pending]} {
        eco_clear_fill $pending
    }
    eco_legalize
    foreach inst [eco_unplaced_new] {
        set ::eco_legal([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    if {[llength $local]} {
        puts "ECO: [llength $local] sized new cells legalized within [expr {$::env(ECO_LOCAL_SITES)}] sites of their place"
    }
}

# The fillers of each cell's row within ECO_LOCAL_SITES sites of it, on
# either side, are removed.
proc eco_clear_rows {insts} {
    set reach [expr {$::env(ECO_LOCAL_SITES) * 460}]
    set windows [dict create]
    foreach inst $insts {
        set box [$inst getBBox]
        dict lappend windows [$box yMin] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
    }
    set removed 0
    foreach other [[ord::get_db_block] getInsts] {
        if {![eco_is_fill $other]} {
            continue
        }
        set box [$other getBBox]
        if {![dict exists $windows [$box yMin]]} {
            continue
        }
        foreach window [dict get $windows [$box yMin]] {
            if {[$box xMax] > [lindex $window 0] && [$box xMin] < [lindex $window 1]} {
                odb::dbInst_destroy $other
                incr removed
                break
            }
        }
    }
    set ::eco_fill_removed [expr {$::eco_fill_removed + $removed}]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc eco_is_scan_flop {inst} {
    return [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]
}

proc eco_is_buffer {inst} {
    return [regexp {^sky130_fd_sc_hd__(buf|dlygate|clkbuf|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]
}

# The scan input that a net reaches, through buffers: the SCD pin of one
# scan flop, or a scan_out port
proc eco_scan_next {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[eco_is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[eco_is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Each chain from its scan_in port, flop by flop, to its scan_out port
proc eco_trace_chains {} {
    set block [ord::get_db_block]
    set chains [dict create]
    for {set chain 0} {$chain < 8} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} {
            error "ECO: no port scan_in\[$chain\]"
        }
        set order {}
        set next [eco_scan_next [$port getNet]]
        while {1} {
            if {[llength $next] != 1} {
                error "ECO: chain $chain forks or breaks after [llength $order] flops ($next)"
            }
            lassign [lindex $next 0] kind object
            if {$kind eq "port"} {
                if {$object ne "scan_out\[$chain\]"} {
                    error "ECO: chain $chain ends at $object"
                }
                break
            }
            lappend order $object
            if {[llength $order] > 5000} {
                error "ECO: chain $chain does not end"
            }
            set next [eco_scan_next [eco_pin_net $object Q]]
        }
        dict set chains $chain $order
    }
    return $chains
}

# The chain report, written as the flow's stitch hook writes it
proc eco_chain_report {chains file} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set report [open $file w]
    puts $report [format "%-5s %-8s %-11s %-12s %6s %8s %8s  %s" \
        chain clock scan_in scan_out length wire_um branches tail]
    dict for {chain order} $chains {
        set wire 0
        set branches 0
        set clock [expr {$chain == 7 ? "clk_reg" : "clk_core"}]
        for {set index 1} {$index < [llength $order]} {incr index} {
            set a [lindex $order [expr {$index - 1}]]
            set b [lindex $order $index]
            set wire [expr {$wire + [eco_distance [eco_center $a] [eco_center $b]]}]
            incr branches [expr {[[eco_pin_net $a CLK] getName] ne [[eco_pin_net $b CLK] getName]}]
        }
        puts $report [format "%-5d %-8s %-11s %-12s %6d %8d %8d  %s" \
            $chain $clock "scan_in\[$chain\]" "scan_out\[$chain\]" [llength $order] \
            [expr {$wire / $dbu}] $branches [[lindex $order end] getName]]
    }
    close $report
}
