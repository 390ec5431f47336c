# Fowey-ASU 1.1 GHz speed grade flow settings
