# ============================================================================
# eco_region.tcl
# Timing, clocks, scan and space around the blanker registers
# ============================================================================

# Run as: ODB=... SPEF_SLOW=... SPEF_FAST=... OUT=... openroad -exit eco_region.tcl
# The ff corner is timed in a second openroad session, which this one starts,
# because two corners read into one session mix their clock latencies.

foreach name {ODB SPEF_SLOW SPEF_FAST OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_region: $name is not set"
    }
}
foreach name {ODB SPEF_SLOW SPEF_FAST} {
    if {![file isfile $::env($name)]} {
        error "eco_region: $name names no file: $::env($name)"
    }
}

set script [file normalize [info script]]
set repo   [file dirname [file dirname $script]]
set out    [file normalize $::env(OUT)]
file mkdir $out

set corner [expr {[info exists ::env(ECO_REGION_CORNER)] ? $::env(ECO_REGION_CORNER) : "slow"}]
set corners {
    slow {ss_100C_1v60 SPEF_SLOW}
    fast {ff_n40C_1v95 SPEF_FAST}
}
lassign [dict get $corners $corner] lib_corner spef_name
set spef [file normalize $::env($spef_name)]

set near_flop_radius 100.0
set near_leaf_radius 150.0
set box_halves       {50.0 100.0}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc plain {name} {
    string map {\\ ""} $name
}

proc centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
}

proc centroid {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [centre $inst] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc distance {point x y} {
    expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}
}

# Clock network below one net, kept in ::clock_loads as net name to loads
proc walk_clock {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} { continue }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $::register_pins [plain $pin]]} {
            lappend loads [list [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}] $pin]
        } elseif {[string match *dlclkp* $master]} {
            lappend loads [list gate $pin]
            walk_clock [[$inst findITerm GCLK] getNet]
        } elseif {[string match *__diode_* $master]} {
            lappend loads [list diode $pin]
        } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
            lappend loads [list tree $pin]
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                walk_clock [$output getNet]
            }
        } else {
            lappend loads [list other $pin]
        }
    }
    dict set ::clock_loads [$net getName] $loads
}

proc setup_rows {pins} {
    set rows {}
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack > 1e10} {
            error "eco_region: [get_full_name $pin] is not timed"
        }
        set path  [lindex [find_timing_paths -to $pin -path_delay max] 0]
        lappend rows [list [get_full_name $pin] $slack [get_full_name [get_property $path startpoint]]]
    }
    lsort -real -index 1 $rows
}

