Supply pad fillers
==================

The south row sets the die width, so each micrometre of I/O filler in it widens the die. The kit's
DRC deck (``run_drc.py --no_density --run_mode=deep``) was run on two rows of the kit's pad cells,
``sg13g2_IOPadIn``, ``IOPadIOVdd``, ``IOPadIOVss``, ``IOPadOut16mA``, ``IOPadVdd``, ``IOPadVss``
and ``IOPadIn``: once abutted, and once with a 1 um ``sg13g2_Filler200`` between each pair.

=============  ===================================
row            result
=============  ===================================
abutted        fails Cnt.b (82 markers)
1 um fillers   no violation
=============  ===================================

The pad ring therefore puts a 1 um filler on both sides of each supply pad in the south row (six
fillers), and the die is 4006 um wide instead of 4000 um. The other edges have room for the
fillers that ``place_io_fill`` chooses. Seal ring and density were not part of this run.
