source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/$level/settings.tcl

# WELL TAPS
# A tap every 24 um along each well keeps every cell well inside the kit's
# 30 um, rows beside the macros included, since each row segment ends in one.
tapcell -distance 24 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo
global_connect
write_db $::env(OUTPUT_DB)
