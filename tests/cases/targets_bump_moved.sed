# the first VDD feed point moved to the south edge of the die
2s/ [0-9.]*$/ 0.000/
