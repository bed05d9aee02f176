guiro-mrc specification
=======================

guiro-mrc is the text segmenter of a duplex production scanner, built as one
LFE5U-85F in CABGA554. Each side of the sheet has its own pipeline, from the
sensor receiver to the band buffer, and the two pipelines meet only at the host
link. A side turns 24-bit RGB at 600 dpi into three layers: a 600 dpi text
mask, a 300 dpi background with the text filled in, and a record for every
kept component. The host PC compresses what it receives into a mixed raster
content PDF.

This document defines what every unit computes, to the bit, and the data that
passes between units. The ports, packets, registers, pins and clocks seen from
outside are in the interface document (doc/interface.rst). The C++ model in
``model/`` implements this document, and the RTL must match the model bit for
bit on every output.

.. contents::
   :local:
   :depth: 1

Rates
-----

====================== =================== =========================
Quantity               Value               Derivation
====================== =================== =========================
Pixel clock            40 MHz              from each front end
Line                   5,120 active pixels in 5,184 clocks, 129.6 us
Line rate              7,716 lines/s       40 MHz / 5,184
Letter page            6,600 lines         855 ms, 70.1 pages/min
Serial data            4 pairs at 280 Mb/s 28 bits per pixel clock
Core cycles per line   11,664              90 MHz x 129.6 us
SDRAM cycles per line  17,280              133.33 MHz x 129.6 us
Bridge cycles per line 12,960              100 MHz x 129.6 us
Decision horizon       1,024 lines         132.7 ms of scan
====================== =================== =========================

We write ``W`` = 5,120 for the line width. Lines of a page are numbered from 0.
A page has from 1 to 16,383 lines. Pixel ``P(x, y)`` is column ``x`` of line
``y``.

Pixel pipeline
--------------

All arithmetic is on integers. ``>>`` is an arithmetic shift to the right (it
rounds toward minus infinity), ``clamp(v, a, b)`` limits ``v`` to the range
``[a, b]``, and ``|v|`` is the absolute value. Registers named in capitals are
listed in the interface document. Every configuration register of a side is
sampled at that side's page start and holds for the whole page.

Color matrix
~~~~~~~~~~~~

The sensor pixel ``(R, G, B)`` is corrected by a 3x3 matrix ``M`` of signed
12-bit coefficients with 10 fractional bits and a signed 9-bit offset ``O`` per
channel:

.. code-block:: text

   t_c  = M[c][0]*R + M[c][1]*G + M[c][2]*B
   C'_c = clamp(((t_c + 512) >> 10) + O[c], 0, 255)

The reset value is the identity (``M[c][c]`` = 1,024, all else 0). When the
matrix block's enable bit is clear, the pixel passes unchanged.

Descreen filter
~~~~~~~~~~~~~~~

A separable, symmetric 5-wide, 3-tall filter removes halftone screens. Each
channel of the corrected color is filtered vertically and then horizontally,
with five unsigned 8-bit weights (``v0``, ``v1``, ``h0``, ``h1``, ``h2``):

.. code-block:: text

   V(x, y)  = (v0*C'(x, y) + v1*(C'(x, y-1) + C'(x, y+1)) + 128) >> 8
   F(x, y)  = clamp((h0*V(x, y) + h1*(V(x-1, y) + V(x+1, y))
                     + h2*(V(x-2, y) + V(x+2, y)) + 128) >> 8, 0, 255)

``V`` is not clamped (it fits in 10 bits). Borders replicate the edge pixels:
a line above line 0 reads line 0, a line below the last line of the page reads
the last line, and a column left of 0 or right of 5,119 reads column 0 or
5,119. The reset weights are ``v0`` = 86, ``v1`` = 85 (nearly 1 1 1) and
``h0`` = 86, ``h1`` = 42, ``h2`` = 43. The horizontal response of these weights
is nearly zero at periods of 3 and 4 pixels, which are the 200 and 150 lpi
screens, and the vertical one at a period of 3 lines. When the descreen
block's enable bit is clear, ``F = C'``. ``F`` is the color of the pixel
everywhere downstream: in the band, in the color sums and in the background.

The filter outputs line ``y`` when line ``y+1`` has arrived, and outputs the
last line of a page after the page end, so it delays the stream by one line.

Luminance and paper mask
~~~~~~~~~~~~~~~~~~~~~~~~

Luminance uses the Q2.14 weights of the grayscale conversion core in the
ellipse detection thesis, section 6.3.6:

.. code-block:: text

   Y = min((KR*F_R + KG*F_G + KB*F_B + 8192) >> 14, 255)

with ``KR`` = 4,899, ``KG`` = 9,617 and ``KB`` = 1,868 at reset (16-bit
unsigned registers). The paper mask marks pixels that are light and nearly
gray:

.. code-block:: text

   paper = (Y >= PAPER_LEVEL) and (max(F) - min(F) <= PAPER_CHROMA)

Window engine
~~~~~~~~~~~~~

The window engine thresholds ``Y`` against the mean of a window ``k`` pixels
wide and ``h`` lines tall, centered on the pixel, and marks stroke candidates
with Sobel gradients and local contrast. ``k`` is odd, from 1 to 33, and ``h``
is 1, 3 or 5. Borders replicate edge pixels as in the descreen filter, so the
window is always full. The sum is

.. code-block:: text

   S(x, y) = sum of Y(i, j) for |i - x| <= k/2 and |j - y| <= h/2

and the pixel is foreground when

.. code-block:: text

   fg = not paper and ((S > k*h*(Y + C)) or (Y < FLOOR))

This is the adaptive threshold of the ellipse detection thesis, section 6.3.8,
with a window of ``k`` by ``h`` instead of ``k`` by ``k`` and with edge
replication instead of wrapping. ``FLOOR`` is our addition. A window of 33 by 5
sees only ink inside a stroke more than five lines thick, so the pure local
test would hollow out large type, and the floor keeps such interiors (0
disables it).

The Sobel gradients and the contrast use the 3x3 neighbourhood, with the same
border rule:

.. code-block:: text

   gx = (Y(x+1,y-1) + 2*Y(x+1,y) + Y(x+1,y+1)) - (Y(x-1,y-1) + 2*Y(x-1,y) + Y(x-1,y+1))
   gy = (Y(x-1,y+1) + 2*Y(x,y+1) + Y(x+1,y+1)) - (Y(x-1,y-1) + 2*Y(x,y-1) + Y(x+1,y-1))
   edge     = |gx| + |gy|                       (0 to 2,040)
   contrast = max - min of Y over the 3x3       (0 to 255)
   stroke   = fg and (edge >= SOBEL_MIN) and (contrast >= CONTRAST_MIN)

The engine outputs line ``y`` with ``fg``, ``stroke``, ``contrast`` and the
color ``F`` of each pixel when line ``y+2`` has arrived, and flushes the last
two lines after the page end. The delay is two lines for every ``h``.

Page-end flush
~~~~~~~~~~~~~~

After a page end the color unit sends its last line again from its line
buffer, and then the window engine its last two. Both send these lines at
the sensor's pixel rate, four beats in every nine ``core_clk`` cycles (40 of
90 MHz), with a gap of 64 pixel times after each line. A flushed line
therefore takes one line period of 5,184 sensor clocks, 11,664 cycles, like
a scanned line, and the component engine sees no burst of runs at a page
end. The flush takes 129.6 us in the color unit and 259.2 us in the window
engine, 389 us in all, and the page end beat follows it.

