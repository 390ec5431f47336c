# Leakage power of the final layout at SS and TT

source flow/settings.tcl
source flow/lib.tcl

set database $::env(CHECK_DATABASE)
puts "leakage: reading $database"
set corners {ss tt}
open_corners [file rootname [file tail $database]] $corners [file dirname $database]

# Leakage needs no activity, so the total of each corner's report is read as it stands.
foreach corner $corners {
  with_output_to_variable report {report_power -corner $corner}
  set found 0
  foreach line [split $report "\n"] {
    if {[regexp {^\s*Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
      puts [format "leakage: %s %.3f mW" $corner [expr {$leakage * 1e3}]]
      set found 1
      break
    }
  }
  if {!$found} {
    puts $report
    puts "leakage: FAIL no Total line in the power report at $corner"
    exit 1
  }
}
