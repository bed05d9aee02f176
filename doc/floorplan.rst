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

The PLLs are fixed by BEL attributes in the clock and reset module: the front
sensor's at X1/Y4 (UL), the back sensor's at X125/Y4 (UR), the core PLL, which
also makes ``loop_clk``, at X2/Y94 (LL) and the SDRAM PLL at X124/Y94 (LR). Why the back SDRAM turns the corner from bank 4
into bank 3 is worked out in the pin and bank plan (guiro-mrc pin and bank
plan, section SDRAMs).

Multipliers and block RAMs
--------------------------

The MULT18X18D sites lie in three rows of DSP blocks across the width of the
die, at Y 10, 34 and 58, each row with 13 blocks of four multipliers from
X 4 to 122. The block RAMs lie in four rows at Y 22, 46, 70 and 82
(Trellis tile grid of the LFE5U-85F). A unit whose logic sits between two of
these rows must reach one of them for every multiplier or block RAM, and the
placer does not always take the nearest. Each row is shared by both
sides.

Placement of the grade 7 design
-------------------------------

The flow places with nextpnr's heap placer and no constraint besides the LPF
and the PLL sites, and the placer finds the left and right halves by itself.
The table gives, for seed 2 of the first grade 7 run (``flow/pnr.sh`` at speed
7 on commit 56592d6, runs/pnr-grade7-first), the middle 80% of each unit's
cells in X and in Y and the median cell. It was made by ``python3
tools/placement_units.py ROUTED.json`` on that seed's routed design. That
seed misses ``core_clk`` (83.8 MHz against 90), like the three others, so
the table shows where the present flow puts things, not a placement that
closes.

======================================  =====  =============  =============  ===========
Unit                                    Cells  X, middle 80%  Y, middle 80%  Median X, Y
======================================  =====  =============  =============  ===========
back component engine                   21827  71 to 114      30 to 80       91, 55
front component engine                  21411  13 to 59       17 to 62       43, 38
back band buffer and SDRAM controller   10570  96 to 122      49 to 90       111, 74
front band buffer and SDRAM controller  10207  8 to 57        3 to 28        29, 11
back layer builder                      5189   66 to 85       19 to 42       74, 30
front layer builder                     5163   38 to 69       79 to 92       52, 87
front window engine                     4070   17 to 49       64 to 90       25, 80
back window engine                      4026   71 to 94       3 to 21        86, 9
host link, bridge pins and flash        3965   3 to 63        49 to 89       11, 78
cells that nextpnr named itself         3543   9 to 114       7 to 89        55, 50
front color unit                        3505   4 to 28        52 to 66       14, 61
back color unit                         3421   98 to 118      4 to 20        108, 9
front register blocks and side logic    3281   16 to 45       41 to 75       32, 59
back register blocks and side logic     2187   74 to 113      12 to 25       82, 17
back receiver                           1065   100 to 124     5 to 20        121, 17
register bus, system and link blocks    946    22 to 68       65 to 84       61, 71
front receiver                          713    2 to 6         25 to 48       4, 41
clocks and resets                       481    9 to 78        51 to 92       56, 89
======================================  =====  =============  =============  ===========

Most units sit where they sat in the grade 8 release (seed 1 of
runs/release-1.0-second, commit cff7fb6). The medians of the component
engines, window engines, color units, band buffers and front layer builder
moved by at most 5 tiles. The back layer builder's moved up by 10 rows, and
the front receiver's down by 21 rows, so that it now reaches below its
sensor pins (Y 25 to 48 against pins at Y 11 to 35).

Each component engine now has both clocks. We read the clock net of every
flip-flop of the engines in the same routed design. The ``loop_clk`` logic
(8,289 flip-flops a side) fills the engine's own area: X 12 to 59 and Y 15
to 54 for the front (median 44, 35), X 72 to 112 and Y 36 to 79 for the back
(median 92, 59). The ``core_clk`` part (812 and 929 flip-flops, the run
extractor, the ticket lookups and the core side of the crossings) lies at
the engine's edge toward the units it serves, Y 51 to 75 for the front and
Y 24 to 54 for the back. No ``loop_clk`` flip-flop sits outside the engines.
The front engine's nine multipliers are in the DSP row at Y 10 and the back
engine's in the rows at Y 34 and 58, and each engine has 48 block RAMs.

Three placements are worth knowing when a path is read:

- The front window engine sits at the bottom left (Y 64 to 90), while its
  two multipliers were placed in the DSP row at Y 34, about 45 rows above,
  and the front color unit's 27 spread over all three DSP rows. This is the
  path that limits ``core_clk`` at grade 7. On seed 2 the window engine's
  ``start_sum`` takes ``factor`` from (31,85) to its multiplier at (49,34),
  4.17 ns of routing, and its product runs back down, 11.93 ns in all. On
  seed 4 a color matrix product takes ``matrix`` from (14,52) to (31,10).
  Both operands hold a page's settings, so a register beside each multiplier
  would give the long route a cycle of its own (runs/pnr-grade7-first).
- The front SDRAM's byte lanes are in bank 1, at the top right, above the back
  side's window engine. The front band buffer sits at the top left by the
  command group, so its DQ nets run up to about 95 columns along the top edge.
  One DQ enable flip-flop for all 32 pins cost 4.6 to 5.0 ns there
  (runs/pnr-second), and each byte lane now has its own.
- The front layer builder sits at the bottom, beside the link, while its band
  buffer sits at the top, so the band's output stream to the layer builder
  crosses about 70 rows. That handshake limited seed 1 of the sixth run
  (runs/pnr-sixth) and has register slices on it since commit 2e19965.

The back side's color unit and window engine sit at the top right next to
the back receiver, and its band buffer at the lower right, so the back pixel
streams run down the right edge.

The picture below is seed 2 of the first grade 7 run. It was drawn by
``tools/placement_png.py`` from that seed's routed design: the front side is
blue with its component engine dark blue, the back side red with its
component engine dark red, the host link with its register block and the
flash logic green, and the rest grey.

.. image:: ../runs/pnr-grade7-first/placement-seed2.png
   :alt: Placement of seed 2 of the first grade 7 run

The committed seed of the fifth release 2.0 run (seed 1 at grade 7, commit
c77fbcb, runs/release-2.0-fifth), which meets the hold check and every
clock, keeps the same split. The front side takes the left half and the back
side the right half, each engine in the middle rows of its half, and the
host link mostly in the lower left corner by the bridge pins, with a small
group in the middle of the die. The front SDRAM controller sits along the
top left edge by its pins, and its DQ enable into the PHY's flops is the
path that limits sdram_clk on this seed. The earlier release 2.0 runs placed
their committed seeds the same way.

.. image:: ../runs/release-2.0-fifth/placement-grade7-seed1.png
   :alt: Placement of seed 1 of the fifth release 2.0 run at grade 7

Pre-place constraints
---------------------

The committed flow uses none, at either grade. ``flow/pnr.sh`` passes a ``--pre-place`` script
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
