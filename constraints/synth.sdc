# Fowey-ASU: additions for synthesis alone, read after func.sdc

# The reset synchronizer's test bypass is one kit cell, rst = test_mode & ~rst_n | ~test_mode & ~second_stage.
# In function mode test_mode is held at 0 by case analysis, so rst_n cannot change rst through the cell's A2 pin,
# and the timers of layout and sign-off block that arc by the constant on A1.
# Synthesis applies case analysis only at the pin it names and does not carry the constant through a kit cell,
# so it timed rst_n through A2 into every reset register and relaxed the whole clock for that path alone.
# The path through A2 is false in function mode by the cell's function and the case analysis above; shift
# mode, where test_mode is 1, is timed by shift.sdc in layout and sign-off.
set_false_path -from [get_ports rst_n] -through [get_pins u_core_reset_sync.u_bypass/A2]
