# 150 fF on the first scan-enable leaf, far over what a BUFx4 drives within
# the transition limit.
set_load 150 [get_nets scan_en_leaf0_net]
