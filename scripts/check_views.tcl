# ----------------------------------------------------------------------------
# check_views.tcl - a hand-off abstract or timing model read back
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set file $::env(VIEW_FILE)
set name [file tail $file]
set faults {}

# ============================================================================
# Abstract
# ============================================================================

# Read against the platform's technology LEF, as the chip reads it
if {[file extension $file] eq ".lef"} {
    read_lef $tech_lef
    read_lef $file
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        error "$name holds no macro $top"
    }
    if {[$master getType] ne "BLOCK"} {
        lappend faults "class [$master getType], not BLOCK"
    }

    set uses {}
    foreach mterm [$master getMTerms] {
        set use [string tolower [$mterm getSigType]]
        dict incr uses $use
        set shapes 0
        foreach mpin [$mterm getMPins] {
            incr shapes [llength [$mpin getGeometry]]
        }
        if {$shapes == 0} {
            lappend faults "pin [$mterm getName] has no shape"
        }
        if {$use in {power ground}} {
            puts [format "  supply %-7s %-6s %d shapes" [$mterm getName] $use $shapes]
        }
    }
    foreach supply [list $power_net $switched_net $ground_net] {
        if {[$master findMTerm $supply] eq "NULL"} {
            lappend faults "no supply pin $supply"
        }
    }

    set blocked {}
    foreach box [$master getObstructions] {
        dict incr blocked [[$box getTechLayer] getName]
    }
    if {![dict size $blocked]} {
        lappend faults "no obstructions"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "  size %.2f x %.2f um, pins by use: %s" \
        [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] $uses]
    puts "  obstructions on [dict keys $blocked]"
}

# ============================================================================
# Timing model
# ============================================================================

# Every symbol and through-bus port needs its arcs: an input its setup and
# hold checks, an output its clock-to-output delay.
set interfaces {
    symbol_in      {sym_in_valid sym_in_type* sym_in_data* sym_in_ready}
    symbol_out     {sym_out_valid sym_out_type* sym_out_data* sym_out_ready}
    through_bus    {tb_in_valid tb_in_data* tb_out_valid tb_out_data*}
    power_control  {pc_iso_en pc_clk_en pc_rst_n}
    resets         {rst_n tx_rst_n}
    scan           {scan_en scan_mode scan_in* scan_out*}
}
set required {symbol_in symbol_out through_bus}

if {[file extension $file] eq ".lib"} {
    read_liberty $file
    set cell [lindex [get_lib_cells -quiet */$top] 0]
    if {$cell eq ""} {
        error "$name holds no cell $top"
    }
    set library [get_name [$cell liberty_library]]

    set roles {}
    foreach arcs [$cell timing_arc_sets] {
        dict lappend roles [get_name [$arcs to]] [$arcs role]
    }
    foreach {interface patterns} $interfaces {
        set counts {ports 0 setup 0 hold 0 clock_to_output 0}
        set missing {}
        foreach pattern $patterns {
            foreach port [get_lib_pins $library/$top/$pattern] {
                if {[$port is_bus]} {
                    continue
                }
                set port_name [get_name $port]
                set found [expr {[dict exists $roles $port_name] ? [dict get $roles $port_name] : {}}]
                dict incr counts ports
                foreach {role key} {setup setup hold hold {Reg Clk to Q} clock_to_output} {
                    if {$role in $found} {
                        dict incr counts $key
                    }
                }
                if {[get_property $port direction] eq "input"} {
                    set ok [expr {"setup" in $found && "hold" in $found}]
                } else {
                    set ok [expr {"Reg Clk to Q" in $found}]
                }
                if {!$ok} {
                    lappend missing $port_name
                }
            }
        }
        set line [format "  %-14s %3d ports: %3d setup, %3d hold, %3d clock to output" $interface \
            {*}[dict values $counts]]
        if {$interface in $required} {
            if {[dict get $counts ports] == 0 || [llength $missing]} {
                lappend faults "$interface: [llength $missing] of [dict get $counts ports] ports without arcs"
                append line ", incomplete on [lrange $missing 0 3]"
                if {[llength $missing] > 4} {
                    append line " and [expr {[llength $missing] - 4}] more"
                }
            }
        }
        puts $line
    }
    puts "  [llength [$cell timing_arc_sets]] arc sets"
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $faults]} {
    puts "FAIL $name: [join $faults {; }]"
    exit 1
}
puts "PASS $name"
