s/pin("map_last")/pin("map_end")/