A unit drops whatever reaches it while it flushes, so the front end must
leave page valid low for at least four line periods (518 us) between sheets
(assumed). A sheet whose page start reaches the color unit within 129.6 us
of the previous page end, or the window engine within 389 us, loses its
page start there. The unit then ignores the sheet's pixels and passes its
page end on alone. The band takes no page end outside a page, so the sheet
gives the host no packets and no error record. This is read from the RTL,
and no test builds such a sheet.

Components
----------

Runs and connectivity
~~~~~~~~~~~~~~~~~~~~~

A run is a maximal horizontal sequence of foreground pixels, ``[x0, x1]`` on
one line. A line has at most 2,560 runs. Run ``r`` on line ``y`` and run ``q``
on line ``y-1`` touch when ``q.x0 <= r.x1 + 1`` and ``q.x1 + 1 >= r.x0``
(8-connectivity). A component is a set of runs joined by touching, cut by the
decision rules below: once a component has been decided, a run that touches it
starts a new component instead of joining it.

Statistics
~~~~~~~~~~

Every open component keeps these fields in its statistics slot:

========== ====== ==========================================================
Field      Bits   Meaning
========== ====== ==========================================================
x0, x1     13, 13 bounding box columns
y0, y1     14, 14 top line, and the last line with a run
xtop       13     left end of the leftmost run on line y0
xlast      13     right end of the rightmost run on line y1
n          23     foreground pixels
s          23     stroke candidates
csum       31     sum of ``contrast`` over its pixels
rsum       28     sum of ``F_R >> 3`` over its pixels
gsum       29     sum of ``F_G >> 2``
bsum       28     sum of ``F_B >> 3``
cont       1      it touched a decided or rejected run
ticket     13     its ticket and a valid bit
========== ====== ==========================================================

The widths hold the largest possible values, because no component spans more
than 1,024 lines (5,120 x 1,024 pixels, times 255). A merge adds ``n``, ``s``
and the sums, takes the minimum of ``x0`` and ``y0`` and the maximum of ``x1``
and ``y1``, and ORs ``cont``. ``xtop`` comes from the member with the smaller
``y0`` (the smaller ``xtop`` on a tie). ``xlast`` is the right end of the last
run added on line ``y1``.

The color sums use 5, 6 and 5 bits of each pixel, because the color must be
delayed by two lines to meet its foreground bit, and a 16-bit delay saves 5
block RAMs a side over a 24-bit one. The host takes the mean text color as
``8*rsum/n``, ``4*gsum/n`` and ``8*bsum/n``.

Line procedure
~~~~~~~~~~~~~~

The engine works on one line at a time. For line ``y`` it takes these steps in
order, and the model follows the same steps. Decisions are made only in steps
2, 4 and 5, in the order given, and the decision order is the order of the
records.

1. **Returns.** Slots whose time has come return to the free list, and tickets
   return to their pool (see Slots and Tickets).
2. **Forced decisions.** Every open component with ``y0 <= y - 1024`` is
   decided on its evidence so far, with the ``forced`` flag, in increasing
   order of ``(y0, xtop)``. Only components with ``y0 = y - 1024`` can be in
   this state.
3. **Scan.** The runs of line ``y`` are taken from left to right. For run
   ``r``, the open components that own a touching run of line ``y-1`` are
   merged into one and ``r`` is added to it. The survivor of a merge is the
   component of the leftmost touching run that belongs to an open component,
   and the others are merged into it from left to right, in the order of
   their leftmost touching runs. When ``r`` touches a run whose component is
   decided, or a rejected overflow run, the ``cont`` flag is set on the
   component that ``r`` joins. When ``r`` touches no run of an open
   component, it starts a new component, which needs a free slot.
4. **Closes.** Every open component that owned a run on line ``y-1`` and owns
   none on line ``y`` is decided, in increasing order of ``xlast``.
5. **Write-out.** The oldest lines of the hold are written to the band (see
   Run codes and the hold). A component that needs a ticket and finds none is
   decided here.

At the page end, after the last line ``L``, every component still open is
decided in increasing order of ``xlast`` (all of them own runs on line ``L``),
and the hold is written out entirely.

A component's record carries ``y1`` as its bottom line. For a forced component
that is ``y - 1``, and for a component decided at write-out it is ``y``.

Voting
~~~~~~

A decision keeps or rejects the component from its statistics alone. With
``w = x1 - x0 + 1``, ``h = y1 - y0 + 1`` and ``area = w*h``, the component is
kept when all of these hold:

.. code-block:: text

   n >= VOTE_MIN_PIXELS
   w <= VOTE_MAX_WIDTH and h <= VOTE_MAX_HEIGHT
   csum >= VOTE_MIN_CONTRAST * n
   256*s >= VOTE_MIN_STROKE * n
   area < VOTE_FILL_AREA or 256*n <= VOTE_MAX_FILL * area
   not (VOTE_MAX_EDGE != 0 and 16*s > VOTE_MAX_EDGE * (w + h)
        and 1024*n > VOTE_MAX_FILL * area and 8*s >= 7*n)
   not (VOTE_DOT_PIXELS != 0 and n >= VOTE_DOT_PIXELS and 32*s >= 31*n
        and 1024*n > VOTE_MAX_FILL * area and 8*n < 7*area)
   16*s >= VOTE_MIN_EDGE * (w + h)

