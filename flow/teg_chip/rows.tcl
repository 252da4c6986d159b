# ROWS
# Rows stop 2 um short of every macro's sides. The partitions draw NWell 0.16 um inside
# their outline, and a top row that ran up to the outline left 1.76 um of PWell between
# the two NWells, against the kit's 1.8 um (NW.b1).
cut_rows -halo_width_x 2.0
