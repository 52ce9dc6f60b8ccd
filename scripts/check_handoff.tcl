set name $::env(DESIGN_NAME)
set faults {}
proc fault {text} {
    global faults
    lappend faults $text
    puts "handoff check: FAIL $text"
}

proc compare {what expected found} {
    set missing [lmap key [dict keys $expected] { expr {[dict exists $found $key] ? [continue] : $key} }]
    set extra [lmap key [dict keys $found] { expr {[dict exists $expected $key] ? [continue] : $key} }]
    set turned {}
    dict for {key direction} $expected {
        if {[dict exists $found $key] && [dict get $found $key] ne $direction} {
            lappend turned "$key [dict get $found $key]"
        }
    }
    if {[llength $missing]} { fault "$what lacks [llength $missing] ports of the netlist: [lrange $missing 0 4]" }
    if {[llength $extra]} { fault "$what has [llength $extra] pins that the netlist lacks: [lrange $extra 0 4]" }
    if {[llength $turned]} { fault "$what turns [llength $turned] pins: [lrange $turned 0 4]" }
    if {![llength $missing] && ![llength $extra] && ![llength $turned]} {
        puts "handoff check: $what has the netlist's [dict size $expected] ports with their directions"
    }
}

# netlist on the kit's cells
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $name
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
puts "handoff check: netlist $::env(CHECK_NETLIST) has [dict size $ports] ports"
if {![dict size $ports]} { fault "netlist has no ports" }

# abstract: the netlist's ports, supplies on TopMetal1, TopMetal2 free for the chip's grid
read_lef $::env(CHECK_LEF)
set master ""
foreach lib [[ord::get_db] getLibs] {
    set candidate [$lib findMaster $name]
    if {$candidate ne "NULL" && [$candidate isBlock]} { set master $candidate }
}
if {$master eq ""} {
    fault "$::env(CHECK_LEF) has no block $name"
} else {
    set pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set use [$mterm getSigType]
        if {$use in {POWER GROUND}} {
            dict set supplies [$mterm getName] $use
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                        fault "supply pin [$mterm getName] has a shape on [[$box getTechLayer] getName]"
                        break
                    }
                }
            }
        } else {
            dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
        }
    }
    compare "abstract $::env(CHECK_LEF)" $ports $pins
    if {$supplies ne [dict create VDD POWER VSS GROUND]} {
        fault "abstract supply pins are {$supplies}, not VDD POWER and VSS GROUND"
    }
    # Metal1 to Metal5 carry the block's signals and are blocked over the whole die, TopMetal1
    # round the supply pins, and TopMetal2 is left to the chip's grid
    set width [$master getWidth]
    set height [$master getHeight]
    set whole {}
    set blocked {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        lappend blocked $layer
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
            lappend whole $layer
        }
    }
    set open [lmap layer {Metal1 Metal2 Metal3 Metal4 Metal5} { expr {$layer in $whole ? [continue] : $layer} }]
    if {[llength $open]} { fault "abstract leaves [join $open] open over the die" }
    if {"TopMetal1" ni $blocked} { fault "abstract has no blockage on TopMetal1" }
    if {"TopMetal2" in $blocked} { fault "abstract blocks TopMetal2, where the chip's grid joins the supply pins" }
    if {![llength $open] && "TopMetal1" in $blocked && "TopMetal2" ni $blocked} {
        puts "handoff check: abstract blocks Metal1 to Metal5 over the die and TopMetal1 round the supplies, and leaves TopMetal2 free"
    }
}

# timing models: one cell of the design's name, the netlist's ports, clk and tck as clocks,
# and the voltage and temperature of the corner that the library name gives
proc operating_point {path} {
    set in [open $path]
    set text [read $in]
    close $in
    set point {}
    foreach key {nom_voltage nom_temperature} {
        if {![regexp "\\m$key\\s*:\\s*(\[-0-9.eE+\]+)" $text -> value]} { return {} }
        lappend point [expr {double($value)}]
    }
    if {![regexp {\mlibrary\s*\(\s*"?([^)" ]+)} $text -> library]} { return {} }
    return [list $library {*}$point]
}

