/^\*NAME_MAP$/,/^$/ s/^\(\*2 .*\)$/\1_renamed/
