# ROWS
# Rows stop short of every macro's sides. The partitions draw NWell 0.16 um inside their
# outline, and the kit wants 1.8 um of PWell between unrelated NWells (NW.b1). A halo of
# 2.0 um still left a west-column row ending 1.6 um from the outline, on the site grid,
# and 1.76 um of PWell. A halo of 2.5 um leaves 2.24 um.
cut_rows -halo_width_x 2.5
