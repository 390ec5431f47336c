# Fowey-ASU 1.1 GHz speed grade flow settings

# hand-off views
set view_library fowey_asu_1100
