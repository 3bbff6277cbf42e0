# Parasitics of the routed block at each corner, for the ECO

source flow/common.tcl
read_db $run/$::env(EXTRACT_DB)
file mkdir $run/parasitics

# Each corner takes the kit's extraction rules that sign-off uses for it. Extraction drops the router's patches, so
# this session saves nothing but the parasitics.
set rules_pattern $kit/libs.tech/openlane/rules.openrcx.sky130A.%s.calibre
define_process_corner -ext_model_index 0 X
foreach {corner rules} {ss max ff min} {
    extract_parasitics -ext_model_file [format $rules_pattern $rules]
    write_spef $run/parasitics/$corner.spef
}
