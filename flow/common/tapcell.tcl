# the distance is kept well inside the 30 um rule, because the steps that
# the command works out from it grow where rows are cut. Row pieces under
# 14 um get no tap, so they are dropped before a cell can land there.
set tap_master [lindex [split $::env(TAP_CELL_NAME)] 0]
tapcell -distance 20 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 14
