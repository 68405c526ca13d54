# Extracted timing of a routed database on the updated kit

source flow/eco_kit.tcl
source flow/eco_common.tcl
set input $::env(ECO_INPUT)
set name $::env(ECO_CHECK)
eco_load $input
eco_extract $build/$name.spef
eco_report "$input, extracted" $build/reports/$name.rpt
