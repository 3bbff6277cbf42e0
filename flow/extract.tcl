# Parasitics of a routed database at each corner, for the ECO

source flow/common.tcl
set database $::env(EXTRACT_DB)
read_db $run/$database
mend_names
set output $run/parasitics/[file rootname $database]
file mkdir $output

# Each corner takes the kit's extraction rules that sign-off uses for it. Extraction drops the router's patches, so
# this session saves nothing but the parasitics.
set corners {ss ff}
if {[info exists ::env(EXTRACT_CORNERS)]} {
    set corners $::env(EXTRACT_CORNERS)
}
set rules_pattern $kit/libs.tech/openlane/rules.openrcx.sky130A.%s.calibre
define_process_corner -ext_model_index 0 X
foreach corner $corners {
    extract_parasitics -ext_model_file [format $rules_pattern [dict get {ss max ff min} $corner]]
    write_spef $output/$corner.spef
}