All products are unsigned and exact. ``VOTE_MIN_EDGE`` (8 bits) and
``VOTE_MAX_EDGE`` (9 bits) have four fractional bits, so both edge tests
compare the stroke candidates per pixel of half perimeter of the bounding box,
``s/(w + h)``, with the limit divided by 16.

The lower limit keeps type of any size. The outline of a glyph is a sharp edge
at any size, so its stroke candidates grow with ``w + h``, while a patch of a
photo that falls below ``FLOOR`` is bounded by soft gradients and has few of
them. The two per-pixel tests cannot do this, because the interior of large
type has neither contrast nor stroke candidates, so their ratios to ``n`` fall
as the type grows. ``VOTE_MIN_EDGE`` = 0 turns the test off.

The fill test has two parts. The first rejects a component whose box reaches
``VOTE_FILL_AREA`` and which covers more than ``VOTE_MAX_FILL/256`` of it,
which catches the dark parts of a photo. The second catches networks of joined
halftone dots of any size. Such a network covers more than a quarter of that
fraction of its box, nearly every one of its pixels is a stroke candidate
(``8*s >= 7*n``), and its edge measure, which grows with its size, is above
``VOTE_MAX_EDGE/16``. On a 65 lpi photo of the tuning pages the measure is
about 19 for a network 100 pixels across and 125 for one of 700 pixels, and
92% to 99% of the pixels are stroke candidates. Glyphs stay below a measure of
16, because only the pixels near an outline are candidates. A table grid has a
measure as high as a network's, but it covers a few percent of its box.
Diagram hatching is as dense as a network and has as high a measure, but the
blurred core of each line is not a stroke candidate, so 81% to 85% of its
pixels are, and it passes. ``VOTE_MAX_EDGE`` = 0 turns the second part off.
The fraction 7/8 is fixed, which costs the vote no multiplier.

The dot test rejects what a light coarse screen leaves where its dots stand
alone or touch in twos and threes: single dots, short chains and thin strips
along the edge of the photo. They pass the edge tests like glyphs, but nearly
all of their pixels are stroke candidates (95% or more for nine in ten of
them on the tuning pages). Letters of more than about 100 pixels have fewer,
because the middle of a stem is not a candidate (95% or fewer for 99 in 100
of them). The test asks for 31/32,
leaves out solid rules (a fill of 7/8 or more) and sparse grids (a fill not
above a quarter of ``VOTE_MAX_FILL/256``), and spares components below
``VOTE_DOT_PIXELS`` (7 bits), which is where full stops and the dots of i and
j lie. ``VOTE_DOT_PIXELS`` = 0 turns the test off.

The voting block holds the limits, and their reset values were tuned on the
tuning page set (guiro-mrc quality, Method). A forced or early decision uses the
same vote. Voting does not score color spread, because the statistics that
would measure it cost a multiplier and a wide field per slot. The color sums go
to the record instead, so that the host takes the mean text color from them.

Slots
~~~~~

A side has 1,024 statistics slots. A component takes a slot when it starts.
Its slot returns at the start of line ``z + 13``, where ``z`` is the line in
whose procedure the component was decided or merged into another. Until then,
runs in the hold and on line ``y-1`` can still name it. Slots return to the
tail of a free list in increasing order of ``z``, and new components take
slots from the head. Within one line the order is free, because no output
depends on which slot a component takes, only on how many are in use. At a page end every slot of the page returns, and the next page starts
with all 1,024 free. A slot is in use from the start of its component until it
returns, and the peak in the page end packet is the largest number in use at
any point of the page.

When a run needs a new slot and none is free, the run is rejected at once: it
gets the reject code and no record, and the page-end record counts it as a
slot overflow. A later run that touches it sets ``cont`` as for a decided
component.

Run codes and the hold
~~~~~~~~~~~~~~~~~~~~~~

The band stores, for every line, the codes of its runs in run order. A run
code is 16 bits:

========= ==============================================================
Code      Meaning
========= ==============================================================
0x0000    reject
0x0001    keep
0x8000+t  ticket ``t`` (0 to 4,095) of the page's pool
========= ==============================================================

Most components are small and close within a few lines (specks, screen dots,
parts of glyphs). The engine therefore holds the slot labels of the last lines'
runs on chip, and writes a line's codes to the band only when the line has
left the hold. The hold is 12 lines deep and holds at most 8,192 runs. In step
5 of line ``y``, held lines are written out, oldest first, while the oldest
held line is ``y - 12`` or older, or while the hold has more than 8,192 - 2,560
runs. The hold then always has room for the next line. At the page end every
held line is written out. A line enters the hold as it is scanned in step 3,
so the hold has up to 13 lines during a scan and 12 after the write-out. The
peak runs in the hold is taken after each scan.

A run is written with the keep or reject code when its component is decided.
When it is still open, the run is written with the component's ticket, and a
component that has no ticket takes the next one from its page's pool.

Tickets
~~~~~~~

Each side has two pools of 4,096 tickets, one for even pages and one for odd
pages, so that the tickets of one page never change the decisions of the
next. A pool hands out tickets in increasing order (modulo 4,096) and takes
them back in the same order. Each page's pool hands out ticket 0 first. A
ticket is in use from its hand-out until it returns, and the peak in the page
end packet counts the page's own pool.

When two components with tickets merge, the absorbed component's ticket is
joined to the survivor's in the pool's union table, so that every ticket of
the merged component resolves to its decision. When a component without a
ticket merges into one with a ticket, or the other way round, the survivor
keeps the one ticket there is. The component of a joined ticket is the merged
component, for its return too. A joined ticket can stay out after the
survivor's ticket has returned and been handed out again (when an open
component's ticket lies between them), so the return check must not resolve it
through a ticket that is back in the pool.

At the start of each line ``y`` (step 1), the oldest ticket out returns when
its component was decided at a line ``d <= y - 1152``, and then the next
oldest, up to 128 tickets a line. A ticket whose component is still open, or
was decided later, stops the returns for that line. When a component needs a
ticket and its pool has none left, the component is decided at once with the
``early`` flag, and its run is written with the resulting code.

The layer builder resolves each ticket to its component's decision when it
reads the line. Every ticket it reads is decided by then, because a line is
released only after every component on it is decided. Within a page, a
ticket may be reused only after the layer builder has read every line that
names it. When a ticket returns, the layer builder must therefore have read
line ``d``. If it has not,
the host has stalled, and the page ends with the host-stall error. 1,152 lines
cover the 1,024-line horizon, the pipeline skew and 100 lines of stall.

