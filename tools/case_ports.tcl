# Repair of the nets of ports that the SDC holds constant (scan_en and
# test_mode in the functional mode). The router's repair leaves such nets
# with all their loads unless told to take them.
repair_design -case_ports -slew_margin $::env(SLEW_MARGIN)
