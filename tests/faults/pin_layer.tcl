# Descriptor pin on a wrong layer

source flow/settings.tcl
source flow/lib.tcl

set database $::env(FAULT_DATABASE)
read_db $database

# move the shapes of one notch pin from its layer to M7
set port [[block] findBTerm {desc_data[0]}]
set layer [[[ord::get_db] getTech] findLayer M7]
foreach pin [$port getBPins] {
  set boxes [lmap box [$pin getBoxes] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  foreach box [$pin getBoxes] {
    odb::dbBox_destroy $box
  }
  foreach box $boxes {
    odb::dbBox_create $pin $layer {*}$box
  }
}
puts "fault: desc_data\[0\] moved to M7"
write_db $database