When a page ends, every one of its components is decided, so each ticket
still out has its final decision. The engine then walks the page's pool once
and writes the keep bit of every such ticket into the page's verdict table,
and the layer builder resolves the rest of the page's tickets from that table.
The pool is free for the page two after as soon as the walk ends, however
long the page takes to leave the band. There is a verdict table for each of the band's
four pages, indexed by the low two bits of the sequence number, and the band
never holds more pages than that (see Band buffer, Page list).

The walk clears the table's 4,096 done bits, and then follows each ticket
still out to its root or to a ticket already marked done, and marks every
ticket on that chain done with the verdict. A chain ends at the first ticket
already done, so every ticket is followed and marked once, however long the
chains of joined tickets are. The walk reads the union table at most
``n + 2 * 4,096`` times for ``n`` tickets out, and it takes at most 49,152
cycles (0.55 ms, 4.2 line periods), 4,096 to clear the done bits and at most
11 for each ticket. With
page valid low for four line periods between sheets, the page two after
reaches the engine about seven line periods after a page ends (one line
between two gaps, less the two lines that the window engine flushes at the
end), so its start does not wait unless the engine is behind the scan. A page
start that finds the walk of its pool still running waits for it, and a page
end waits for the walk of the page before, so one walk runs at a time.

For example, a page of 200 lines beside a rule keeps all its lines in the band
until its end, and the layer builder needs about 90 line periods to read them.
A page of 24 lines and two gaps of four line periods follow, and the page after
them takes the first page's pool while the first page is still being read.

The synthetic pages of the quality set must trigger neither the slot overflow
nor the early rule, and the page-end record counts both.

Layer builder
-------------

Mask
~~~~

The mask bit of a pixel is 1 when the pixel is foreground and its run's code
resolves to keep.

Background
~~~~~~~~~~

The background is 2,560 pixels wide and has ``ceil(lines / 2)`` rows. Row
``j`` is made from lines ``2j`` and ``2j+1`` (only ``2j`` when that is the last
line of the page). Block ``(i, j)`` holds the up to four pixels of columns
``2i`` and ``2i+1``. Each pixel whose mask bit is 0 contributes its color, or
paper white (``PAPER_WHITE_R``, ``_G``, ``_B``) when its paper bit is set.
With ``k`` contributing pixels and ``s`` the sum of one channel:

.. code-block:: text

   k > 0:  B_c(i, j) = (2*s + k) / (2*k)          (integer division)
   k = 0:  B(i, j) = B(i-1, j)        for i > 0
           B(0, j) = B(0, j-1)        for j > 0
           B(0, 0) = paper white

The division rounds half up, and only ``k`` = 3 needs more than a shift.

Records
~~~~~~~

The layer builder sends a record for every kept component, right after the
mask line (and background row, if one ends there) of the component's ``y1``.
Records with the same ``y1`` go in decision order. Records wait in a ring in
the side's SDRAM from their decision until then (see Band buffer).

Page and error handling
-----------------------

A page starts on a rising edge of page valid seen while the receiver is
locked, and ends on the falling edge. Registers are sampled at the page start.
While a soft reset bit of the side is set, or the receiver's enable bit is
clear, page valid is ignored and no page starts. The page sequence number is 0
after a core or soft reset and counts every page start of the side, and its
lowest bit selects the page's ticket pool.

The output of a page is a page start packet, then for every line ``y``: the
mask line ``y``, the background row ``y >> 1`` when ``y`` is odd or the last
line, and the records whose ``y1`` is ``y``, and at the end a page end packet
with the page's counters. The line field of the page start header is 0, and
that of the page end header is the number of lines of the page.

An error ends the side's current page. Nothing more of that page is sent after
the error record, and its band slots, tickets and statistics slots are
cleared. Earlier pages still in the band drain normally. Whatever of the page
was sent before the error is a prefix of the packets of the same page without
the error, because every decision depends only on the page and the registers.

============ ================================================== ================
Code         Cause                                              Seen by
============ ================================================== ================
1 LOCK       receiver lost lock or realigned during a page      receiver
2 LINE       a line shorter or longer than 5,120 pixels          receiver
3 CLOCK      the sensor clock was lost during a page             core (monitor)
4 STALL      band full, page list full, late ticket return       band, engine
5 SENSOR_RST the sensor domain was reset during a page            core
6 SDRAM_RST  the SDRAM domain was reset                          core
7 LINK_RST   the bridge domain was reset before a page's end     host link
             reached the host
8 CORE_RST   the core domain was reset                           host link
9 SOFT_RST   the side's soft reset bit was set                   core
10 TOO_LONG  the page passed 16,383 lines                         receiver
11 OVERRUN   the component engine fell more than its run FIFO   engine
             behind the pixels
============ ================================================== ================

The component engine has 10,206 ``loop_clk`` cycles for each line on
average, and its run FIFO of 1,024 entries absorbs lines that take longer.
When the FIFO is full as a run arrives, the engine has fallen too far behind,
and the page ends with error 11. Most pages stay far inside the budget. A
find walks at most three links, but the bound that this gives a line (about
62,500 cycles, see the component engine document, Cycle budget) is more than
the run FIFO can absorb, so a page built to defeat the finds can still end
this way. Error 11 is not a host
stall, and the band's host-stall counter does not count it.

A soft reset bit takes effect at the next packet boundary of the side's
output. There the side's units are reset, and every page that the side's
receiver has started and that has not ended yet gets error 9. The page open
on the link comes first, with the lines sent so far, and each page behind it
follows with 0 lines, numbered on from the one before. That includes a page
whose lines are still in the band, one in its page-end walk and one whose
start is still on its way through the units. Nothing more of these pages is
sent. For example, when page 4 drains behind a tall component and page 5 is
in the band, the host gets error 9 for page 4 and then error 9 with 0 lines
for page 5, and the next sheet starts as page 0.

The units that knew these pages are reset with them, so the link writer
keeps its own count of the receiver's page starts that no page end or error
packet has closed yet. The errors are sent even when every bit is cleared
again before the link has room for them, for example while the host stalls,
and the side's next page start waits behind them.

