# ==============================================================================
# extract.tcl : parasitics of the routed block at one corner
# ==============================================================================

# The final DEF is read with the LEF views, because the sign-off's extractor
# cannot read the router's database.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# ------------------------------------------------------------------------------
# Cut resistance
# ------------------------------------------------------------------------------
# The technology LEF gives the cut layers no resistance, and the extraction
# rules hold wires only, so each via gets the typical contact resistance of
# the kit's Magic technology file (its first extraction style), in ohms.
set cut_ohms {
    mcon  9.3
    via   4.5
    via2  3.41
    via3  3.41
    via4  0.38
}
set tech [ord::get_db_tech]
dict for {layer ohms} $cut_ohms {
    [$tech findLayer $layer] setResistance $ohms
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF)
