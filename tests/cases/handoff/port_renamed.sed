s/^  PIN map_last$/  PIN map_end/
s/^  END map_last$/  END map_end/
s/pin("map_last")/pin("map_end")/