Errors seen with a running sensor clock (1, 2, 10) travel as a marker through
the pixel FIFO, in order with the pixels. A lost clock or a sensor reset stops
that FIFO's write side, so the monitor's lost-clock level and the sensor
domain's reset are brought into ``core_clk`` through two-flop synchronizers,
and when a page is open there, the FIFO's read side ends it with error 3 or 5
itself. Any marker still in the FIFO for that page is dropped.

A page starts only after a rising edge of page valid, so after a clock loss
the sheet in progress is not picked up halfway. A page start that the pixel
FIFO refuses because its core side is still coming out of a core or soft
reset is offered again in each of the next 15 sensor clocks, as long as page
valid stays high and no line has begun, so a page valid edge that meets the
end of a core reset still starts its page. A page start refused for longer
is dropped. Apart from a soft reset, only a core reset lasts that long, and the
error 8 that each side sends after it also ends the sheet whose start was
dropped. While a soft reset bit is held, page valid is ignored, as said
above.

Error 10 is seen when line valid rises for line 16,384. The comparison takes
the limit from a net of the receiver that holds 16,383, which a testbench
may force lower so that the same logic is reached on a short page.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

==================== ===========================================================
Domain reset         Effect
==================== ===========================================================
sensor (one side)    That side's open page ends with error 3. The pixel FIFO is
                     cleared on both sides. The receiver must lock again
                     (8,192 good words, about 205 us) before a page can start.
SDRAM (one side)     The band is lost, so every page of that side with lines in
                     the band, the previous page's tail included, ends with
                     error 6. So does a page whose first line reaches the band
                     before the SDRAM has been initialized again.
bridge               The host link's queues are dropped. After the link
                     restarts, every page that the reset cut or dropped
                     before its page end reached the host ends with error 7,
                     and the link sends the restart sequence.
core                 Everything but the reference domain restarts. The
                     reference domain keeps a core-restarted flag, and once
                     the link runs again, each side sends error 8, which ends
                     all of its unfinished pages, before any new page start.
                     Each SDRAM controller drops the commands and words that
                     it took from its FIFOs and not yet carried out.
reference            Everything but the bridge domain restarts as at
                     power-on. When the reset comes from a lost ``ref_clk``,
                     the link ends each side's open page with error 8 as
                     after a core reset, while the clock is still away (see
                     Lost reference clock).
==================== ===========================================================

The sequencer resets a sensor domain only together with a fault, a lost
clock or an unlocked PLL. Either stops ``sclk``, because an unlocked PLL holds
the clock divider in reset, and the fault reaches the core a reference cycle
ahead of the reset, so the page ends with error 3 and not error 5. Error 5
remains for a sensor reset that the core sees without a fault, which the
receiver's own testbench makes. Both SDRAMs run from one PLL, so on the board
the SDRAM domains of the two sides are reset together, and each side ends
its pages with error 6 on its own. The host can tell that a side is ready for
a sheet again from the receiver's lock bit and the band's SDRAM-initialized
bit.

Errors 7 and 8 give in their line fields the mask lines that reached the
host, so a mask packet that the reset cut off is not counted. When a bridge
reset and a core restart meet, and error 7 for a page has not been sent
yet, error 8 takes its place with its page and line count. If error 7 has
already gone out, the side's error 8 gives 0 lines and one above the side's
last page that the link sent since the previous core restart (0 when it sent
none).

Every crossing FIFO is cleared on both sides when either of its domains
resets. Both its ports stay not ready until both sides are out of reset, and
writers restart at a line or packet boundary.

The host sees a reset of the bridge domain in the middle of a packet. After
every link restart, the link therefore sends 2,048 zero words, then a restart
packet. The longest packet is 1,921 words, so the host is back in step after
the zeros whatever it was expecting. The interface document gives, under
Framing and link restarts, the rule by which the host finds and drops the cut
packet from the words alone.

Lost reference clock
~~~~~~~~~~~~~~~~~~~~

The internal oscillator (``OSCG`` with a divider of 32, 9.7 MHz nominal)
watches ``ref_clk``. It samples ``ref_clk`` divided by 16 (1.5625 MHz) through
two flops, and calls the clock lost once it has seen no change for 16 of its
own cycles. With the oscillator's frequency taken as within 15% of nominal
(assumed), that is 1.4 to 2.5 us after the last edge. A good ``ref_clk``
changes the sample every 2.6 to 3.6 oscillator cycles, so it is never called
lost.

While ``ref_clk`` is lost, the reference domain is held in reset, and with it
the core, SDRAM and sensor domains, whose resets are asserted from it. The
core and SDRAM PLLs have lost their input too, so neither side can go on. A
clock that dies for good must still not leave the host waiting, so the rule
is that the host learns of the loss from the link alone:

* The bridge domain stays out of reset and keeps running on ``ft_clk``.
* The link sends the restart sequence and then error 8 on each side, as
  after a core reset. The 2,048 zeros take 20.5 us when the bridge takes
  every word, so the errors reach the host about 23 us after the clock
  stops (22.5 us in the reference_lost test at commit a8e771d). Each error
  gives the side's open page and the mask lines that reached the host or,
  when no page was open, 0 lines and one above the side's last page that the
  link sent since the previous core restart (0 when it sent none). As after
  a core reset, it ends that page and every later page of the side whose start the
  link has not sent, and no packet of those pages follows.
* Every register command is answered by the link with status 3 and no
  access, and the data word of such a reply has bit 17 set while
  ``ref_clk`` is lost (the bit that system register 2 keeps). Flash and
  reboot commands are carried out as usual, so the host can still reload
  the device.
* Nothing is sent twice or split. A side packet that the core reset cut is
  dropped by the host under the framing rule, and the return of the clock
  adds no second restart sequence or error.

The bridge domain's hold register in the reference domain is reset only at
configuration, so it keeps its value while ``ref_clk`` is away. The watch's
lost level reaches ``ft_clk`` through two flops, and the link takes it as a
core restart. Note that nothing watches ``ft_clk`` during the loss, because
the bridge monitor counts on ``ref_clk``, so a bridge clock that stops then
resets no domain, and the link simply waits for it.

