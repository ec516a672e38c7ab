# Extraction for an ECO's closing pass, in a session of its own
# Usage: ECO_EXTRACT_ODB=db.odb ECO_EXTRACT_SPEF=db.spef RCX_RULES=rules
#   openroad -no_init -exit flow/eco_extract.tcl
# OpenRCX rewrites every net's wire of the database that it extracts: on
# run clean7's final partition, extract_parasitics took the wires from
# 2,197,708 shapes to 401,363 and changed 54,106 nets. A database written
# after it failed sign-off's routing, DRC and LVS checks (run clean8: 2,731
# corner-spacing markers on M3, 15,444 V1 enclosures, 6 wires missing from
# the GDS). The closing passes therefore extract a written copy here and
# read only the SPEF back.
read_db $::env(ECO_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
if {![file exists $::env(ECO_EXTRACT_SPEF)] || [file size $::env(ECO_EXTRACT_SPEF)] == 0} {
  utl::error FLW 976 "no SPEF written for $::env(ECO_EXTRACT_ODB)"
}
