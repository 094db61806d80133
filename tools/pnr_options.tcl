# laypnr options beyond OpenROAD's, which the layout scripts pick up when laypnr runs them

# laypnr's tree builder spends skew on timing unless a limit bounds it.
set cts_options [list -max_skew $clock_max_skew]
