# ==============================================================================
# shift_power.tcl : scan shift power and static IR drop
# ==============================================================================

set out_dir $::env(OUT)
file mkdir $out_dir

# A missing input fails before the database is read.
set vcd $::env(VCD)
if {![file isfile $vcd]} {
    puts "FAIL no activity file $vcd"
    exit 1
}
foreach input {ODB SPEF SDC SOURCES LIMITS} {
    if {![file isfile $::env($input)]} {
        puts "FAIL no file $::env($input) ($input)"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Design at the power corner
# ------------------------------------------------------------------------------
set corner_name $::env(CORNER)
set kit $::env(KIT_DIR)
set lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

read_liberty $lib/sky130_fd_sc_hd__$corner_name.lib
read_liberty $kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_liberty $kit/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_db $::env(ODB)

set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
read_spef $::env(SPEF)

set corner [sta::cmd_corner]
set shift_period [get_property [get_clocks clk_core] period]

# ------------------------------------------------------------------------------
# Activity of the scan shift simulation
# ------------------------------------------------------------------------------
# The dump must run the core clock at the shift period, which is read from
# two rising edges of clk_core after the dump starts.
set scope {mle_scan_tb dut}
set stream [open $vcd]
set header ""
while {[gets $stream line] >= 0} {
    append header $line \n
    if {[string match {*$enddefinitions*} $line]} {
        break
    }
}
set unit_ps [dict create s 1e12 ms 1e9 us 1e6 ns 1e3 ps 1 fs 1e-3]
if {![regexp {\$timescale\s+(\d+)\s*([munpf]?s)} $header match step unit]} {
    puts "FAIL no timescale in [file tail $vcd]"
    exit 1
}
set step_ns [expr {$step * [dict get $unit_ps $unit] / 1e3}]

set path {}
set clock_id ""
foreach line [split $header \n] {
    if {[regexp {^\s*\$scope\s+\S+\s+(\S+)} $line match name]} {
        lappend path $name
    } elseif {[regexp {^\s*\$upscope} $line]} {
        set path [lrange $path 0 end-1]
    } elseif {$path eq $scope && [regexp {^\s*\$var\s+\S+\s+1\s+(\S+)\s+clk_core\s} $line match id]} {
        set clock_id $id
    }
}
if {$clock_id eq ""} {
    puts "FAIL no clk_core in the scope [join $scope /] of [file tail $vcd]"
    exit 1
}

set time 0
set start ""
set level x
set rises {}
while {[llength $rises] < 2 && [gets $stream line] >= 0} {
    if {[string index $line 0] eq "#"} {
        set time [string range $line 1 end]
        if {$start eq ""} {
            set start $time
        }
    } elseif {[string range $line 1 end] eq $clock_id} {
        set value [string index $line 0]
        if {$value eq "1" && $level eq "0"} {
            lappend rises $time
        }
        set level $value
    }
}
close $stream
set dump_period [expr {[llength $rises] == 2 ? ([lindex $rises 1] - [lindex $rises 0]) * $step_ns : 0.0}]
if {abs($dump_period - $shift_period) > 0.01 * $shift_period} {
    puts [format "FAIL the dump runs clk_core at %.2f ns, the shift constraints at %.2f ns" \
              $dump_period $shift_period]
    exit 1
}

# The reader counts from time zero unless told where the dump starts.
read_vcd -scope [join $scope /] -nets -begin_time $start $vcd

# Every connected pin of a Liberty cell counts, as in the sign-off's power
# check. Clock pins keep the activity of the constraints' clocks, which the
# dump was held to above, and any other pin without an activity from the
# dump is a miss.
set pin_count 0
set clock_pins 0
set missed {}
foreach inst [get_cells *] {
    if {[get_property $inst is_hierarchical]} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_nets -quiet -of_objects $pin] eq ""} {
            continue
        }
        set direction [get_property $pin direction]
        if {$direction eq "internal" || [regexp {^(VPWR|VGND|VPB|VNB|vccd1|vssd1)$} [get_property $pin lib_pin_name]]} {
            continue
        }
        incr pin_count
        set origin [lindex [get_property $pin activity] 2]
        if {$origin eq "clock"} {
            incr clock_pins
        } elseif {$origin ne "vcd"} {
            lappend missed [get_full_name $pin]
        }
    }
}
set annotated_pct [expr {$pin_count > 0 ? 100.0 * ($pin_count - [llength $missed]) / $pin_count : 0.0}]
set stream [open $out_dir/unannotated.txt w]
puts $stream [join $missed \n]
close $stream

