source [file dirname [info script]]/libraries.tcl

# Both timing corners are loaded, so that the port budgets refer to the
# register that lies nearest the mean clock arrival at SS and FF alike.
define_corners slow fast
read_kit_liberty SS slow
read_kit_liberty FF fast
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The mode comes from SIGNOFF_MODE in the environment, as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -digits 4 $::env(VIEWS_OUTPUT)
