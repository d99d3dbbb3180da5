# slang passes the partition's local parameters and genvars to its black-box instances as
# overrides, which the netlist readers of the later stages reject
setparam -unset COUNT_WIDTH -unset r -unset layer t:roi_sector
