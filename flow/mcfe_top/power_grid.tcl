source $::env(PROJECT_ROOT)/flow/open.tcl

# SUPPLY NETS
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 and M6 straps serve the spine, channels and strips; the
# partitions block those layers. The top's own cells are sparse there, so
# the straps stand 2.5 times the partition's pitch apart, offset so that a
# pair lands in each 8 um outer strip (at 1.08 the east strip had none, and
# its rails were cut off). M7 straps land on the partitions' M6 pins,
# and M8 and M9 carry the supply over the whole die to the bump grid.
# The cut pitches keep pdngen's M6-M7 and M8-M9 via arrays within the
# deck's spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 3.78
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRIDS
# Over each partition only M7 joins its M6 supply pins to the die's M8.
define_pdn_grid -name partitions -macro -cells mcfe_port -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.16
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen

# The cells are not placed yet, so the grid is checked for its own shapes and
# the fixed instances only.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
write_db $::env(OUTPUT_DB)
