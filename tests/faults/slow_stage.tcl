# Lane stage 3 slowed down

source flow/settings.tcl
source flow/lib.tcl

set database $::env(FAULT_DATABASE)
read_db $database
read_libraries
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(FAULT_SPEF)

# endpoints of stage 3 in every lane
set pattern [dict get $lane_stages stage3]
set endpoints {}
foreach pin [all_registers -data_pins] {
  if {[string match $pattern/D [get_full_name $pin]]} {
    lappend endpoints $pin
  }
}
puts "fault: [llength $endpoints] stage 3 endpoints"

# swap each gate on the 50 worst paths into stage 3 for the smallest cell of its function
set swapped 0
foreach path [find_timing_paths -to $endpoints -path_delay max -group_path_count 50 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
    set name [[$inst getMaster] getName]
    if {![regexp {^([A-Z0-9a-z]+?)x[0-9p]+f?_ASAP7_75t_(L|SL)$} $name -> function]} continue
    set smallest ""
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {![regexp "^${function}x\[0-9p\]+f?_ASAP7_75t_L\$" [$master getName]]} continue
        if {$smallest eq "" || [$master getWidth] < [$smallest getWidth]} {
          set smallest $master
        }
      }
    }
    if {$smallest ne "" && [$smallest getName] ne $name} {
      $inst setDoNotTouch 0
      $inst swapMaster $smallest
      incr swapped
    }
  }
}
if {!$swapped} {
  error "slow stage: no gate swapped"
}
puts "fault: $swapped gates on stage 3 paths swapped for the smallest LVT cell"
write_db $database