The watch releases the hold two ``ref_clk`` edges after it sees the clock
again, and the power-on count then runs as after configuration, so the
reference domain leaves reset within about 1.5 us of the clock's return, and
the core, SDRAM and sensor domains follow as their PLLs lock and their
clocks count good. The reference domain raises the core-restarted flag as it
leaves reset, and the link takes it as the restart that it has already
handled, because it waits for the core to run before it acknowledges. The
first 1 us window of the bridge monitor after a reference reset starts late
and counts short, so it is skipped, and a running ``ft_clk`` keeps the
bridge domain out of reset through the return. The flops of the watch, the
power-on flag, the core-restarted flag, and the host link's restart count
and page records are reset only at configuration, like the bridge hold.
Bit 17 of system register 2 stays set until the next configuration. The
bridge's reset pin is driven only at configuration, so the bridge itself is
not reset by the loss.

Register access
~~~~~~~~~~~~~~~

Every register block sits in ``core_clk``. Status from the sensor and SDRAM
domains is brought over through synchronizers, so a stopped clock can never
hold the register bus. The host link on ``ft_clk`` waits for the answer of
each register command for at most 4,096 ``ft_clk`` cycles, and answers with an
error reply when the core is in reset or does not answer in time. It resets
its handshake before the next command. Each request carries a sequence bit
that the answer returns, and an answer with the bit of an earlier command is
ignored, so a late answer can only make the next command time out too.

A configuration register keeps only the bits of its fields, and its other bits
read as 0. The threshold block keeps ``k`` in bits 5:0 of register 9 and ``h``
in bits 2:0 of register 11. Every write to register 8 of that block with bit 3
set arms the load, and the next page start takes ``k``, ``C`` and ``h``
together, or none of them when ``k`` or ``h`` is out of range. When the stroke
block's enable bit is clear, no pixel is a stroke candidate. The enable bits
of the component status, band and layer builder blocks have no effect.
Registers that describe the last page read 0 until the first page has ended.

Band buffer
-----------

Each side's SDRAM holds a ring of line slots and a ring of records. We assume
a 256 Mbit part organized as 8M x 32 in four banks of 4,096 rows of 512 words.
A word address maps to column ``a[8:0]``, bank ``a[10:9]`` and row
``a[22:11]``, so a long burst crosses into the next bank every 512 words and
the controller can open the next bank while the current one transfers.

A slot holds one line and takes eleven rows:

================ ============ ==========================================
Part             Words        Contents
================ ============ ==========================================
color            3,840        5,120 pixels of 24 bits, packed as in the background packet
foreground       160          bit ``x % 32`` of word ``x / 32``
paper            160          same packing
run count        1            runs on the line (0 to 2,560)
run codes        1,280        two 16-bit codes a word, first run in bits 15:0
unused           191
total            5,632        11 rows
================ ============ ==========================================

=========== ========================== ============================
Region      Size                       Words
=========== ========================== ============================
Record ring 32,768 records of 8 words  262,144 (words 0 to 262,143)
Line slots  1,442 slots of 5,632 words 8,121,344
Unused                                 5,120
Total                                  8,388,608
=========== ========================== ============================

The ring needs more slots than the 1,024-line decision horizon. It must also
hold the pipeline skew between color and decisions (the two-line window delay,
the one-line descreen delay and the twelve-line hold), the line being read,
the tail of the previous page while the next page starts, and a margin for
host stalls. That is at least 1,088 slots, and the 1,442 slots leave 354 lines
(46 ms of scan) for host stalls at a page end.

The engine writes a line's color and planes when the window engine delivers
it, and its run count and codes when the hold writes it out. A line ``L`` is
released to the layer builder when its codes are written and every component
with a run on it is decided, that is when ``L`` is below the ``y0`` of every
open component. A slot returns when the layer builder has read its line.

Band full means that a line arrives from the window engine and no slot is
free, or that a record is decided and the record ring is full. Only then does
the page end with the host-stall error. A page of text has about three kept
components a line, so the record ring holds the records of more than 10,000
lines and the line slots run out first. A page with more than 32 kept
components a line for over 1,024 lines fills the record ring without any host
stall, which is a limit of this design.

At a page end all open components are decided, and the page's lines drain as
fast as the SDRAM and the host allow, while the next page is written.

An abort request, from the engine or from the band itself, reaches the
band's page table a cycle after it is made. The color writer and the page
done handshake read the page's abort flag from a register that already takes
in the requests on their way, so a color line stops at the same pixel as if
the table were read directly: the first pixel two cycles after the request.
A line that starts in the cycle between gives its slot back with the rest of
the page. A record is written to the ring from its second cycle in the band,
once the lookup of its page is registered. A record whose page aborts after
that is still written but not counted, so the reader never hands it to a
page. The band testbench aborts a page at nineteen points of a color line
(cases ``abort_phase_a`` to ``abort_phase_s``: every pixel of a color word,
the last word of a chunk, and each cycle around a line start), and each case
must give the model's packets up to the error, a whole next page, and every
slot and record back.

Page list
~~~~~~~~~

The band holds at most four pages. Page ``n`` takes entry ``n mod 4`` of the
band's page table and keeps it until its last packet has gone to the layer
builder, and the verdict table ``n mod 4`` is its own for the same time. A
page that starts while its entry still holds an older page is refused at its
start. The band writes nothing of it, the engine takes its runs out of the run
FIFO without starting it, and no unit touches a table, pool or slot of another
page. In its place in the page order the side sends the refused page's page
start and error 4 with 0 lines, and the page after it starts clean. The older
pages come out whole.

For example, a 400-line page beside a rule drains for about 200 line periods
after its end. Three 24-line pages four line periods apart are scanned
meanwhile and wait in the band behind it, and the fifth page, which needs
entry 0, starts while the first page is still being read. The fifth page ends
with error 4 and the first four come out whole. The refusal needs no host
stall, so pages of a few lines each behind a page that drains long can meet
it. It counts as a host-stall error in the band's counter.

A page's entry frees when the band's reader has handed the page end counters
to the layer builder. That comes after the last mask line, once the reader
has also passed on the last line's pixels for the background row and the
records of that line, which takes less than one line period (52 us in
list_limit_short below). The specification's latency limit puts the last
mask line within 150 ms of the page's last scanned line, that is 1,157.4 line
periods at 7,716 lines/s, so with a host that keeps up every entry frees
within 1,158.4 line periods. The band looks at the entry in the cycle in which
a page start reaches its color writer, less than a microsecond after page
valid rises at the sensor, because the receiver's framer and pixel FIFO and
the color unit's fourteen stages pass a page start on at once. With sheets of
``L`` lines and gaps of ``G`` line periods with page valid low, page valid of
page ``n+4`` rises 3L + 4G line periods after the end of the last line period
of page ``n``, so page ``n+4`` is never refused when

