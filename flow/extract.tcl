source [file dirname [info script]]/config.tcl

foreach lef $lef_files { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# the first Liberty sets the units of the layer RC, whose via resistances the extraction takes
read_liberty [lindex $liberty_files 0]
source $::env(RC_SETUP)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(EXTRACT_SPEF)
