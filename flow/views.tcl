set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
set final $::env(RESULTS_DIR)/final

# LIBRARIES
# One corner a session, because with several loaded the fast view takes the slow clock-to-output.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}

# DESIGN
read_db $final.odb
read_sdc ${final}_views.sdc
read_spef ${final}_$corner.spef

# TIMING VIEW
write_timing_model -library_name [[ord::get_db_block] getName]_$corner ${final}_$corner.lib