# Flops whose scan input a net feeds, through buffers and delay cells
proc scan_successors {net ports_name} {
    upvar $ports_name ports
    set found   {}
    set pending [list $net]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} { continue }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[regexp {__((clk)?buf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

proc read_clock_table {path} {
    set table [dict create sink {} net {} tap {}]
    set file [open $path]
    foreach line [split [string trim [read $file]] \n] {
        set fields [split $line \t]
        dict set table [lindex $fields 0] [lindex $fields 1] [lrange $fields 2 end]
    }
    close $file
    return $table
}

proc arrival_text {table pin} {
    if {![dict exists $table sink $pin]} { return "-" }
    format %.3f [lindex [dict get $table sink $pin] 1]
}

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${lib_corner}.lib
set sram_libs [glob -nocomplain $repo/build/views/*.lib]
if {[llength $sram_libs] == 0} {
    error "eco_region: no SRAM Liberty in $repo/build/views (make views)"
}
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------

set blk_data  [dict create]
set read_data [dict create]
set fields    {}
set wdata     {}
set timing    {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[regexp {^u_timing/blk_data\[(\d+)\]\$} $name -> bit] && $bit <= 20 && [$inst findITerm D] ne "NULL"} {
        dict set blk_data $bit $inst
    } elseif {[regexp {^u_csr/read_data\[(\d+)\]\$} $name -> bit] && [$inst findITerm D] ne "NULL"} {
        dict set read_data $bit $inst
    } elseif {[regexp {^u_reg_port\.field_(wdata\[(\d+)\]|addr\[\d+\]|write)\$} $name -> field bit]} {
        if {$bit eq "" || $bit <= 20} {
            lappend fields $inst
        }
        if {$bit ne "" && $bit <= 20} {
            lappend wdata $inst
        }
    }
    if {[string match u_timing/* $name]} {
        lappend timing $inst
    }
}
if {[dict size $blk_data] == 0} {
    error "eco_region: no blk_data register (u_timing/blk_data\[20:0\]) in $::env(ODB)"
}
for {set bit 0} {$bit <= 20} {incr bit} {
    if {![dict exists $blk_data $bit]} {
        error "eco_region: no register for blk_data\[$bit\] in $::env(ODB)"
    }
}
if {[dict size $read_data] != 32} {
    error "eco_region: [dict size $read_data] of 32 u_csr read_data registers found"
}
set blk_data  [lmap bit [lsort -integer [dict keys $blk_data]] {dict get $blk_data $bit}]
set read_data [lmap bit [lsort -integer [dict keys $read_data]] {dict get $read_data $bit}]

set region_centre [centroid $blk_data]

# ----------------------------------------------------------------------------
# ff session
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
    set ::env(ECO_REGION_CORNER) fast
    set fast_session [open "|openroad -threads 1 -no_splash -exit [list $script] >& [list $out/fast.log]" w]
    unset ::env(ECO_REGION_CORNER)
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The sign-off SPEF divides its names with |, since the flat instance names
# carry /, and the divider must match while it is read.
set file    [open $spef]
set divider ""
for {set line_count 0} {$divider eq "" && $line_count < 100 && [gets $file line] >= 0} {incr line_count} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
}
close $file
if {$divider eq ""} {
    error "eco_region: no *DIVIDER line in the header of $spef"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $repo/constraints/vsb_sched_func.sdc
set_cmd_units -time ns -capacitance fF
with_output_to_variable annotation { report_parasitic_annotation }
puts "eco_region: $lib_corner, [string map {\n " "} [string trim $annotation]]"

# ----------------------------------------------------------------------------
# clk_core sinks and leaf nets
# ----------------------------------------------------------------------------

set register_pins [dict create]
foreach pin [all_registers -clock clk_core -clock_pins] {
    dict set register_pins [plain [get_full_name $pin]] 1
}
set clock_loads [dict create]
walk_clock [[$block findBTerm clk_core] getNet]

set scene [sta::cmd_scene]
set taps  [dict create]
set table [open $out/clock_$corner.tsv w]
dict for {net_name loads} $clock_loads {
    set sinks  {}
    set diodes 0
    foreach load $loads {
        lassign $load kind pin
        if {$kind eq "diode"} {
            incr diodes
        }
        if {$kind ni {register macro gate}} { continue }
        set sta_pin [get_pins $pin]
        set inst    [[sta::sta_to_db_pin $sta_pin] getInst]
        set late    [get_property $sta_pin arrival_max_rise]
        puts $table [join [list sink [plain $pin] $kind $late [get_property $sta_pin arrival_min_rise] \
            {*}[centre $inst] [plain $net_name]] \t]
        if {$kind ne "gate"} {
            lappend sinks $late
        }
    }

    # Leaf nets drive register or SRAM clock pins
    if {[llength $sinks] == 0} { continue }
    set driver   [[[$block findNet $net_name] getFirstOutput] getInst]
    set input    [$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    set arrival  [get_property [get_pins "[$driver getName]/[[$input getMTerm] getName]"] arrival_max_rise]
    set sta_net  [get_nets $net_name]
    puts $table [join [list net [plain $net_name] [plain [$driver getName]] [[$driver getMaster] getName] \
        {*}[centre $driver] [llength $sinks] $diodes \
        [expr {[$sta_net pin_capacitance $scene max] * 1e15}] [expr {[$sta_net wire_capacitance $scene max] * 1e15}] \
        $arrival [tcl::mathfunc::min {*}$sinks] [tcl::mathfunc::max {*}$sinks] [plain [[$input getNet] getName]]] \t]
    dict lappend taps [[$input getNet] getName] $arrival
}

# Tree taps, the nets into the leaf cells
dict for {net_name arrivals} $taps {
    set driver  [[[$block findNet $net_name] getFirstOutput] getInst]
    set sta_net [get_nets $net_name]
    puts $table [join [list tap [plain $net_name] [plain [$driver getName]] [[$driver getMaster] getName] \
        {*}[centre $driver] [llength $arrivals] \
        [expr {[$sta_net pin_capacitance $scene max] * 1e15}] [expr {[$sta_net wire_capacitance $scene max] * 1e15}] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]] \t]
}
close $table

if {$corner eq "fast"} {
    exit
}

# ----------------------------------------------------------------------------
# Register groups report
# ----------------------------------------------------------------------------

set start_net    [$block findNet u_csr/start]
set start_driver [expr {$start_net eq "NULL" ? "NULL" : [[$start_net getFirstOutput] getInst]}]

set report [open $out/groups.rpt w]
puts $report "Register groups of $::env(ODB), instance centres in um"
puts $report ""
puts $report [format "%-44s %6s %9s %9s %9s %9s %9s %9s" group cells "x" "y" "x min" "x max" "y min" "y max"]
foreach {label insts} [list \
    "u_timing blk_data\[20:0\]" $blk_data \
    "u_csr read_data\[31:0\]" $read_data \
    "u_csr read_data\[20:0\]" [lrange $read_data 0 20] \
    "u_reg_port field_wdata\[20:0\]" $wdata \
    "u_reg_port field_wdata\[20:0\], addr, write" $fields \
    "u_timing, every cell" $timing] {
    set xs [lmap inst $insts {lindex [centre $inst] 0}]
    set ys [lmap inst $insts {lindex [centre $inst] 1}]
    puts $report [format "%-44s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $label [llength $insts] {*}[centroid $insts] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
if {$start_driver ne "NULL"} {
    puts $report [format "%-44s %6d %9.1f %9.1f" "u_csr start, driver [plain [$start_driver getName]]" 1 {*}[centre $start_driver]]
}
puts $report ""
puts $report [format "Centre of the region: blk_data\[20:0\] centroid (%.1f, %.1f) um" {*}$region_centre]
close $report

# ----------------------------------------------------------------------------
# Setup slack at ss
# ----------------------------------------------------------------------------

set groups [list \
    "blk_data\[20:0\] D pins"  pins  [setup_rows [lmap inst $blk_data {get_pins "[$inst getName]/D"}]] \
    "blk_data\[20:0\] ports"   ports [setup_rows [lmap bit [lsearch -all $blk_data *] {get_ports "blk_data\[$bit\]"}]] \
    "read_data\[31:0\] D pins" pins  [setup_rows [lmap inst $read_data {get_pins "[$inst getName]/D"}]]]

set report [open $out/setup.rpt w]
puts $report "Setup slack at $lib_corner, func mode, $::env(ODB), $::env($spef_name)"
puts $report [string trim $annotation]
puts $report ""
puts $report [format "%-24s %5s %9s  %s" group pins "WNS ns" "worst pin"]
foreach {label kind rows} $groups {
    puts $report [format "%-24s %5d %9.3f  %s" $label [llength $rows] [lindex $rows 0 1] [lindex $rows 0 0]]
}
foreach {label kind rows} $groups {
    puts $report ""
    puts $report "$label, worst first"
    puts $report [format "  %-44s %9s  %s" pin "slack ns" startpoint]
    foreach row $rows {
        puts $report [format "  %-44s %9.3f  %s" {*}$row]
    }
}
close $report
foreach {label kind rows} $groups {
    set file [open $out/setup.rpt a]
    puts $file "\nWorst path of $label\n"
    close $file
    report_checks -to [get_$kind [lindex $rows 0 0]] -path_delay max -format full_clock_expanded \
        -fields {fanout cap slew} -digits 4 >> $out/setup.rpt
}

# ----------------------------------------------------------------------------
# Free space near the centre
# ----------------------------------------------------------------------------

set space [dict create]
foreach half $box_halves {
    dict set space $half [dict create rows 0.0 fill 0.0 tap 0.0 cell 0.0 macro 0.0]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach half $box_halves {
        set width  [expr {min([$box xMax] / double($dbu), [lindex $region_centre 0] + $half) - max([$box xMin] / double($dbu), [lindex $region_centre 0] - $half)}]
        set height [expr {min([$box yMax] / double($dbu), [lindex $region_centre 1] + $half) - max([$box yMin] / double($dbu), [lindex $region_centre 1] - $half)}]
        if {$width > 0 && $height > 0} {
            dict set space $half rows [expr {[dict get $space $half rows] + $width * $height}]
        }
    }
}

set runs [dict create]
set largest [lindex $box_halves end]
foreach inst [$block getInsts] {
    set box   [$inst getBBox]
    set x_min [expr {[$box xMin] / double($dbu)}]
    set x_max [expr {[$box xMax] / double($dbu)}]
    set y_min [expr {[$box yMin] / double($dbu)}]
    set y_max [expr {[$box yMax] / double($dbu)}]
    if {$x_max < [lindex $region_centre 0] - $largest || $x_min > [lindex $region_centre 0] + $largest
        || $y_max < [lindex $region_centre 1] - $largest || $y_min > [lindex $region_centre 1] + $largest} { continue }
    set master [[$inst getMaster] getName]
    if {[string match FILLER* [$inst getName]] || [regexp {__(fill|decap)} $master]} {
        set kind fill
    } elseif {[string match *tap* $master]} {
        set kind tap
    } elseif {[[$inst getMaster] isBlock]} {
        set kind macro
    } else {
        set kind cell
    }
    foreach half $box_halves {
        set left  [expr {max($x_min, [lindex $region_centre 0] - $half)}]
        set right [expr {min($x_max, [lindex $region_centre 0] + $half)}]
        set area  [expr {($right - $left) * (min($y_max, [lindex $region_centre 1] + $half) - max($y_min, [lindex $region_centre 1] - $half))}]
        if {$right <= $left || $area <= 0} { continue }
        dict set space $half $kind [expr {[dict get $space $half $kind] + $area}]
        if {$kind eq "fill"} {
            dict lappend runs [list $half $y_min] [list $left $right]
        }
    }
}

# Fill runs, as rows of abutting filler cells
set run_widths [dict create]
foreach half $box_halves {
    dict set run_widths $half {}
}
dict for {key spans} $runs {
    set half  [lindex $key 0]
    set spans [lsort -real -index 0 $spans]
    lassign [lindex $spans 0] left right
    foreach span [lrange $spans 1 end] {
        if {[lindex $span 0] <= $right + 0.001} {
            set right [expr {max($right, [lindex $span 1])}]
        } else {
            dict lappend run_widths $half [expr {$right - $left}]
            lassign $span left right
        }
    }
    dict lappend run_widths $half [expr {$right - $left}]
}

set site      [[lindex [$block getRows] 0] getSite]
set site_area [expr {[$site getWidth] * [$site getHeight] / double($dbu * $dbu)}]
set report [open $out/space.rpt w]
puts $report [format "Placement space in square boxes about the centre (%.1f, %.1f) um, %s" {*}$region_centre $::env(ODB)]
puts $report "Fill counts FILLER* instances and fill and decap masters; tap cells stay, so they count as used."
puts $report ""
puts $report [format "%-10s %10s %10s %10s %10s %10s %10s %12s" "box um" "rows um2" "fill um2" "fill sites" "tap um2" "cell um2" "macro um2" "util no fill"]
foreach half $box_halves {
    set figures [dict get $space $half]
    set rows    [dict get $figures rows]
    puts $report [format "%-10s %10.1f %10.1f %10.0f %10.1f %10.1f %10.1f %11.1f%%" \
        "[expr {int(2 * $half)}] x [expr {int(2 * $half)}]" $rows [dict get $figures fill] \
        [expr {[dict get $figures fill] / $site_area}] [dict get $figures tap] [dict get $figures cell] \
        [dict get $figures macro] [expr {$rows > 0 ? 100.0 * ([dict get $figures tap] + [dict get $figures cell]) / $rows : 0.0}]]
}
puts $report ""
foreach half $box_halves {
    set widths [dict get $run_widths $half]
    puts $report "Fill runs in the [expr {int(2 * $half)}] um box: [llength $widths], widest [format %.2f [tcl::mathfunc::max 0 {*}$widths]] um"
    foreach master_name {sky130_fd_sc_hd__sdfrbp_1 sky130_fd_sc_hd__sdlclkp_4} {
        set width [expr {[[[ord::get_db] findMaster $master_name] getWidth] / double($dbu)}]
        set fits 0
        set wide 0
        foreach run $widths {
            incr fits [expr {int(floor($run / $width + 1e-6))}]
            incr wide [expr {$run >= $width - 1e-6}]
        }
        puts $report [format "  %-28s %6.2f um wide: %4d runs wide enough, %4d cells fit side by side" $master_name $width $wide $fits]
    }
}
close $report

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set ports {}
    set order {}
    set next [scan_successors [[$block findBTerm "scan_in\[$chain\]"] getNet] ports]
    while {[llength $next] == 1} {
        set flop [lindex $next 0]
        lappend order $flop
        if {[llength $order] > 100000} {
            error "eco_region: scan chain $chain does not end"
        }
        set next [scan_successors [[$flop findITerm Q] getNet] ports]
    }
    if {[llength $next] > 1} {
        error "eco_region: scan chain $chain forks after [plain [[lindex $order end] getName]]"
    }
    if {"scan_out\[$chain\]" ni $ports} {
        error "eco_region: scan chain $chain ends at [plain [[lindex $order end] getName]], not at scan_out\[$chain\]"
    }
    lappend chains $order
}
if {[llength $chains] == 0} {
    error "eco_region: no scan_in port in $::env(ODB)"
}

# ----------------------------------------------------------------------------
# ff session result
# ----------------------------------------------------------------------------

if {[catch {close $fast_session} message]} {
    error "eco_region: the ff session failed, see $out/fast.log: $message"
}
set slow [read_clock_table $out/clock_slow.tsv]
set fast [read_clock_table $out/clock_fast.tsv]

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

set report [open $out/clock.rpt w]
puts $report "clk_core arrival of the rising edge, late (max) unless marked, func mode, propagated, $::env(ODB)"
puts $report "ss_100C_1v60 with $::env(SPEF_SLOW)"
puts $report "ff_n40C_1v95 with $::env(SPEF_FAST)"
puts $report [format "Centre: blk_data\[20:0\] centroid (%.1f, %.1f) um" {*}$region_centre]

puts $report "\nArrival window over clock pins"
puts $report [format "%-8s %-18s %6s %8s %8s %8s %8s  %s" corner sinks count min max window "min early" "earliest / latest pin"]
foreach {label table} [list ss $slow ff $fast] {
    foreach {group kinds} {registers register "registers, SRAMs" {register macro}} {
        set rows {}
        dict for {pin fields} [dict get $table sink] {
            if {[lindex $fields 0] in $kinds} {
                lappend rows [list $pin {*}$fields]
            }
        }
        set rows  [lsort -real -index 2 $rows]
        set early [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 3}]]
        puts $report [format "%-8s %-18s %6d %8.3f %8.3f %8.3f %8.3f  %s" $label $group [llength $rows] \
            [lindex $rows 0 2] [lindex $rows end 2] [expr {[lindex $rows end 2] - [lindex $rows 0 2]}] $early [lindex $rows 0 0]]
        puts $report [format "%-8s %-18s %6s %8s %8s %8s %8s  %s" "" "" "" "" "" "" "" [lindex $rows end 0]]
        if {$group ne "registers"} {
            set extremes($label) $rows
        }
    }
}
foreach label {ss ff} {
    puts $report "\nEarliest and latest sinks at $label (registers and SRAMs), with their leaf net"
    set rows $extremes($label)
    foreach row [concat [lrange $rows 0 4] [lrange $rows end-4 end]] {
        lassign $row pin kind late early x y net
        puts $report [format "  %8.3f  %-8s %-52s %s" $late $kind $pin $net]
    }
}

foreach {label insts} [list "blk_data\[20:0\] registers" $blk_data "read_data\[31:0\] registers" $read_data] {
    puts $report "\nClock pins of the $label"
    puts $report [format "  %-44s %8s %8s %8s %8s  %s" pin "x" "y" "ss ns" "ff ns" "leaf net"]
    foreach inst $insts {
        set pin "[plain [$inst getName]]/CLK"
        puts $report [format "  %-44s %8.1f %8.1f %8s %8s  %s" $pin {*}[centre $inst] \
            [arrival_text $slow $pin] [arrival_text $fast $pin] [lindex [dict get $slow sink $pin] 5]]
    }
}

set near {}
dict for {pin fields} [dict get $slow sink] {
    lassign $fields kind late early x y net
    if {$kind eq "register" && [distance $region_centre $x $y] <= $near_flop_radius} {
        lappend near [list [distance $region_centre $x $y] $pin $x $y $late $net]
    }
}
puts $report "\nRegister clock pins within [expr {int($near_flop_radius)}] um of the centre, nearest first: [llength $near]"
puts $report [format "  %6s %-52s %8s %8s %8s %8s  %s" "um" pin "x" "y" "ss ns" "ff ns" "leaf net"]
foreach row [lsort -real -index 0 $near] {
    lassign $row gap pin x y late net
    puts $report [format "  %6.1f %-52s %8.1f %8.1f %8.3f %8s  %s" $gap $pin $x $y $late [arrival_text $fast $pin] $net]
}

set leaves    {}
set near_taps [dict create]
dict for {net fields} [dict get $slow net] {
    lassign $fields driver master x y sinks diodes pin_cap wire_cap input low high tap
    set gap [distance $region_centre $x $y]
    if {$gap > $near_leaf_radius} { continue }
    lassign [dict get $fast net $net] - - - - - - - - fast_input fast_low fast_high
    lappend leaves [list $gap $net $driver [regsub {sky130_fd_sc_hd__} $master ""] $x $y $sinks $diodes \
        $pin_cap $wire_cap [expr {$pin_cap + $wire_cap}] $input $low $high $fast_input $fast_low $fast_high]
    dict lappend near_taps $tap $gap
}
puts $report "\nclk_core leaf nets whose driver lies within [expr {int($near_leaf_radius)}] um of the centre: [llength $leaves]"
puts $report "Capacitance at ss. \"in\" is the arrival at the leaf cell's input, on its tree tap; min and max are over its sinks."
puts $report [format "  %-40s %-46s %-9s %7s %7s %6s %5s %4s %6s %6s %6s %6s %6s %6s %6s %6s %6s" \
    net driver master "x" "y" "um" sinks diod "pin fF" "wire" "total" "ss in" "ss min" "ss max" "ff in" "ff min" "ff max"]
foreach row [lsort -real -index 0 $leaves] {
    puts $report [format "  %2\$-40s %3\$-46s %4\$-9s %5\$7.1f %6\$7.1f %1\$6.1f %7\$5d %8\$4d %9\$6.1f %10\$6.1f %11\$6.1f %12\$6.3f %13\$6.3f %14\$6.3f %15\$6.3f %16\$6.3f %17\$6.3f" {*}$row]
}

puts $report "\nTree taps into those leaf cells, with the arrival at every leaf input that they drive"
puts $report [format "  %-28s %-24s %-9s %7s %7s %6s %6s %5s %6s %6s %6s %6s %6s %6s %6s" \
    net driver master "x" "y" "um" leaves near "pin fF" "wire" "total" "ss min" "ss max" "ff min" "ff max"]
set rows {}
dict for {tap gaps} $near_taps {
    lassign [dict get $slow tap $tap] driver master x y count pin_cap wire_cap low high
    lassign [dict get $fast tap $tap] - - - - - - - fast_low fast_high
    lappend rows [list $tap $driver [regsub {sky130_fd_sc_hd__} $master ""] $x $y [distance $region_centre $x $y] $count [llength $gaps] \
        $pin_cap $wire_cap [expr {$pin_cap + $wire_cap}] $low $high $fast_low $fast_high]
}
foreach row [lsort -real -index 5 $rows] {
    puts $report [format "  %-28s %-24s %-9s %7.1f %7.1f %6.1f %6d %5d %6.1f %6.1f %6.1f %6.3f %6.3f %6.3f %6.3f" {*}$row]
}
close $report

# ----------------------------------------------------------------------------
# Scan report
# ----------------------------------------------------------------------------

set report [open $out/scan.rpt w]
puts $report "Scan chains traced from scan_in through SCD pins, $::env(ODB)"
puts $report [format "Centre: blk_data\[20:0\] centroid (%.1f, %.1f) um; clk_core arrivals late, ss and ff" {*}$region_centre]
puts $report "Positions count from scan_in. Flops that clk_core does not clock have no arrival here."
puts $report ""
puts $report [format "%-6s %7s %12s %14s" chain length "nearest um" "within [expr {int($near_flop_radius)}] um"]
set ranked {}
foreach order $chains chain [lsearch -all $chains *] {
    set flops {}
    set position 0
    foreach flop $order {
        incr position
        lappend flops [list [distance $region_centre {*}[centre $flop]] $position $flop]
    }
    set flops [lsort -real -index 0 $flops]
    set within 0
    foreach flop $flops {
        if {[lindex $flop 0] <= $near_flop_radius} { incr within }
    }
    puts $report [format "%-6d %7d %12.1f %14d" $chain [llength $order] [lindex $flops 0 0] $within]
    lappend ranked [list [lindex $flops 0 0] $chain $flops [llength $order]]
}
foreach entry [lsort -real -index 0 $ranked] {
    lassign $entry nearest chain flops length
    puts $report "\nChain $chain ($length flops), nearest flops"
    puts $report [format "  %6s %8s %-52s %8s %8s %8s %8s  %s" "um" position flop "x" "y" "ss ns" "ff ns" "leaf net"]
    foreach flop [lrange $flops 0 5] {
        lassign $flop gap position inst
        set pin "[plain [$inst getName]]/CLK"
        set net [expr {[dict exists $slow sink $pin] ? [lindex [dict get $slow sink $pin] 5] : "-"}]
        puts $report [format "  %6.1f %8d %-52s %8.1f %8.1f %8s %8s  %s" $gap $position [plain [$inst getName]] \
            {*}[centre $inst] [arrival_text $slow $pin] [arrival_text $fast $pin] $net]
    }
}
close $report

puts "eco_region: reports in $out (setup, clock, scan, space, groups)"
