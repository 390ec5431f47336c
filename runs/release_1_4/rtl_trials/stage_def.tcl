# Trial of the rtl item: write a layout stage's database as DEF, with net names set apart from instance names as the
# clock tree stage does, so that a netlist reader takes it. TRIAL_ODB names the database, TRIAL_DEF the output.
source flow/settings.tcl
source flow/lib.tcl
read_db $::env(TRIAL_ODB)
puts "renamed [separate_net_names]"
write_def $::env(TRIAL_DEF)
