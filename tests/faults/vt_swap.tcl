# LVT logic swapped for SLVT

source flow/settings.tcl
source flow/lib.tcl

set database $::env(FAULT_DATABASE)
read_db $database
source scripts/check_vt_fault.tcl
write_db $database
