# Register clones merged back

source flow/settings.tcl
source flow/lib.tcl

set database $::env(FAULT_DATABASE)
read_db $database

# move every load of one register's clones back onto the register
set merged {}
foreach clone [[block] getInsts] {
  if {![regexp {^(.*)_clone[0-9]+$} [$clone getName] -> original]} continue
  set register [[block] findInst $original]
  if {$register eq "NULL" || ($merged ne "" && $merged ne $original)} continue
  set target [output_net $register]
  set source [output_net $clone]
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $target
    }
  }
  set merged $original
}
if {$merged eq ""} {
  error "merge clones: no cloned register found"
}
puts "fault: clones of $merged merged back, [logical_loads [output_net [[block] findInst $merged]]] loads"
write_db $database
