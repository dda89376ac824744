# GDS of the final layout: the cells' own layouts merged under the routed design

read_db $::env(FINAL_ODB)

# The SRAM macros ship an abstract only
write_gds -tech $::env(GDS_TECH) -cells $::env(CELL_GDS) -allow_empty {fakeram.*} $::env(GDS_FILE)
