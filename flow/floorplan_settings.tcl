# Floorplan settings

# outline (um), fixed at RTL freeze: 54% of the core at 1.6:1
set die_size {236.736 147.960}
set core_box {3.456 1.080 232.794 146.880}
set die_margin_min 1.0

# macro band along the north edge
set macro_groups {
  bitmap   {fakeram_256x64  *bitmap*   4 2}
  weights  {fakeram_256x128 *weight*   2 2}
  membrane {fakeram_256x128 *membrane* 4 4}
}
set macro_channel 16.4
set macro_keepout 1.08
# Stacked macros stand this far apart (um, a multiple of the 0.048 um M4
# track pitch, within the 0.24 um that the band's 312 rows leave over two
# 42 um macros). Abutting, the lowest output pin of the upper macro lies
# 0.048 um above the lower macro's metal, and the router left two M4
# spacing markers there in the first routed run (runs/first_route.rst).
set macro_stack_gap 0.192

# taps
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_L

# pins
set pin_layer M5
set north_pin_pitch 0.192
set south_pin_pitch 1.92
set north_buses {
  bitmap   {smap_valid smap_ready smap_addr smap_data}
  weights  {wload_valid wload_ready wload_addr wload_data}
  membrane {spk_valid spk_ready spk_addr spk_data}
}
set south_pins {scan_in scan_en ring_in ring_shift ring_update ring_out ring_rst_n ring_clk clk rst_n seq_start seq_clear seq_done scan_out}
set south_centre clk