.. code-block:: text

   3L + 4G >= 1,159

The rule rests only on the latency limit, so it holds whatever the pages
contain, and it holds for every page of a run, because each page frees its
own entry within the same time. The case that comes nearest is a page held to
its end, which leaves 1,024 lines (1,039 with the skew) to drain, and the
drain estimates below (see Page-end drain and latency) stay inside the limit.
A page whose drain misses the limit, such as one that ends in fully ticketed
lines, moves the bound by as much as it misses.

The shortest gap is the four line periods that the color unit and the window
engine need to replay their delayed lines between sheets. At that gap the
shortest sheet is 381 lines (3 x 381 + 16 = 1,159), 0.64 inch at 600 dpi.
Shorter sheets need a longer gap, ``G >= (1,159 - 3L) / 4`` rounded up, for
example 272 line periods (35 ms) for sheets of 24 lines. The shortest
document of the product is a business card fed with its 2-inch side along the
paper path, 1,200 lines, which gives 3,616 line periods at the shortest gap.
Four entries therefore cover every document from a business card up, and the
page list need not grow.

Below the limit the outcome is still defined. A page that finds its entry
held ends at its start with error 4 and 0 lines, and every other page comes
out whole, the held page and the three behind it included.

A simulation can show the limit sharply only at a page's real drain, which is
much shorter than 150 ms, so the tests use the measured drain of their held
page and the guaranteed rule above uses the 150 ms bound. The top-level tests
list_limit and list_below hold a 1,024-line page of t8_mixed, cropped from
line 400, beside its full-height rule, and follow it with four sheets of
t1_report at the shortest gap. Each times the fifth page's start against the
cycle in which the first page's entry frees. list_limit_short and
list_below_short do the same behind a 200-line page. All four run with ``make
top-long``. Each was run with ``tb/top/run.sh`` on the RTL of 8d24200 and
the testbench of d38fe44, and gave these times in line periods after the
end of the held page's last line period:

================ === ======= =========== ====== ===========================================
Test             L   3L + 16 Entry freed Margin Fifth page
================ === ======= =========== ====== ===========================================
list_limit       182 562.0   496.8       +65.2  whole, like the four before it
list_below       155 481.0   496.4       -15.4  error 4 with 0 lines, the four before whole
list_limit_short 28  100.0   99.1        +0.9   whole, like the four before it
list_below_short 27  97.0    99.1        -2.0   error 4 with 0 lines, the four before whole
================ === ======= =========== ====== ===========================================

The fifth page's start reached the band 4.8 to 5.0 us after 3L + 16 line
periods, which is the few words with page valid high around each sheet in
the testbench. The 200-line page drains at about 2.0 lines a line period,
the layer builder's pace for text, and the 1,024-line page at 2.06. One line
less on each sheet moves the fifth page's start by three line periods, so the
200-line pair brackets its drain as closely as sheets at the shortest gap
can. The sheets of the 1,024-line pair were chosen before its drain was
measured, and they bracket it by 65.2 and 15.4 line periods.

A soft reset holds the band's core side but not the SDRAM controller, which
finishes the read jobs that it has already taken, up to 512 words. The band
drops every word that arrives with no read outstanding, so these words never
reach the reader after the reset.

Protocol rules from the models
------------------------------

The band's ordering rules and the component engine's merge loop were checked
with two Murphi models before their RTL was written (doc/protocol_models.rst
gives sizes, run times and what the models leave out). Both pass. Working
them out settled these rules, which the sections above rely on:

* An abort clears the page's slots, hold and ticket pool. It leaves alone
  the walk of the page before, which reads the other pool.
* ``release_line`` stays below the bottom line of every record that the band
  has not yet taken, and page done waits for the page's last record as well
  as its last code, because records and codes travel on separate streams.
* The band keeps a bounded list of pages. A page that finds the list full
  ends at its start with the host-stall error (see Page list).
* When the layer builder's current page ends with an error, it drops the
  line it is building and discards the answers of its ticket lookups still
  in flight. ``read_line`` of a parity is cleared when its pool drains or is
  cleared.
* The order in which slots return within one line is free (see Slots).

Each counterexample found on the way is written up as a test case in
``tests/cases/murphi``. None of them is run by a testbench yet.

Sizes and margins
-----------------

Block RAM
~~~~~~~~~

The device has 208 EBR of 18 Kbit. The count below is the plan that the RTL
is measured against. Each synthesis run reports the real figure (see the
README).

========================================= ===== ======================================
Unit, per side                            EBR   Largest tables
========================================= ===== ======================================
Sensor receiver (pixel FIFO)              1     512 x 30
Color unit (descreen line buffers)        15    2 lines x 5,120 x 24 bits, as 1K x 18
Window engine                             20    4 lines of luma and paper, 2 lines of rgb565
Component engine                          46    slots 14, run lists 12, hold 6, tickets 10
Band buffer (SDRAM FIFOs)                 4
Layer builder                             9     block sums 5, codes 3
Side total                                95
Both sides                                190
Host link (packet and command FIFOs)      6
Device total                              196   of 208
========================================= ===== ======================================

SDRAM traffic
~~~~~~~~~~~~~

The part moves one word a cycle at 133.33 MHz, 533 MB/s, and we plan on 70%
of that, 373 MB/s, for refresh, row changes and turnarounds. A line is written
once and read once. Per line, in words:

======================== ============== =================
Traffic                  Text page      Worst case
======================== ============== =================
Color                    2 x 3,840      2 x 3,840
Foreground and paper     2 x 320        2 x 320
Run count and codes      2 x 151        2 x 1,281
Records                  2 x 24         2 x 256
Total                    8,670          11,394
MB/s at 7,716 lines/s    268            352
======================== ============== =================

The text page has 300 runs and three kept components a line. The worst case
has 2,560 runs and 32 kept components a line, which is also the most that the
record ring can sustain.

Page-end drain and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

At a page end the band holds at most 1,039 lines of the page: the 1,024-line
horizon plus the 15 lines of skew (one of descreen, two of window, twelve of
hold). They drain while the next page is written, at the pace of the slower
of the layer builder and the SDRAM, and the band's reader adds the wait for
each record.

