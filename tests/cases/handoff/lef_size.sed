/^MACRO lde_strip$/,/^END lde_strip$/ s/^\(  SIZE [0-9.]*\) BY [0-9.]* ;$/\1 BY 100.08 ;/
