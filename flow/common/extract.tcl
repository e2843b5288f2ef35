# Parasitics of a routed database, for a timing ECO, in a session of its own: extraction drops the
# router's patches from the database that it reads, so that database is not saved afterwards.
# EXTRACT_FROM names the database; the SPEF files take its name.

source flow/common/stage.tcl
open_stage $::env(EXTRACT_FROM).odb
extract_corners $::env(EXTRACT_FROM)
