source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/$level/settings.tcl

# ROWS AT THE MACROS
# The rails follow the rows, so the rows are cut back to each macro's halo
# before the grid is built. Otherwise the M1 and M2 rails run through the
# macros, whose obstructions cover those layers.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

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
#
# M8 and M9 count 0.4 ohm a square at sign-off, and with 1.6 um pairs every
# 25 um the drop to the partitions reached 2.22% of VDD (run 12, limit 2%).
# The pairs now stand every 12.5 um at 1.8 um (the layers allow 2.0, and at
# 1.805 a via needs two cuts), with the strap centres where they were, so
# that every bump still lands on a strap of its net.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 3.78
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.4 -pitch 12.5 -offset 4.9
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.4 -pitch 12.5 -offset 4.9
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
