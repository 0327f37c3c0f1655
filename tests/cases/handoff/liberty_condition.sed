s/^\(  nom_temperature *: *\)[0-9.]*;/\1100.0;/
