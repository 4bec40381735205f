# ==============================================================================
# route.tcl : layers and clock trunk rule for global routing
# ==============================================================================

# Tie cells keep their padding through the repairs of this stage.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ------------------------------------------------------------------------------
# Scan enable trees
# ------------------------------------------------------------------------------
# The repairs of this stage run on global routes, and nets under case
# analysis get none. scan_en and test_mode are released for the stage, so
# that their trees are held to the slew limit like other nets.
unset_case_analysis [get_ports {scan_en test_mode}]

# ------------------------------------------------------------------------------
# Layer capacity
# ------------------------------------------------------------------------------
# Every net that crosses the SRAM strip turns into a channel between the
# macros at its mouth and runs north-south inside it, so capacity there
# decides the route. Only met1 keeps the stock share back for pin access.
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.00
set_global_routing_layer_adjustment met3 0.00
set_global_routing_layer_adjustment met4 0.00

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Clock trunks
# ------------------------------------------------------------------------------
# A trunk net is a clock net reached from the port through buffers,
# inverters and clock gates, which drives no flop and no SRAM. Gate copies
# stand at the tap level, so the nets from them to their leaf buffers are
# trunk nets too.
# The rule doubles the width and keeps the default spacing. With doubled
# spacing the wire no longer fits between the via stacks that join the met1
# rails to each met4 strap every row, and the router narrowed it there.
create_ndr -name clock_trunk -width {met3:met4 *2}

set block [ord::get_db_block]
set trunk_nets {}
set pending {}
foreach clock_port {clk_core clk_reg clk_link} {
    lappend pending [[$block findBTerm $clock_port] getNet]
}

while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set trunk 1
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set cell   [lindex [get_lib_cells -quiet */[$master getName]] 0]
        if {[$master isBlock] || $cell eq ""} {
            set trunk 0
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter] \
                  || [string match *lclkp* [$master getName]]} {
            foreach out [$inst getITerms] {
                if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            }
        } else {
            set trunk 0
        }
    }
    if {$trunk} {
        lappend trunk_nets $net
    }
}

foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Clock trunks: [llength $trunk_nets] nets get rule clock_trunk"

# The clock layer range binds only nets that reach no clock pin, and the
# taps drive the clock gates, so the router is given the trunk nets' layers
# by name where it can take them.
if {[info exists ::env(TRUNK_LAYERS_TCL)]} {
    source $::env(TRUNK_LAYERS_TCL)
}
