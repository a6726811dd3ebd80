# Power grid settings (um)

set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_spacing 0.544
set m7_pitch 10.8
set m7_offset 2.7

# macro grid
set macro_m5_width 0.12
set macro_m5_spacing 0.072
set macro_m5_pitch 2.16
set macro_halo 1.08

# via cut pitch for the V6 spacing rule of the kit's deck
set v6_cut_pitch 0.078

# assumed M8 straps of the chip grid, which feed our M7 straps
set m8_pitch 21.6
set m8_offset 5.4
