Floorplan
=========

The two sides of guiro-mrc share nothing but the register bus and the host
link, so the die splits into a left half for the front side and a right half
for the back side. The split follows the pins. The front sensor comes in on
the left edge and the back sensor on the right, in the only two banks that run
at 2.5 V, and each sensor's PLL and edge clocks sit in the corner above its
bank. Each side's band buffer and SDRAM controller belong by that side's SDRAM
pins, the front at the top edge and the back at the bottom right corner. The
host link belongs at the lower left, beside the bridge in bank 6 and the flash
in bank 8. The window and component engines of a side fill the space between
its receiver and its band buffer.

Coordinates below are nextpnr's tile grid: X runs from 0 at the left edge to
126 at the right, and Y from 0 at the top edge to 95 at the bottom. The pin
positions come from the Trellis package table for the pins of the LPF.

=================== ================ ================= ====================
Interface           Banks            Edge              Pin positions
=================== ================ ================= ====================
Front sensor        7                left              X 0, Y 11 to 35
Back sensor         2                right             X 126, Y 11 to 35
Front SDRAM         0 (commands),    top               X 6 to 56 and
                    1 (byte lanes)                     X 69 to 119, Y 0
Back SDRAM          4, 3             bottom and right  X 107 to 126,
                                                       Y 47 to 95
USB FIFO bridge     6                left              X 0, Y 47 to 92
Flash and PROGRAMN  8                bottom            X 4 to 13, Y 95
ref_clk             3                right             X 126, Y 92
=================== ================ ================= ====================

The PLLs are fixed by BEL attributes in the top level: the front sensor's at
X1/Y4 (UL), the back sensor's at X125/Y4 (UR), the core PLL at X2/Y94 (LL) and
the SDRAM PLL at X124/Y94 (LR). Why the back SDRAM turns the corner from bank 4
into bank 3 is worked out in the pin and bank plan (guiro-mrc pin and bank
plan, section SDRAMs).

Placement of the committed flow
-------------------------------

The flow places with nextpnr's heap placer and no constraint besides the LPF
and the PLL sites, and the placer finds the left and right halves by itself.
The table gives, for seed 1 of the second release run, which is the
committed seed and meets every clock and the hold check, the middle 80% of
each unit's cells in X and in Y and the median cell. It was made by
``python3 tools/placement_units.py ROUTED.json`` on the routed design that
``flow/pnr.sh`` wrote for commit cff7fb6 (runs/release-1.0-second). Against
seed 1 of the eighth run (commit de6d273), the medians of the color units,
window engines, band buffers, front layer builder and component engines
moved by at most 6 tiles, and that of the back layer builder by 11 rows.

======================================  =====  =============  =============  ===========
Unit                                    Cells  X, middle 80%  Y, middle 80%  Median X, Y
======================================  =====  =============  =============  ===========
front component engine                  20258  12 to 57       17 to 61       40, 37
back component engine                   19672  76 to 117      29 to 84       92, 50
back band buffer and SDRAM controller   9616   93 to 120      59 to 89       106, 76
front band buffer and SDRAM controller  9019   9 to 60        3 to 25        26, 11
back layer builder                      5220   65 to 77       25 to 59       71, 40
front layer builder                     5177   40 to 63       72 to 90       53, 84
back window engine                      4238   67 to 92       3 to 19        82, 11
front window engine                     4199   16 to 40       65 to 90       25, 78
front register blocks and side logic    4141   19 to 44       19 to 76       34, 53
back register blocks and side logic     4000   75 to 108      14 to 59       98, 21
host link, bridge pins and flash        3744   3 to 59        47 to 88       10, 79
back color unit                         3526   96 to 118      4 to 18        108, 9
front color unit                        3510   4 to 26        49 to 69       13, 62
cells that nextpnr named itself         3219   13 to 112      7 to 86        62, 45
register bus, system and link blocks    942    25 to 68       60 to 75       65, 66
front receiver                          710    2 to 8         16 to 27       5, 20
back receiver                           709    119 to 123     3 to 20        121, 12
clocks and resets                       473    5 to 69        40 to 92       67, 78
======================================  =====  =============  =============  ===========

Both receivers sit against their sensor banks, and both band buffers against
their SDRAM command pins. Three placements are worth knowing when a path is
read:

- The front SDRAM's byte lanes are in bank 1, at the top right, above the back
  side's window engine. The front band buffer sits at the top left by the
  command group, so its DQ nets run up to about 95 columns along the top edge.
  One DQ enable flip-flop for all 32 pins cost 4.6 to 5.0 ns there
  (runs/pnr-second), and each byte lane now has its own.
- The front layer builder sits at the bottom, beside the link, while its band
  buffer sits at the top, so the band's output stream to the layer builder
  crosses about 70 rows. That handshake limited seed 1 of the sixth run
  (runs/pnr-sixth), and with register slices on it from commit 2e19965 the
  committed seed meets core_clk (runs/pnr-seventh, runs/pnr-eighth).
- The back side's color unit and window engine sit at the top right next to
  the back receiver, and its band buffer at the lower right, so the back pixel
  streams run down the right edge.

The picture below is seed 1 of the second release run, the committed seed. It was
drawn by ``tools/placement_png.py`` from that seed's routed design: the front
side is blue with its component engine dark blue, the back side red with its
component engine dark red, the host link with its register block and the
flash logic green, and the rest grey.

.. image:: ../runs/release-1.0-second/placement.png
   :alt: Placement of seed 1 of the second release run

Pre-place constraints
---------------------

The committed flow uses none. ``flow/pnr.sh`` passes a ``--pre-place`` script
to nextpnr only when ``FLOORPLAN`` is set, and neither ``make pnr`` nor
``make pnr-golden`` sets it. ``flow/floorplan.py`` is kept for trials. It
constrains the color unit, window engine, component engine, band buffer and
layer builder of the front side to the upper half of the die (Y 0 to 46) and
those of the back side to the lower half (Y 47 to 94), and leaves the
receivers and register blocks free. On the netlist of the second place and
route it made core_clk worse, 68.1 MHz against 75.8 on heap seed 1, and HeAP
took 28 minutes instead of 10 (runs/pnr-second). A version that also
constrained the register blocks did not place at all.

Those regions cut the die across the split that the placer chooses on its
own. The sensors sit on the left and right edges, so every side's pixel path
had to cross into the other side's half, and a left and right split has not
been tried.
