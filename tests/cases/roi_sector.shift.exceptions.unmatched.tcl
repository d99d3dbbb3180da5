# A bad partition exception for the flat timing check (CHECK_SECTOR_EXCEPTIONS), which must fail on it. It names a
# close record buffer that the partition does not have, so it matches no pin in any instance.
set_false_path -hold -to [get_pins u_close_c?g_read_sync*.u_sync?stage*/D]
