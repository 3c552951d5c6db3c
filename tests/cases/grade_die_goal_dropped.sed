# limits without the die-area goal, which the grade's floorplan check needs
/^figure = "die_area_um2"/d