set corners [dict create {*}$::env(CHECK_CORNERS)]
foreach model $::env(CHECK_LIBS) {
    set point [operating_point $model]
    if {![llength $point]} {
        fault "model $model gives no library name, nom_voltage or nom_temperature"
    } else {
        lassign $point library voltage temperature
        set corner [string range $library [string length ${name}_] end]
        if {$library ne "${name}_$corner" || ![dict exists $corners $corner]} {
            fault "model $model is library $library, not ${name}_ with one of the corners [dict keys $corners]"
        } else {
            lassign [operating_point [dict get $corners $corner]] -> kit_voltage kit_temperature
            if {$voltage != $kit_voltage || $temperature != $kit_temperature} {
                fault "model $model is at [format %g $voltage] V and [format %g $temperature] C, not at the $corner corner's [format %g $kit_voltage] V and [format %g $kit_temperature] C"
            }
        }
    }
    set before [lmap cell [get_lib_cells -quiet */$name] { get_full_name $cell }]
    read_liberty $model
    set cell {}
    foreach candidate [get_lib_cells -quiet */$name] {
        if {[get_full_name $candidate] ni $before} { set cell $candidate }
    }
    if {$cell eq ""} {
        fault "$model has no cell $name"
        continue
    }
    # buses come both whole and bit by bit: the bits count
    set pins {}
    set clocks {}
    foreach pin [get_lib_pins -of_objects $cell] {
        dict set pins [get_name $pin] [get_property $pin direction]
        if {[get_property $pin is_clock]} { lappend clocks [get_name $pin] }
    }
    foreach bus [dict keys $pins] {
        if {[llength [dict keys $pins "$bus\\\[*"]]} { dict unset pins $bus }
    }
    compare "model $model" $ports $pins
    if {[lsort $clocks] ne {clk tck}} { fault "$model marks {$clocks} as clocks, not clk and tck" }
}

# parasitics: every driver annotated, but for drivers without a load, which have no wire
set libraries [lmap lib $::env(SLOW_LIB_FILES) { file rootname [file tail $lib] }]
foreach spef $::env(CHECK_SPEFS) {
    set tag [file rootname [file tail $spef]]
    read_spef -name $tag $spef
    define_scene $tag -liberty $libraries -spef $tag
    with_output_to_variable report [list report_parasitic_annotation -name $tag -report_unannotated]
    if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
        fault "no annotation report for $spef"
        continue
    }
    set loaded {}
    foreach line [split $report \n] {
        set pin [string trim $line]
        if {$pin eq "" || [string match Found* $pin]} continue
        if {[llength [get_pins -quiet $pin]]} {
            set net [get_nets -of_objects [get_pins $pin]]
        } else {
            set net [get_nets -quiet $pin]
        }
        if {![llength $net]} {
            fault "$spef: no net for the unannotated driver $pin"
            continue
        }
        if {[llength [get_pins -of_objects $net -filter "direction == input"]] ||
            [llength [get_ports -of_objects $net -filter "direction == output"]]} {
            lappend loaded $pin
        }
    }
    if {[llength $loaded]} {
        fault "$spef leaves [llength $loaded] loaded drivers without parasitics: [lrange $loaded 0 4]"
    } else {
        puts "handoff check: $spef annotates every loaded driver ($count drivers without a load)"
    }
}

# constraints: each file in a mode of its own, with the clocks of that mode
foreach sdc $::env(CHECK_SDCS) {
    set mode [file rootname [file tail $sdc]]
    read_sdc -mode $mode $sdc
    set_mode $mode
    set clk_period [expr {[string match *.shift.* $sdc] ? 40.0 : $::env(CLK_PERIOD)}]
    foreach {clock period} [list clk $clk_period tck 50.0] {
        set found [get_clocks -quiet $clock]
        if {![llength $found]} {
            fault "$sdc defines no clock $clock"
        } elseif {abs([get_property $found period] - $period) > 1e-3} {
            fault "$sdc gives $clock a period of [get_property $found period] ns, not $period"
        }
    }
    puts "handoff check: $sdc read in mode $mode"
}