The layer builder takes a line's 321 plane and count words at one a cycle,
then one run code a cycle, then the 5,120 pixels at one a cycle. A code that
carries a ticket is looked up in the ticket pools, which take a lookup every
cycle and answer in request order, so a ticket at its root costs no more than
a resolved code. Each hop from a joined ticket to its parent adds 3 cycles.
The layer builder starts a line only once the pixels of the line before have
left its pipeline, and it takes the line's records only then. The band's
reader fetches each record in two reads, its bottom line first and then its
eight words, and each read waits for the one before, so records are fetched
one at a time after the line's pixels. In record_drain (below) a record took
92.4 core cycles of the reader: 23.0 for the bottom line, 66.4 for the eight
words, of which about 39 waiting for the layer builder to take a word, and 3
in the checks between. A line of ``R`` runs with ``H`` hops in all and ``K``
records therefore costs about 5,441 + ``R`` + 3 ``H`` + 92 ``K`` core
cycles. A line period of 11,664 core cycles holds this many lines without
hops:

============================ ====== ======= =========== ==================
Line                         Runs   Records Core cycles Lines a line period
============================ ====== ======= =========== ==================
Text page                    300    3       6,018       1.94
record_drain's first page    1,504  32      9,902       1.18
Worst case                   2,560  32      10,958      1.06
============================ ====== ======= =========== ==================

The SDRAM carries the next page's writes and the reads of the draining page.
The controller's command schedule loses cycles at each turn from reads to
writes (a WRITE waits ``READ_TO_WRITE``, six cycles, after the last READ), at
the row hit of each command in another 512-word block, at the PRECHARGE and
ACTIVE where the other stream holds another row of the same bank, and at each
refresh. The reader asks for 128-word chunks, only when the read FIFO has
room for a whole chunk and at most 64 words of write data wait, while the
writers send chunks of 32 color, 16 plane, 16 code and 8 record words, so
the two streams turn often. The top-level test drain_worst measured 71.2% of
the SDRAM's cycles moving words during a drain (7,855,656 words in
11,026,719 cycles) while the next page wrote 5,441 words a line. This is
close to the flat 70% above, and the budget uses the measured figure.

At 71.2% a line period moves 12,300 words. For text the next page writes
4,335 of them, and the 7,965 left read 1.84 lines of 4,335 words, fewer than
the layer builder's 1.94, so the SDRAM sets the pace and 1,039 lines drain in
73 ms. In the worst case the next page writes 5,697 words, and the 6,603 left
would read 1.15 lines of 5,729 words (the records' bottom lines included).
The reader and layer builder take only 1.06, so they set the pace, and
1,039 lines drain in 976 line periods, 126.5 ms. At that pace the SDRAM
moves 68.3% of its cycles, below the 71.2% of drain_worst but above the
66.3% that record_drain moved, which was paced by the reader as well, so no
run has shown the SDRAM at 68% with 64 short reads a line.

The last line of a page leaves the color unit and the window engine as they
flush, about 0.4 ms after the last scanned line, and its packets
reach the host within microseconds, because a draining side sends about 56
MB/s (4.61 MB in 82.6 ms in drain_worst), so both sides use about 110 MB/s
of the link's 400 MB/s. record_drain came out 0.9% slower than its line in
the table above (9,994 core cycles a line). With that added, the last mask
line reaches the host about 74 ms after the last scanned line for text and
about 127.7 + 0.4 = 128 ms in the worst case, a margin of 22 ms to 150 ms.

The worst case is not a legal page. A line of 2,560 runs is all one-pixel
runs a pixel apart, and every one of them touches a run of the next such
line, so no component can end on a line of 2,560 runs. With ``R`` runs a
line the hold keeps only the lines that fit in 5,632 runs (two lines at
2,560), and a component that is still open when its top line leaves the
hold takes a ticket, of which a page has 4,096. So most of 32 kept
components a line must end within the hold, and no component that the vote
keeps fits in two lines of one-pixel runs. The test page l1_combs of
record_drain comes as close as we found: combs of three lines that end 32 a
line beside a checkerboard that holds the page, 1,503 or 1,504 runs a line
(the test's comment in the top-level test list gives its design).

drain_worst itself drains 1,024 held lines of 4,311 words (about 294 runs
and 0.4 records a line) while a one-pixel checkerboard page writes 5,441
words a line. At 71.2% this gives 6,859 read words a line period, 1.59 lines,
and 83.4 ms for the drain. With the front side alone the test measured
82.6 ms from the last scanned line to the last mask line, and 0.28 ms to the
first. With both sides draining at once it measured 82.7 ms on each side. Because the 71.2% comes
from the same run, the match checks the arithmetic, not the share.

record_drain drains the 1,024 held lines of l1_combs, 5,201 words a line
with the records and their bottom lines, while the checkerboard page writes
5,441 words a line, on both sides at once. Its 32,672 records a side came
out with every packet equal to the model's, and the last mask line reached
the host 114.2 ms after the last scanned line on the front side and 114.3 ms
on the back, against 113.1 ms from the table. The SDRAM moved 66.3% of its
cycles meanwhile, and the reader spent 2,948 core cycles a line on records.
The 92.4 cycles a record come from this run, so the match checks the line
cost, not the record time.

A one-pixel checkerboard is one open component, so once its first lines
have merged, each of its 2,560 runs a line carries the component's ticket.
The band and layer builder testbench (``tb/unit/band/run.py``, case
checker_tickets, with the engine's own ticket pools answering) measures
8,024 to 8,037 core cycles for such a line, 69% of a line period and within
the 10,500 cycles (90%) that the testbench allows it. Before the lookups were
pipelined the same case took 13,142 cycles a line, more than a line period,
so 1,039 such lines would have needed 151 ms. Now the SDRAM sets the pace
here as well. With the next page writing 5,441 words a line, 6,859 words a
line period are left for reading, 1.26 lines of 5,441 words, and 1,039 held
lines drain in about 107 ms. The long top-level test ticket_drain checks this
on a 1,039-line checkerboard page and has not yet run to its end. The
second page of record_drain is 1,024 lines of the checkerboard, 994 of them
fully ticketed, held to its end with no page after it, and its last mask
line reached the host 92.0 ms after its last scanned line on both sides.

The page-end walk holds the lookups while it runs, at most 49,152 cycles
(0.55 ms), once a page. The line being read at that time takes that much
longer (11,790 cycles in checker_tickets, whose walk is short). Chains of
joined tickets cost 3 cycles a hop before the walk, and case checker_chains
(chains of four) reaches 14,944 cycles on a line.
