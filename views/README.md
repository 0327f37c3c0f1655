# Hand-off views

The files in this folder are generated and are not edited by hand. They are
the abstract, one Liberty view for each corner (`ss`, `ff`, `tt`) and the
SDC of each mode (`func`, `shift`) of `lde_strip` and of `clackamas_lde`, as
the block hands them off.

`make renew-views` generates them by copying them from the build, where the
targets `strip-views`, `strip-sdc`, `top-views` and `top-sdc` write them into
`build/lde_strip/` and `build/clackamas_lde/`. A release run renews them
together with the sign-off record, and both are committed. Every sign-off run
compares the views that it rebuilds with these (its rebuilt check), so a
change to a hand-off view fails that check until the views are renewed.

The GDS, netlists and SPEF files are handed off from the build only
(`make handoff`).
