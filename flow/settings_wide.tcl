# floorplan
# The core was sized from the first synthesis of the wide RTL, 558,128 um2
# of cells and 1,263,161 um2 of SRAMs at 52% utilization and 1.5:1, and
# stays at that size. The power grid and the placement take the settings of
# the released levels.
set utilization 0.52
set aspect_ratio 1.5
set core_width 2290.56
set core_height 1527.12
set core_margin_x 10.08
set core_margin_y 11.34
set macro_halo 10.0
set south_band 40.0
set bank_gap 20.0
set pin_strip 60.0
