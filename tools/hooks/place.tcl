# the srams take nine tenths of a partition's core and the partitions most of the top's, so cells are cheap
# and repair may spend area for period. at the default price repair stopped with ends still missed
set_opt_config -area_per_period 10
