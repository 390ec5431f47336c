# Fowey-ASU three-lane derivative flow settings

# floorplan
# Keep the derivative's outline frozen at its RTL freeze, in the two-lane outline's aspect ratio, because the top plans
# around it. The rows, macro columns, pins and power grid follow from these figures as in the two-lane block.
set die_width 202.824
set die_height 186.84
set notch_x 135.216
set notch_y 93.42

# hand-off views
# Name the timing views' libraries after the derivative, because every configuration's views hold the cell fowey_asu.
set view_library fowey_asu_3lane
