# TAPS
# Sign-off wants every cell within 30 um of a tap, so taps stand 25 um apart
# in each row. Rows beside a macro that are shorter than 14 um would get no
# tap, so they are dropped.
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width 14
