Floorplan: taps in the macro band
=================================

The macro band cuts its rows into short segments: four channels and the gap beside the weight pair.
On the first floorplan (a stand-in netlist with the real ports and macros) we counted the taps in each kind of row segment::

    x3.888_w224.964 rows 216 taps 981
    x21.708_w14.202 rows 316 taps 0
    x54.81_w23.436 rows 316 taps 0
    x97.146_w14.202 rows 316 taps 0

The full rows got taps every 25 um, alternating from row to row, but no segment of the band got one, the 23.4 um gap included.
``tapcell`` counts its distance from the west end of each segment, so a segment shorter than the tap distance gets its two endcaps only.
Its ``-row_min_width`` option did not change that.

The floorplan now adds one tap at the middle of every row segment that has none (1,421 taps on the present floorplan).
After that every segment had a tap::

    x21.708_w14.256 rows 316 taps 316
    x54.864_w23.49 rows 316 taps 316

The same count also showed channel rows of 13.986 um with a 16.2 um channel and keep-outs of 1.08 um.
The channel is now 16.4 um, so its rows are 14.2 um long, and sign-off's early run found no tap fault on the placed database.