set annotated_limit 95.0
if {$annotated_pct < $annotated_limit} {
    puts [format "FAIL %.1f %% of %d pins have activity from %s, %.0f %% needed" \
              $annotated_pct $pin_count [file tail $vcd] $annotated_limit]
    exit 1
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# A gate is open when its test enable is held high and its output switches
# with its clock input.
set gate_count 0
set closed {}
foreach inst [get_cells -filter "ref_name =~ *sdlclkp*" *] {
    incr gate_count
    set name [get_full_name $inst]
    set clock_in [lindex [get_property [get_pins $name/CLK] activity] 0]
    set clock_out [lindex [get_property [get_pins $name/GCLK] activity] 0]
    set test_duty [lindex [get_property [get_pins $name/SCE] activity] 1]
    if {$clock_out < 0.99 * $clock_in || $test_duty < 0.99} {
        lappend closed $name
    }
}
if {$gate_count == 0} {
    puts "FAIL no clock gate in the design"
    exit 1
}
if {[llength $closed] > 0} {
    puts "FAIL [llength $closed] of $gate_count clock gates are closed in the dump, first [lindex $closed 0]"
    exit 1
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# Each SRAM gets the same fixed power on top of its Liberty figure as in the
# sign-off's power check.
set stream [open $::env(LIMITS)]
set limits [read $stream]
close $stream
foreach {match cell mw} [regexp -all -inline {macro_mw\.(\S+)\s*=\s*([0-9.]+)} $limits] {
    set macro_mw($cell) $mw
}
if {![regexp {ir_drop_pct\s*=\s*([0-9.]+)} $limits match drop_limit]} {
    puts "FAIL no ir_drop_pct in [file tail $::env(LIMITS)]"
    exit 1
}

# As in the sign-off's power check, a cell belongs to the clock network when
# a clock reaches its output.
set network {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0} {
        dict set network [get_full_name [get_cells -of_objects $pin]] 1
    }
}

foreach group {clock sequential combinational physical macro added} {
    set sums($group) {0 0.0 0.0 0.0 0.0}
}
set macro_power {}
foreach inst [get_cells *] {
    if {[get_property $inst is_hierarchical]} {
        continue
    }
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    set lib_cell [get_lib_cells -quiet */$cell]
    lassign [sta::instance_power $inst $corner] internal switching leakage total

    if {[info exists macro_mw($cell)]} {
        set group macro
        dict set macro_power $name [expr {$total + $macro_mw($cell) * 1e-3}]
        lassign $sums(added) count
        set sums(added) [list [expr {$count + 1}] 0.0 0.0 0.0 \
                             [expr {[lindex $sums(added) 4] + $macro_mw($cell)}]]
    } elseif {[dict exists $network $name]} {
        set group clock
    } elseif {[llength [get_pins -quiet -of_objects $inst]] == 0} {
        set group physical
    } elseif {$lib_cell ne "" && [get_property $lib_cell is_sequential]} {
        set group sequential
    } else {
        set group combinational
    }
    set row {}
    foreach value [list 1 $internal $switching $leakage $total] sum $sums($group) scale {1 1e3 1e3 1e3 1e3} {
        lappend row [expr {$sum + $value * $scale}]
    }
    set sums($group) $row
}

set total_mw 0.0
foreach group [array names sums] {
    set total_mw [expr {$total_mw + [lindex $sums($group) 4]}]
}
report_power > $out_dir/report_power.txt

# ------------------------------------------------------------------------------
# Static IR drop
# ------------------------------------------------------------------------------
# The database's cut resistances are not the kit's (via4 reads 0.006 ohm
# against 0.38), so every layer gets the kit's figure, in ohms per square or
# per cut, as in the sign-off's drop check.
set layer_ohms {
    li1   12.2    mcon  9.3
    met1  0.125   via   4.5
    met2  0.125   via2  3.41
    met3  0.047   via3  3.41
    met4  0.047   via4  0.38
    met5  0.0285
}
set tech [ord::get_db_tech]
foreach {layer ohms} $layer_ohms {
    [$tech findLayer $layer] setResistance $ohms
}

regexp {(\d)v(\d\d)$} $corner_name match volts_whole volts_fraction
set supply "$volts_whole.$volts_fraction"
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

dict for {name watts} $macro_power {
    set_pdnsim_inst_power -inst $name -power $watts
}

# The feed points are the sign-off's power sources, the met5 strap ends,
# each a square of the strap width on the grid's top layer.
set stream [open $::env(SOURCES)]
set source_text [read $stream]
close $stream
set strap_width 1.6

set drops {}
foreach net {VDD VSS} {
    if {![regexp "\n$net = \\\[(.*?)\n\\\]" $source_text match points]} {
        puts "FAIL no power sources for $net in [file tail $::env(SOURCES)]"
        exit 1
    }
    set net_volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set source_file $out_dir/$net.vsrc
    set stream [open $source_file w]
    set source_count 0
    foreach {match layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $points] {
        puts $stream "$x, $y, $strap_width, $net_volts"
        incr source_count
    }
    close $stream

    analyze_power_grid -net $net -vsrc $source_file -corner $corner \
        -voltage_file $out_dir/$net.voltage.csv -error_file $out_dir/$net.errors.txt

    # Worst drop over every instance pin of the net
    set stream [open $out_dir/$net.voltage.csv]
    gets $stream
    set worst 0.0
    set worst_at ""
    set worst_cell 0.0
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        set drop [expr {abs($net_volts - $volts)}]
        if {$drop > $worst} {
            set worst $drop
            set worst_at "[string map {\\ {}} $inst] ($x, $y)"
        }
        if {$drop > $worst_cell && ![dict exists $macro_power [string map {\\ {}} $inst]]} {
            set worst_cell $drop
        }
    }
    close $stream
    if {$worst_at eq ""} {
        puts "FAIL no pin voltages for $net"
        exit 1
    }
    lappend drops $net $source_count $worst $worst_cell $worst_at
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set labels {
    clock         "Clock network"
    sequential    "Registers"
    combinational "Logic"
    physical      "Fill and taps"
    macro         "SRAMs, Liberty"
    added         "SRAMs, fixed"
}

set out [open $out_dir/shift_power.txt w]
puts $out "Scan shift power and static IR drop of [file tail $::env(ODB)] at $corner_name (estimate)"
puts $out ""
puts $out [format "Activity     %s from %.0f ns, %.2f %% of %d pins (%d clock pins), clk_core at %.1f ns" \
               [file tail $vcd] [expr {$start * $step_ns}] $annotated_pct $pin_count $clock_pins $dump_period]
puts $out "Clock gates  $gate_count of $gate_count open, test_mode high at each"
puts $out "Parasitics   [file tail $::env(SPEF)]"
puts $out ""
set rule "==============  ======  ===========  ============  ==========  ========"
puts $out $rule
puts $out [format "%-14s  %6s  %11s  %12s  %10s  %8s" Group Cells "Internal mW" "Switching mW" "Leakage mW" "Total mW"]
puts $out $rule
foreach {group label} $labels {
    lassign $sums($group) count internal switching leakage total
    puts $out [format "%-14s  %6d  %11.2f  %12.2f  %10.3f  %8.2f" $label $count $internal $switching $leakage $total]
}
puts $out $rule
puts $out [format "%-14s  %6s  %11s  %12s  %10s  %8.2f" Total "" "" "" "" $total_mw]
puts $out ""

set failed 0
set rule "====  =======  =======  ======  =======  ======  ==============  ===================================="
puts $out $rule
puts $out [format "%-4s  %7s  %7s  %6s  %7s  %6s  %14s  %s" Net Sources "Drop mV" "Drop %" "Limit %" Result \
               "Cells' drop mV" "Worst pin (um)"]
puts $out $rule
foreach {net source_count worst worst_cell worst_at} $drops {
    set percent [expr {100.0 * $worst / $supply}]
    set result [expr {$percent <= $drop_limit ? "within" : "over"}]
    if {$result eq "over"} {
        set failed 1
    }
    puts $out [format "%-4s  %7d  %7.2f  %6.3f  %7.1f  %6s  %14.2f  %s" $net $source_count [expr {$worst * 1e3}] \
                   $percent $drop_limit $result [expr {$worst_cell * 1e3}] $worst_at]
}
puts $out $rule
close $out

puts [format "shift_power %.2f mW, clock network %.2f mW" $total_mw [lindex $sums(clock) 4]]
if {$failed} {
    puts "FAIL static IR drop over the limit of $drop_limit %"
    exit 1
}