# clock reference files: one a corner, clk and tck each with its reference register inside
# the range of its sinks, and that range equal to the model's insertion at zero slew
proc model_insertion {model clock} {
    set in [open $model]
    set text [read $in]
    close $in
    if {![regexp -indices [format {pin\s*\(\s*"?%s"?\s*\)} $clock] $text found]} { return {} }
    set start [lindex $found 1]
    set end end
    if {[regexp -indices -start $start {\mpin\s*\(} $text next]} { set end [lindex $next 0] }
    set group [string range $text $start $end]
    set range {}
    foreach kind {min max} {
        if {![regexp [format {%s_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.eE+]+)} $kind] $group -> value]} {
            return {}
        }
        lappend range $value
    }
    return $range
}

set models {}
foreach model $::env(CHECK_LIBS) {
    set point [operating_point $model]
    if {[llength $point]} { dict set models [string range [lindex $point 0] [string length ${name}_] end] $model }
}
set columns {corner clock reference_ns mean_ns earliest_ns latest_ns reference_pin}
set references {}
foreach path $::env(CHECK_CLOCKS) {
    set corner [lindex [split [file tail $path] .] end-1]
    if {![file exists $path]} {
        fault "clock file $path is missing"
        continue
    }
    set in [open $path]
    set lines [split [string trim [read $in]] \n]
    close $in
    if {[regexp -all -inline {\S+} [lindex $lines 0]] ne $columns} {
        fault "clock file $path does not start with the columns {$columns}"
        continue
    }
    set rows {}
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [regexp -all -inline {\S+} $line]
        lassign $fields row_corner clock reference mean earliest latest pin
        if {[llength $fields] != 7 || $row_corner ne $corner || $clock ni {clk tck} ||
            ![string is double -strict $reference] || ![string is double -strict $mean] ||
            ![string is double -strict $earliest] || ![string is double -strict $latest]} {
            fault "clock file $path line $number is not a row of the $corner corner: $line"
            continue
        }
        dict set rows $clock [list $reference $mean $earliest $latest]
        dict set references $corner $clock $pin
        if {$reference < $earliest || $reference > $latest || $mean < $earliest || $mean > $latest} {
            fault "clock file $path puts the $clock reference at $reference ns and the mean at $mean ns, outside its sinks ($earliest to $latest ns)"
        }
        if {![dict exists $models $corner]} {
            fault "clock file $path has no model of the $corner corner to compare with"
            continue
        }
        set insertion [model_insertion [dict get $models $corner] $clock]
        if {![llength $insertion]} {
            fault "model [dict get $models $corner] gives no clock insertion on $clock"
        } elseif {abs([lindex $insertion 0] - $earliest) > 0.0015 || abs([lindex $insertion 1] - $latest) > 0.0015} {
            fault "clock file $path gives $clock sinks from $earliest to $latest ns, the model [join $insertion { to }] ns"
        }
    }
    foreach clock {clk tck} {
        if {![dict exists $rows $clock]} { fault "clock file $path has no row for $clock" }
    }
    if {[dict size $rows] == 2} {
        puts "handoff check: $path gives the reference of clk at [lindex [dict get $rows clk] 0] ns and of tck at [lindex [dict get $rows tck] 0] ns"
    }
}

# the constraints count every port delay from the register that the clock file of their
# corner names
foreach sdc $::env(CHECK_SDCS) {
    set corner [lindex [split [file tail $sdc] .] end-1]
    if {![dict exists $references $corner]} {
        fault "$sdc names no corner of the clock files"
        continue
    }
    set in [open $sdc]
    set lines [split [read $in] \n]
    close $in
    set before [llength $faults]
    set counted {}
    foreach line $lines {
        if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\]} $line -> - clock]} continue
        if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} { set pin none }
        dict set counted $clock $pin 1
    }
    foreach clock {clk tck} {
        if {![dict exists $references $corner $clock]} continue
        set expected [dict get $references $corner $clock]
        if {![dict exists $counted $clock]} {
            fault "$sdc has no port delay on $clock"
        } elseif {[dict keys [dict get $counted $clock]] ne [list $expected]} {
            fault "$sdc counts the port delays of $clock from {[dict keys [dict get $counted $clock]]}, not from the $corner clock file's reference $expected"
        }
    }
    if {[llength $faults] == $before} {
        puts "handoff check: $sdc counts its port delays from the $corner clock file's references"
    }
}

if {[llength $faults]} {
    puts "handoff check: FAIL, [llength $faults] faults"
    exit 1
}
puts "handoff check: PASS"
