# floorplan
# The core was sized at RTL freeze from the synthesized cell area of
# 552,370 um2 at 52% utilization and 1.5:1, and stays at that size.
set utilization 0.52
set aspect_ratio 1.5
set core_width 1961.76
set core_height 1307.88
set core_margin_x 10.08
set core_margin_y 11.34
set macro_halo 10.0
set south_band 40.0
set west_column 60.0
set channel 80.0
set back_gap 20.0
set column_gap 40.0

# power grid
# at an estimated 100 mW a VDD rail carries some 0.2 uA per um, so between
# TopMetal1 straps 100.8 um apart it drops under 0.1 mV, far inside the 2.5 %
# (30 mV) limit even at ten times that density. widths follow current density
# and via room instead. a strap pair is 20.16 um apart, so the 60 um west
# column meets both nets
set rail_width 0.44
set metal5_width 1.0
set metal5_pitch 120.96
set topmetal1_width 4.0
set topmetal1_pitch 100.8
set topmetal1_pair 20.16
set topmetal1_offset 13.0
set sram_strap_width 2.0
set sram_strap_pitch 30.0

# placement
set place_density 0.60
