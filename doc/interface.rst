guiro-mrc interface
===================

This document defines what is seen at the pins, in the packets and in the
registers of guiro-mrc, fully enough to verify from. What the units compute is
in the specification (doc/spec.rst). Figures of outside parts that we have not
seen in a data sheet are marked *assumed*.

Top level
---------

=================== ====== ===== ========= ==========================================
Port                Dir    Width Standard  Use
=================== ====== ===== ========= ==========================================
ref_clk             in     1     LVCMOS33  25 MHz reference oscillator
front_rx_clk        in     1     LVDS      front sensor clock pair, 40 MHz
front_rx_data       in     4     LVDS      front sensor data pairs, 280 Mb/s
back_rx_clk         in     1     LVDS      back sensor clock pair
back_rx_data        in     4     LVDS      back sensor data pairs
front_sdram_clk     out    1     LVCMOS33  front SDRAM clock, 133.33 MHz
front_sdram_cke     out    1     LVCMOS33
front_sdram_cs_n    out    1     LVCMOS33
front_sdram_ras_n   out    1     LVCMOS33
front_sdram_cas_n   out    1     LVCMOS33
front_sdram_we_n    out    1     LVCMOS33
front_sdram_ba      out    2     LVCMOS33
front_sdram_a       out    13    LVCMOS33  A12 is driven low (see SDRAM)
front_sdram_dqm     out    4     LVCMOS33
front_sdram_dq      inout  32    LVCMOS33
back_sdram_*        same         LVCMOS33  back SDRAM, same set of ports
ft_clk              in     1     LVCMOS33  bridge clock, 100 MHz
ft_data             inout  32    LVCMOS33
ft_be               inout  4     LVCMOS33
ft_txe_n            in     1     LVCMOS33  bridge can take a word
ft_rxf_n            in     1     LVCMOS33  bridge has a word for us
ft_wr_n             out    1     LVCMOS33
ft_rd_n             out    1     LVCMOS33
ft_oe_n             out    1     LVCMOS33
ft_siwu_n           out    1     LVCMOS33  held high
ft_reset_n          out    1     LVCMOS33  bridge reset, low at power-on only
ft_wakeup_n         inout  1     LVCMOS33  not driven (pulled up on the board)
ft_gpio             inout  2     LVCMOS33  not driven
flash_cs_n          out    1     LVCMOS33  SPI flash select
flash_mosi          out    1     LVCMOS33
flash_miso          in     1     LVCMOS33
flash_wp_n          out    1     LVCMOS33  held high
flash_hold_n        out    1     LVCMOS33  held high
programn_out        out    1     LVCMOS33  open drain, low starts a reconfiguration
=================== ====== ===== ========= ==========================================

The flash clock is the configuration clock pin, driven through ``USRMCLK``.
The pins, banks and pin counts are in the pin and bank plan below.

Sensor link
-----------

Each front end sends a 40 MHz pixel clock on the clock pair and 28 bits per
clock on four data pairs, seven bits a pair, at 280 Mb/s. The clock pair feeds
the side's PLL directly, so its pattern cannot be sampled: in nextpnr an
``IDDR71B`` cannot share a pad with a PLL input. The receiver therefore finds
the word boundary on the data. The front end sends the constant 01 in the two
spare bits of every word and zeros for the color outside line valid, and it
keeps line valid low outside a page (assumed). The receiver tries each of the
seven bit slips in turn and locks when bits 27:26 read 01 for 8,192 clocks in
a row. It loses lock on the first word in which they do not. The run is
longer than a line period, so it always contains line blanking. A wrong slip
reads there either color bits, which are zero, or page valid and line valid
in the wrong places, which are not 01. The bit map is our
assumption, because the front end's own document is not at hand.

============== ============================================== ==========
Word bits      Meaning                                        Assumed
============== ============================================== ==========
7:0            red                                            yes
15:8           green                                          yes
23:16          blue                                           yes
24             line valid                                     yes
25             page valid                                     yes
27:26          spare, constant 01                             yes
============== ============================================== ==========

Data pair ``i`` carries word bits ``7i+6`` down to ``7i``, first bit first, in
the same bit slots as the clock pattern. A line is line valid high for exactly
5,120 clocks. The line period is 5,184 clocks at full rate, but the receiver
checks only the active length. Page valid rises before the first line valid of
a sheet and falls after the last.

Host packets
------------

The device sends a stream of 32-bit words to the host. Every packet begins
with a one-word header:

========= ======= ================================================
Bits      Field   Meaning
========= ======= ================================================
31:28     type    packet type, below
27        side    0 front, 1 back
26:25     page    page sequence number modulo 4
24:11     line    line, background row or bottom line, by type
10:0      length  payload words that follow
========= ======= ================================================

The side, page and line fields of reply and flash headers are 0. The word
0x00000000 is a filler, which the host skips where it expects a
header. The link sends fillers only in the restart sequence (see Framing and
link restarts). The sides share the link by round robin, one whole packet at
a time, so a packet is never interleaved with another.

====== =========== ======= ===================================================
Type   Name        Length  Payload
====== =========== ======= ===================================================
0      filler      0       header word 0 only
1      page start  2       page sequence number (32 bits), 5,120
2      mask        160     one mask line, bit ``x % 32`` of word ``x / 32``, 1 is text
3      background  1,920   one row of 2,560 pixels, three bytes a pixel
4      record      8       one kept component, below
5      page end    8       page counters, below
6      error       2       error code, lines of the page received
7      reply       2       answer to a register command, below
8      restart     1       link restart count
9      flash       n       bytes read in a flash transaction, four to a word, first byte in bits 7:0
10     sync        0       header word 0xA0000000 only
====== =========== ======= ===================================================

In the background payload, byte ``b`` of the row is bits ``8(b%4)+7`` down to
``8(b%4)`` of word ``b/4``, and pixel ``i`` is bytes ``3i`` (red), ``3i+1``
(green) and ``3i+2`` (blue).

Record payload:

====== ======================================================================
Word   Contents
====== ======================================================================
0      x0 (12:0), x1 (28:16), cont (29), forced (30), early (31)
1      y0 (13:0), y1 (29:16)
2      n, foreground pixels (22:0)
3      s, stroke candidates (22:0)
4      csum, contrast sum (30:0)
5      rsum (27:0)
6      gsum (28:0)
7      bsum (27:0)
====== ======================================================================

Page end payload, all counts for the page:

====== ======================================================================
Word   Contents
====== ======================================================================
0      lines
1      components decided (slot overflows not included)
2      components kept, which is the number of records
3      forced decisions at 1,024 lines
4      early decisions for want of a ticket
5      slot overflows
6      peak slots in use (15:0), peak tickets in use (31:16)
7      page sequence number
====== ======================================================================

The error packet's line field and its second payload word give the lines of
the page received when the error was seen. For errors 7 and 8 these are the
mask lines that reached the host, and for the others the lines that the
band had begun, a line cut by the error included. An error in the middle of
line ``y`` (counted from 1) therefore gives ``y``, with no mask line of that
line sent. The color unit holds a line back for its descreen window,
so error 10 on a page cut after line ``n`` gives ``n - 1``. Its codes are listed in the
specification under Page and error handling. A page whose start packet was
never sent can still end with an error packet, for example error 9 for a page
that was in the band behind the open page at a soft reset. Such an error 9
carries 0 lines and the page's own number, one above the page before.

Each side's band holds at most four pages. A page that starts while the page
four before it is still being sent is refused at its start, with no host
stall needed (specification, Band buffer, Page list). The host then gets, in
that page's place in the order, its page start packet and error 4 with 0
lines, and the pages before and after it come out whole. For example, a
400-line page beside a full-height rule drains for about 200 line periods,
so with four 24-line pages four line periods apart behind it, the fifth page
ends this way. The refusal counts in band register 15 (host-stall errors)
and sets neither bit of band register 2.

Output order
~~~~~~~~~~~~

For each side, the packets of a page come in this order: page start, then for
each line ``y`` the mask line ``y``, the background row ``y >> 1`` when ``y``
is odd or the last line, and the records with bottom line ``y`` in decision
order, then page end. An error replaces the rest of the page with one error
packet. The two sides' packets interleave at packet boundaries in any order,
and replies, restart, flash and sync packets go between any two packets.

Framing and link restarts
~~~~~~~~~~~~~~~~~~~~~~~~~

The host finds packets from the words alone. It reads a header, takes the
number of payload words that the length field gives, whatever they contain,
and then expects the next header. A bridge reset can cut a packet anywhere,
and the host cannot see the reset, so the link marks it in the stream. The
link guarantees the following:

* A packet is cut only by a bridge reset or by a core reset that clears a
  side's queue under it. After either, the next words are the restart
  sequence: 2,048 zero words, then a restart packet (header 0x80000001 and
  the restart count). A core restart also sends the sequence, unless the
  last word out was the count word of a restart packet, as when a lost
  ``ref_clk`` cuts a side packet and the link learns of the loss during the
  sequence that the cut started.
* The host receives exactly 2,048 zero words between the last word of a cut
  packet that reached it and the restart header. The link counts the words
  of the restart sequence that the bridge takes, as it counts the mask lines
  for error 7, and a sequence cut by another bridge reset goes on from the
  first word that the bridge did not take. A restart packet cut after its
  header is finished with its count word alone. The count goes up when the
  link hands the count word to the bridge, so it can skip a number.
* Zero words between packets appear only in the restart sequence, and every
  header is a nonzero word.
* When the link has nothing to send and its last word was zero, it sends a
  sync packet, so at most one sync word follows a packet.

No packet is longer than 1,921 words, so a cut packet is completed by at
most 1,920 of the zeros, and the host is between packets again before the
restart header arrives. A cut packet therefore always ends in a zero word
that the link sent as a filler, and fewer than 2,048 fillers follow it. A
whole packet is followed by another header, or by at least 2,048 fillers
before a restart header. The host's rule follows from this:

1. Between packets, a zero word is a filler and any other word is a header.
2. A complete packet whose last word is not zero is whole.
3. A complete packet whose last word is zero is held. It is whole when the
   next header is not a restart header, or once 2,048 fillers have followed
   it. It was cut, and is dropped, when a restart header comes after fewer
   than 2,048 fillers.

A restart header drops nothing else, and a word equal to a restart header
inside a payload (a background or record word can be 0x80000001) is payload
like any other. The link counts a packet as taken only when the bridge has
taken its last word, so the packets that the host keeps are exactly those
that error 7 counts. A reply or flash packet that is dropped is not sent
again, and the host must repeat the command.

Some cases, with a 160-word mask payload unless said otherwise:

========================================== ============================================= =========
Cut                                        What the host receives and does               Outcome
========================================== ============================================= =========
After the last word of a mask line whose   The line is held, and the 2,048th zero of the kept
last payload word is zero                  sequence lets it go before the restart header
After the last word of the page end of     The page end is held (its last word is the    kept
page 0                                     page number), then let go as above
Right after the header of a background row The row takes 1,920 zeros, and 128 fillers    dropped
                                           follow before the restart header
After 49 payload words of an all-zero mask The line takes 111 zeros, and 1,937 fillers   dropped
line                                       follow
After the first payload word of a record   The record takes 7 zeros, and 2,041 fillers   dropped
                                           follow
Right after a mask header, and again after The line takes 160 zeros, and 340 + 1,548     dropped
500 zeros of the restart sequence          fillers follow. Had the link sent all 2,048
                                           zeros again, 2,388 would follow and the line
                                           would pass as whole.
After the header of a restart packet       The next sequence is the count word alone,    kept
                                           which completes the packet
After all 2,048 zeros of the sequence      The next sequence is the restart packet alone as before
========================================== ============================================= =========

The rule relies on the bridge passing every word that it takes to the host,
in order. A held packet costs the host at most one packet time, because the
sync word or the next header follows it.

Host commands
-------------

The host writes command packets, each a header word and a payload:

====== ============= =========================================== ================
Op     Name          Header bits                                 Payload
====== ============= =========================================== ================
1      write         31:28 op, 27:20 tag, 15:0 register address  data word
2      read          31:28 op, 27:20 tag, 15:0 register address  none
3      flash         31:28 op, 27:20 tag, 15:8 bytes to read,    bytes to send,
                     7:0 bytes to send                           four to a word,
                                                                 first byte in
                                                                 bits 7:0
4      reboot        31:28 op, 27:20 tag                         0x5245424F
====== ============= =========================================== ================

Every write and read gets a reply packet. Its first payload word has the tag
(27:20), a status (18:16, below) and the address (15:0), and its second word
the data read (0 for a write). Commands are carried out one at a time in the
order received. The link reads the bridge only when it has no word that it
can send, or after 63 words written, and a command waits until the reply of
the one before has been handed to the packet scheduler, which takes it only
at a packet boundary, so while the host takes no words its commands wait
too, and a write has taken effect only once its reply has arrived. A sheet
whose page valid rises while a soft reset bit is still set is ignored with
no packet, even when the write that clears the bit was sent earlier, so the
host waits for the reply of a write that clears a soft reset bit or sets a
receiver enable before it lets the next sheet start. A flash
command selects the flash, sends the bytes, reads the requested number of bytes
while sending zeros, releases the select and returns a flash packet. The host
runs the flash protocol (erase, program, status poll) itself with these
transactions, at most 255 bytes each way in one command. An erase or program
that reaches the golden image is refused instead, with a reply of status 4
and no flash packet (see Golden image protection). A reboot with the right
payload waits until a status read shows the flash idle and then drives
``programn_out`` low for 100,000 ``ft_clk`` cycles (1 ms), which starts a new
configuration. The configuration engine loads the update image, or the golden
image when that fails (see SPI flash and field update). A reboot gets no
reply, and a wrong payload is dropped. A
header with an unknown op is dropped, which the host can tell from the missing
reply. The link cannot know its length, so it drops only that word, and the
host must send no payload with it.

====== ===================== ===================================================
Status Meaning               Data word
====== ===================== ===================================================
0      done                  the data read, or 0 for a write
1      no such register      0
2      timeout               0
3      core in reset         bit 17 set while ``ref_clk`` is lost, otherwise 0
4      flash command refused the command's opcode (31:24) and its 24-bit
                             address (23:0); the address field (15:0) is 0
====== ===================== ===================================================

Status 4 answers only a flash command, and statuses 0 to 3 only register
commands. Bit 19 is 0.

A register command waits for the core for at most 4,096 ``ft_clk`` cycles
(41 us). When the core does not answer in time, or is in reset, the reply
carries status 2 or 3 and the link takes the next command.

Registers
---------

A register address is a block number (11:4) and a register (3:0). Every block
has sixteen 32-bit registers, and registers 0 to 7 have the layout of the
register interface in the ellipse detection thesis, section 6.3.4, Table 6.3.

===== =========== =========================================================
Reg   Name        Meaning
===== =========== =========================================================
0     control     bit 0 soft reset, bit 1 enable (reset value 2)
1     status      bits 1:0 mirror control, other bits by block
2     error       sticky error bits by block, write 1 to clear
3     width       5,120, read only
4     height      lines of the side's last finished page, read only
5     pages       pages finished since reset, an error page not counted,
                  read only
6     column      0, because every unit works on whole lines
7     row         line the unit is working on, read only
8-15  block       configuration or status, by block
===== =========== =========================================================

The system and host link blocks read 0 in registers 4 to 7.

Setting the soft reset bit in any block of a side holds that side's whole
pipeline in reset until every such bit is clear again. Every page of that
side that has started and not yet ended then ends with error 9, even when the
bit is cleared again at once. Registers keep their values through a soft
reset. A write to a read-only register or
field is ignored. A read from a register that is not listed returns 0 with
status 1.

Configuration registers, the enable bit of register 0 included, are sampled
at each page start of their side, and a page runs with the values it started
with. Every unit takes its enable bit with its block at its page start, the
threshold block's without a load pulse. The threshold block instead takes
new values only after its load bit has been pulsed, as in the thesis.

====== ========================== ==========================
Block  Unit                       Clock
====== ========================== ==========================
0x00   system                     core_clk
0x01   host link                  core_clk
0x10   front receiver             core_clk
0x11   front color matrix         core_clk
0x12   front descreen, luminance  core_clk
0x13   front threshold            core_clk
0x14   front stroke               core_clk
0x15   front voting               core_clk
0x16   front component status     core_clk
0x17   front band                 core_clk
0x18   front layer builder        core_clk
0x20   back receiver (and so on)  core_clk
====== ========================== ==========================

The back side's blocks are the front's plus 0x10. Every block is in
``core_clk``. Status from other domains arrives through synchronizers.

System block (0x00)
~~~~~~~~~~~~~~~~~~~

==== ============================================================= ==========
Reg  Contents                                                      Reset
==== ============================================================= ==========
1    8 front clock good, 9 back clock good, 10 bridge clock good,  --
     11 core PLL lock, 12 SDRAM PLL lock, 13 front PLL lock,
     14 back PLL lock, 15 golden image
2    8 front clock lost, 9 back clock lost, 10 bridge clock lost,  0
     11 to 14 PLL lock lost, 16 core restarted, 17 reference
     clock lost since configuration (read only)
8    scratch                                                       0
9    flash unlock, held in the host link on ``ft_clk`` (see Golden  0
     image protection)
12   version (0x00020000)                                          --
13   edges of the front sensor clock in the last 1 us              --
14   edges of the back sensor clock in the last 1 us               --
15   edges of the bridge clock in the last 1 us                    --
==== ============================================================= ==========

A sensor clock is good when its count is 38 to 42 edges in a 1 us window, and
the bridge clock when its count is 95 to 105.

Host link block (0x01)
~~~~~~~~~~~~~~~~~~~~~~

==== ============================================================= ==========
Reg  Contents                                                      Reset
==== ============================================================= ==========
1    bit 2 link up (the bridge domain is out of reset)             --
2    bit 0 link lost (bridge reset), bit 1 front page ended by a   0
     soft reset, bit 2 back page ended by a soft reset
8    bridge resets seen since the core reset                       0
9    front packets queued for the link                             0
10   back packets queued for the link                              0
11   register commands that reached the register bus               0
==== ============================================================= ==========

The counters count in ``core_clk`` and wrap at 2\ :sup:`32`. A packet is
counted when its header enters the side's crossing FIFO, so a packet that a
bridge reset drops is counted too, and the error 9 packets that the link
makes itself are not. Register 11 counts every command that the
bus answered, with status 0 or 1, and not those answered by the link with
status 2 or 3. The enable and soft reset bits of this block have no effect.
Registers 12 to 15 are not listed.

Receiver block (0x10)
~~~~~~~~~~~~~~~~~~~~~

==== ============================================================= ==========
Reg  Contents                                                      Reset
==== ============================================================= ==========
1    bit 2 locked, bit 3 page open                                 --
2    bit 0 lock lost in a page, bit 1 short or long line, bit 2    0
     clock lost in a page, bit 3 page too long
12   alignment: bit slot of the word boundary (2:0)                --
13   lines received in the open page, or in the last page until    --
     the next one starts
14   short or long lines since reset                               0
15   lock losses since reset                                       0
==== ============================================================= ==========

Enable clear ignores page valid, so no page starts.

Color matrix block (0x11)
~~~~~~~~~~~~~~~~~~~~~~~~~

Registers 8 to 13 hold two signed fields each, in bits 15:0 and 31:16. A
register keeps only the low 12 bits of a coefficient field and the low 9 bits
of an offset field, sign-extended in use, and its other bits read as 0 (M00
written as 0xFFFF reads back 0x0FFF).

==== ========================= ============
Reg  Bits 15:0, bits 31:16      Reset
==== ========================= ============
8    M00, M01                  1,024, 0
9    M02, M10                  0, 0
10   M11, M12                  1,024, 0
11   M20, M21                  0, 0
12   M22, O0                   1,024, 0
13   O1, O2                    0, 0
==== ========================= ============

Enable clear passes the pixel unchanged.

Descreen and luminance block (0x12)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==== ============================================================= ==========
Reg  Contents                                                      Reset
==== ============================================================= ==========
8    v0 (7:0), v1 (15:8), h0 (23:16), h1 (31:24)                   see below
9    h2 (7:0)                                                      see below
10   KR (15:0), KG (31:16)                                         4,899, 9,617
11   KB (15:0)                                                     1,868
12   PAPER_LEVEL (7:0), PAPER_CHROMA (15:8)                        see below
==== ============================================================= ==========

Enable clear turns the descreen filter off (``F = C'``). Luminance and the
paper mask always run.

Threshold block (0x13)
~~~~~~~~~~~~~~~~~~~~~~

This block follows the adaptive thresholding core of the ellipse detection
thesis, section 6.3.8.4, Table 6.5, with the window height in register 11,
which the thesis leaves reserved.

==== ============================================================= ==========
Reg  Contents                                                      Reset
==== ============================================================= ==========
8    bit 0 internal reset (no effect), bits 2:1 output select,     0
     bit 3 load
9    k, window width, odd, 1 to 33                                 33
10   C, offset (7:0)                                               see below
11   h, window height, 1, 3 or 5                                   5
12   version (0x00010000), read only                               --
13   current k (7:0), current h (15:8), read only                  --
14   current C, read only                                          --
15   K, the largest k (33), read only                              --
==== ============================================================= ==========

New values of k, C and h are written to registers 9 to 11, and then bit 3 of
register 8 is set and cleared. The values are taken at the next page start of
the side. A value out of range at that point (k even, 0 or above 33, h not 1, 3
or 5) sets error bit 0, and the old values stay. Output select 0 is the only
one supported, and any other value in register 8 at the page start that
takes the load sets error bit 1 and is taken as 0. Enable clear makes every pixel background.

Stroke block (0x14)
~~~~~~~~~~~~~~~~~~~

==== ============================================================= ==========
Reg  Contents                                                      Reset
==== ============================================================= ==========
8    SOBEL_MIN (10:0)                                              see below
9    CONTRAST_MIN (7:0)                                            see below
10   FLOOR (7:0)                                                   see below
12   foreground pixels of the last page                            --
13   stroke candidates of the last page                            --
==== ============================================================= ==========

Voting block (0x15)
~~~~~~~~~~~~~~~~~~~

==== ============================================================= ==========
Reg  Contents                                                      Reset
==== ============================================================= ==========
8    VOTE_MIN_PIXELS (22:0), VOTE_MAX_EDGE (31:23)                 see below
9    VOTE_MAX_WIDTH (12:0), VOTE_MAX_HEIGHT (26:16)                see below
10   VOTE_MIN_CONTRAST (7:0), VOTE_MIN_STROKE (15:8),              see below
     VOTE_MAX_FILL (24:16), VOTE_DOT_PIXELS (31:25)
11   VOTE_FILL_AREA (23:0), VOTE_MIN_EDGE (31:24)                  see below
12   components decided in the last page                           --
13   components kept in the last page                              --
14   forced decisions in the last page                             --
15   early decisions in the last page                              --
==== ============================================================= ==========

Enable clear keeps every component.

Component status block (0x16)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==== ============================================================= ==========
Reg  Contents                                                      Reset
==== ============================================================= ==========
2    bit 0 line overrun (error 11)                                 0
12   peak slots in use, last page                                  --
13   peak tickets in use, last page                                --
14   slot overflows, last page                                     --
15   peak runs in the hold, last page                              --
==== ============================================================= ==========

Band block (0x17)
~~~~~~~~~~~~~~~~~

==== ============================================================= ==========
Reg  Contents                                                      Reset
==== ============================================================= ==========
1    bit 2 SDRAM initialized                                       --
2    bit 0 band full, bit 1 late ticket                            0
12   line slots in use                                             --
13   records in the ring                                           --
14   peak line slots in use since reset                            0
15   host-stall errors since reset                                 0
==== ============================================================= ==========

Layer builder block (0x18)
~~~~~~~~~~~~~~~~~~~~~~~~~~

==== ============================================================= ==========
Reg  Contents                                                      Reset
==== ============================================================= ==========
8    PAPER_WHITE red (7:0), green (15:8), blue (23:16)             0xFFFFFF
12   mask lines sent, last page                                    --
13   records sent, last page                                       --
==== ============================================================= ==========

Tuned reset values
~~~~~~~~~~~~~~~~~~

The values marked "see below" were tuned on the tuning page set, and the
quality document (guiro-mrc quality) gives the figures that they reach. The
last column is the reset value of the whole register.

================= ========== ================================
Register          Reset      Register word at reset
================= ========== ================================
v0, v1            86, 85     0x12 reg 8 = 0x2A565556
h0, h1            86, 42
h2                43         0x12 reg 9 = 0x0000002B
PAPER_LEVEL       200        0x12 reg 12 = 0x000018C8
PAPER_CHROMA      24
C                 16         0x13 reg 10 = 0x00000010
SOBEL_MIN         100        0x14 reg 8 = 0x00000064
CONTRAST_MIN      32         0x14 reg 9 = 0x00000020
FLOOR             180        0x14 reg 10 = 0x000000B4
VOTE_MIN_PIXELS   64         0x15 reg 8 = 0xA0000040
VOTE_MAX_EDGE     320
VOTE_MAX_WIDTH    5,120      0x15 reg 9 = 0x04001400
VOTE_MAX_HEIGHT   1,024
VOTE_MIN_CONTRAST 0          0x15 reg 10 = 0xC0980000
VOTE_MIN_STROKE   0
VOTE_MAX_FILL     152
VOTE_DOT_PIXELS   96
VOTE_FILL_AREA    294,912    0x15 reg 11 = 0x17048000
VOTE_MIN_EDGE     23
================= ========== ================================

Requests that meet
------------------

========================================= ===================================================
Case                                      Outcome
========================================= ===================================================
Register write during a page              Taken at the next page start of that side.
Threshold load pulse during a page        Taken at the next page start. A second pulse before
                                          then takes the values present at the page start.
Register read and write to one register   Commands run one at a time in arrival order.
Both sides have a packet ready            Round robin per packet, starting with the front side
                                          after reset.
Reply ready while a side sends a packet   The reply goes after that packet.
Page valid rises while a page drains      The new page starts. Both pages share the band.
Error while the previous page drains      Only the failing page ends. The earlier page
                                          drains normally.
A page starts while the page two before   The page takes the same ticket pool once the
drains                                    earlier page's page-end walk is done, and the
                                          earlier page's tickets resolve from its
                                          verdict table.
A fifth page starts while four are in     The fifth page ends with error 4 at its start.
the band
Soft reset bit set during a page          The page ends with error 9.
Soft reset bit set while a page drains    The draining page ends with error 9, and every
                                          later page of the side that has started follows
                                          with error 9 and 0 lines. The next sheet starts
                                          as page 0.
Reboot while pages are open               The reboot goes ahead. Open pages get no record.
Reboot queued behind a flash command      The reboot waits for the transaction to end, so the
                                          flash is deselected for the whole PROGRAMN pulse.
Reboot while the flash is busy            The reboot waits until a status read shows the
                                          flash idle, then pulls PROGRAMN (see Reboot and
                                          the flash busy bit).
========================================= ===================================================

The tables below go through the RTL for every other place where two
requests can meet on one register, command slot, link or SDRAM. Each row names
the file that gives the outcome and the test that reaches the case, or "none"
where no test does. A testbench can check every outcome here at the pins and
in the packets.

Registers
~~~~~~~~~

A block answers from the value that a register holds in the cycle in which the
block sees the request, and a write takes effect at the end of that cycle.
Every rule below follows from that.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Meeting
     - Outcome
     - RTL
     - Test
   * - Read of a counter in the cycle in which it counts
     - The read returns the value before the count. The count shows in the
       next read. Register 11 of the host link block counts a command when its
       reply is ready, so a read of it never includes itself.
     - regs_rx.sv, regs_band.sv, regs_host.sv
     - none
   * - Write of ones to a sticky error bit in the cycle in which the bit is set
       again
     - The bit stays set. Bits not written with a one keep their value.
     - regs_system.sv, regs_rx.sv, regs_threshold.sv, regs_host.sv,
       regs_band.sv
     - none
   * - Read of the edge counts (system registers 13 to 15) while a window ends
     - The read returns the last count that was seen twice in a row in
       ``core_clk``, which is always a whole count of one window.
     - regs_system.sv
     - none
   * - Configuration write while a page of the side starts
     - Each unit takes its block at its own page start: the color unit
       (blocks 0x11 and 0x12) when the receiver passes the page start on, the
       window engine (0x13, 0x14), band buffer and layer builder's paper white
       (0x18) when the color unit passes it on, and the component engine
       (0x15) when the window engine passes it on. A write whose bus cycle
       comes before a unit's page start cycle reaches that page in that unit,
       and a write in the same cycle or later reaches the next page. A write
       that lands between the page starts of two units therefore applies to
       the page in the later units only. The host should change the settings
       of a side only between sheets. The span between the first and the last
       unit's page start has not been measured. The component engine's run
       extractor samples block 0x15 on ``core_clk`` as the page start beat
       passes it, ahead of the run FIFO, so the point is the same at both
       speed grades.
     - color_unit.sv, window_engine.sv, component_runs.sv, regs_layer.sv,
       side_pipeline.sv
     - vote_before and vote_after for block 0x15, within a few ``core_clk``
       cycles of the page start; none for the other blocks
   * - Threshold load pulse in the cycle of a page start
     - The page start takes a load that was armed before that cycle, and the
       new pulse arms the next page start. A load armed while values of k, C
       or h are written takes the values present at the page start. A write to
       registers 9 to 11 in the cycle of a loading page start is not taken by
       that load, and waits for another pulse. A register write and a load
       pulse cannot come in one cycle, because the pulse is itself a write to
       register 8.
     - regs_threshold.sv
     - none (the pixel unit case abort loads bad values, not in the cycle
       of a page start)
   * - Receiver enable changed during a sheet
     - The enable is looked at only when the page start leaves the pixel
       FIFO, so a page that has started runs to its end when the enable is
       cleared, and a sheet whose start was ignored stays ignored when it is
       set.
     - sensor_reader.sv
     - none
   * - Soft reset bit set and cleared within one page
     - The side's units are held in reset from the first packet boundary of
       the side's link writer at which a soft reset bit of the side is set,
       until two cycles after the last such bit is clear. While a bit is set no
       new packet starts. If the bits are cleared before a boundary is
       reached, nothing is reset and the page goes on. Otherwise every page of
       the side that has started and not ended gets error 9, the rest of the
       sheet is not taken, and the next sheet starts clean as page 0. The
       register blocks keep their values throughout. The error packets need
       room in the link's FIFO, which is full while the host stalls. The
       writer owes the errors from the boundary on, so bits cleared before
       the first word has gone in still give error 9, after the units have
       left reset. Until the errors are out, the writer holds back the next
       page's start packet.
     - side_pipeline.sv, host_side_writer.sv
     - soft_reset (bit left set for the rest of the page), soft_pulse (bit
       cleared with error 9 waiting in front of a full FIFO), soft_tail (a
       page draining and the next in the band), soft_walk (the next page in
       its page-end walk)
   * - Paper white written while an earlier page drains
     - The layer builder keeps one paper white for even and one for odd
       page numbers, each taken at the band's page start, so a draining page
       keeps its own value.
     - regs_layer.sv
     - none
   * - Register command to a side whose units are in soft reset
     - Answered as usual, because the register blocks are reset only with the
       core.
     - side_pipeline.sv
     - soft_reset

Host commands
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Meeting
     - Outcome
     - RTL
     - Test
   * - Two commands back to back
     - The second waits in the link's 16-word queue until the reply or flash
       packet of the first has been handed to the scheduler, so replies come
       in command order. The queue stops taking words from the bridge when
       fewer than six places are left.
     - host_command.sv
     - registers
   * - Register command while the core is in reset
     - Reply with status 3 and no access, so a write is not carried out. A
       command that is waiting for the core when the reset starts also gets
       status 3, and a write that reached the bus before the reset is lost
       with the registers. While ``ref_clk`` is lost the reply's data word
       is 0x00020000, and otherwise 0.
     - host_command.sv
     - registers, reference_lost
   * - Register command in the first cycle after a core, SDRAM or sensor
       reset ends
     - The link treats the core as in reset (status 3) until it sees both
       sides' packet FIFOs running again, two ``core_clk`` and two
       ``ft_clk`` edges after the core reset ends. The read that core_alone
       sends in the first cycle after the reset reaches the link after that
       and gets status 0, but a faster bridge path could see status 3, which
       no test reaches. After a reference reset the core PLL
       may still be locking, and the reply is then status 3. SDRAM and sensor
       resets do not touch the register path.
     - host_command.sv, reg_bus.sv
     - core_alone, sdram_alone, front_sensor_alone, reference_alone
   * - Bridge reset while a register command is in flight
     - The queue and the reply are lost. A write whose request had reached
       the core before the reset is carried out all the same, so after a link
       restart the host must read back what it wrote.
     - host_command.sv, reg_bus.sv
     - none
   * - Answer of a timed-out command arriving late
     - The link flips a sequence bit with every register request, and the
       register bus returns the bit of the command that it answers. The link
       takes an acknowledge only with its own bit, so a late answer is never
       taken for the next command. When the bus still holds the old answer
       as the next request arrives, that command times out as well (status
       2) and is not carried out, and the one after it runs normally. The
       host must therefore read back after any status 2. The register bus
       answers within a few ``core_clk`` cycles of seeing a command, so a late
       answer needs a core clock that stops without a core reset.
     - host_command.sv, reg_bus.sv
     - registers (the timeout with the acknowledge forced low, and a late
       answer with the link's view of the acknowledge forced low and the
       bus's view of the request forced high)
   * - Reboot while an erase or program runs
     - The link reads the flash status until the busy bit is clear and only
       then starts the 1 ms pulse, so PROGRAMN falls about 1 us after the
       part goes idle.
     - host_command.sv
     - flash_reboot_busy, flash_reboot_busy_golden
   * - Flash or register command while a reboot is pending
     - The command waits in the queue until the busy wait and the whole
       pulse have ended. On a part the new configuration takes the pins
       during the pulse, so such a command is never carried out (assumed,
       not checked on a part).
     - host_command.sv
     - none (flash_update waits for the pulse to end)
   * - Second reboot behind the first
     - It waits until the first pulse has ended, then waits for an idle
       flash and gives a pulse of its own.
     - host_command.sv
     - none
   * - Flash unlock write and a flash command
     - Commands are carried out in order, so a flash command sent after the
       write that unlocks is judged unlocked, and one sent before it locked.
     - host_command.sv
     - flash_guard
   * - Flash, reboot or flash unlock command while the core is in reset
     - Carried out as usual, because none of them passes through the core.
     - host_command.sv
     - none
   * - Bridge reset during a flash transaction
     - The flash select rises at once, within a byte or not, and the flash
       packet is lost. Whether the part carries out a program or erase cut
       this way is the part's own rule (a W25Q-class part is assumed to act
       only on a select that rises at a byte boundary), so the host must read
       the status and the data back after a link restart.
     - flash_spi.sv
     - none
   * - Bridge reset during the PROGRAMN pulse
     - The pulse ends when the bridge reset is asserted, about 0.2 to 1.2 us
       after ``ft_clk`` stops, because the reboot timer runs on ``ft_clk``. That is
       still far longer than the assumed 55 ns minimum.
     - host_command.sv
     - none
   * - Header with an unknown op
     - Only that word is dropped. Any words that the host meant as its
       payload are read as headers.
     - host_command.sv
     - none

Link and packets
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Meeting
     - Outcome
     - RTL
     - Test
   * - Packets waiting at a packet boundary
     - The order is free at packet boundaries, and the scheduler takes, in
       this order: the restart sequence, a pending error 7 or 8 (front side
       first), a reply or flash packet, and the two sides' packets by round
       robin. The round robin gives the next turn to the side that did not
       send last, and a reply does not change the turn. A packet, once
       started, goes out whole.
     - host_scheduler.sv
     - pages, stalls
   * - Soft reset request while a side's packet is in flight
     - The packet finishes first, and the error 9 packets follow it.
     - host_side_writer.sv
     - soft_reset
   * - Core restart while the link still acknowledges the previous one
     - The new restart is kept pending and raised once the acknowledge has
       fallen, so no restart is cleared unseen.
     - clock_reset.sv
     - none
   * - Bridge reset and core restart together
     - As in the specification under Resets of one domain: error 8 takes the
       place of an error 7 not yet sent.
     - host_scheduler.sv
     - none (a lost ``ref_clk`` no longer resets the bridge domain)
   * - ``ref_clk`` lost for good while both sides have a page open
     - The link sends the restart sequence and error 8 on each side with the
       mask lines that reached the host, answers every register command with
       status 3 and bit 17 set, and sends nothing more of those pages (see
       the specification under Lost reference clock). The clock's return
       adds no second restart or error.
     - clock_reset.sv, host_scheduler.sv, host_command.sv
     - reference_lost, reference_alone (a clock that returns after 20 us)

Band and SDRAM
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Meeting
     - Outcome
     - RTL
     - Test
   * - Write chunk and read command ready in one cycle
     - The write arbiter and the band reader share one command FIFO into the
       controller. The write command goes first and the read command takes
       the next free cycle. The words of a write chunk are all in the write
       FIFO before its command is pushed.
     - band_buffer.sv
     - band unit testbench, saturated SDRAM case
   * - Several writers with a chunk ready
     - Whole chunks, in a fixed order: color, then the two planes, then run
       codes, then a record.
     - band_buffer.sv
     - band unit testbench
   * - Read and write of one address
     - The controller carries out commands in the order of the FIFO, so a
       read returns what every earlier write command wrote.
     - sdram_controller.sv
     - random controller test, 20 seeds
   * - Refresh due during a transfer
     - Every word is its own READ or WRITE of burst length 1, so a refresh
       never cuts a burst in the part. When the refresh timer (1,000 cycles)
       runs out, no further word of the command is issued, the open banks are
       precharged once tRAS and tWR allow, REFRESH follows, and the command
       goes on with an ACTIVE after tRFC. Read words issued before the refresh
       return their data as usual.
     - sdram_controller.sv
     - SDRAM model's refresh interval check in every band and top-level test

SDRAM
-----

Each side has one 32-bit SDR SDRAM on its own pins. We assume a 256 Mbit part
organized as 8M x 32, four banks of 4,096 rows of 512 columns, at 133.33 MHz
with CAS latency 3. A12 is wired so that a 512 Mbit part fits the footprint,
and the controller drives it low. The testbench's SDRAM model checks these
figures, all assumed:

=========================== ============== ================
Parameter                   Value          Cycles at 7.5 ns
=========================== ============== ================
CAS latency                 3 cycles       3
tRCD, activate to command   18 ns          3
tRP, precharge period       18 ns          3
tRAS, activate to precharge 42 ns min      6
tRC, activate to activate   60 ns          8
tRRD, bank to bank          12 ns          2
tWR, write recovery         15 ns          2
tRFC, refresh period        66 ns          9
tMRD, mode register         2 cycles       2
Refresh interval            7.8 us at most 1,040
Power-up wait               200 us         26,667
=========================== ============== ================

Commands, addresses and write data leave from output DDR cells and read data
is captured in input DDR cells, all on ``sdram_clk``, because an ECP5 I/O cell
has one clock. The clock pin leaves from an output DDR cell on the
phase-shifted PLL output (``sdram_clk_shift``), which leads ``sdram_clk`` by 45
degrees, so that the part samples each word 2.81 ns after it leaves. The I/O
budget chooses that lead and works the margins and the read latency that it
gives.

USB FIFO bridge
---------------

The bridge is a 32-bit synchronous FIFO bridge of the FT601 class in its
single-channel 245 mode, at 100 MHz. Its timing figures are assumed and given
in the I/O budget. The device writes a word by driving ``ft_data``,
``ft_be`` = 1111 and ``ft_wr_n`` low in the same cycle, on the ``ft_txe_n``
that it saw two cycles earlier. The bridge takes a word at each rising edge
at which ``ft_wr_n`` and ``ft_txe_n`` are both low, and a word put out while
``ft_txe_n`` is high is sent again. The link assumes, as of an FT601-class
bridge, that ``ft_txe_n`` once high stays high for at least three cycles, and
once low stays low until the bridge has taken a word (both assumed). A bridge
that breaks this gets nothing, for example one that drops ``ft_txe_n`` for
three cycles in a hundred and takes no word in them.
It reads by driving ``ft_oe_n`` low when ``ft_rxf_n`` is low, then ``ft_rd_n``
low. The bridge drives the head word of its queue from the cycle after it sees
``ft_oe_n`` low, and the link takes the word that is on the bus at each rising
edge at which ``ft_rd_n`` and ``ft_rxf_n`` are both low, after which the bridge
drives the next word. The bus turns around with one idle cycle each
way. While the bridge domain is in reset, ``ft_wr_n``, ``ft_rd_n`` and
``ft_oe_n`` are held high by their output registers' preset and the bus is
released, so the bridge can take no word when its clock returns.

SPI flash and field update
--------------------------

The configuration flash is a 128 Mbit serial NOR part of the W25Q class
(JEDEC ID EF 40 18 in the testbench), read by the FPGA in SPI master mode at
power-up and after every PROGRAMN pulse. After configuration the design owns
it: ``flash_spi`` runs SPI mode 0 at a quarter of ``ft_clk`` (25 MHz), and its
clock reaches the configuration clock pin through ``USRMCLK``. The host erases,
programs and reads the part with flash commands.

============ ===================================================================
Address      Contents
============ ===================================================================
0x000000     update image: 256 bytes of 0xFF, then the bitstream
0x800000     golden image, laid out the same way
0xFFFF00     jump page: a configuration header and a jump to 0x800000
============ ===================================================================

Both images are packed with ``ecppack --compress`` and without
``--bootaddr``, so multi-boot is off and every configuration, at power-up or
after PROGRAMN, starts at address 0. ``ecpmulti`` turns multi-boot on and
points each image's next boot address at the image after it, so with its
layout the next PROGRAMN would, we assume, load the golden image instead of a
fresh update.
The usercode tells the images apart (0x00020000 for the update, 0x474F4C44 for
the golden image), and the system block's bit 15 tells the host which build
answers. The golden image has no side pipelines. Only its system and host
link blocks answer, every side block answers status 1, its SDRAM pins idle
with the parts deselected, and system register 1 bits 8 and 9 read 0. The golden image and the jump page sit in the upper half, which the
logic guards (below). A W25Q-class part could also write-protect that half as
one block through its status register, but the design sets no such
protection, and this was not checked against a data sheet.

``flow/flash_image.sh`` (``make flash``) packs the committed seed of each
build and lays out the whole part, and ``tools/flash_image.py check`` then
reads the image back. It fails unless each image begins with 256 bytes of
0xFF and a preamble, carries the LFE5U-85F IDCODE (0x41113043) and the multi-boot
bit clear, passes the CRC-16 of every frame, dictionary, usercode and block
RAM write, has the expected usercode, ends with DONE, and has the SHA-256
recorded when it was built. The gaps must be erased and the jump page must
send the engine to the golden image. The jump page is byte for byte the one
that ``ecpmulti --golden`` writes, which ``make flash-test`` confirms, and in
the same place, the last page of the part. Packed from the sixth place and
route (runs/pnr-sixth, seed 2), the update image is 1,694,156 bytes, and the
golden image (runs/pnr-golden, seed 1) 326,348 bytes.

Golden image protection
~~~~~~~~~~~~~~~~~~~~~~~

The host link refuses every erase or program that could change a byte at
0x800000 or above, which holds the golden image and the jump page, unless the
flash unlock register holds its key. A refused command never selects the
flash. Its payload words are dropped, and the host gets a reply of status 4
whose data word holds the opcode and the address, in place of the flash
packet. The link judges a command by its first four bytes:

======================== ============================================================
Opcode                   Refused while locked when
======================== ============================================================
20, 52, D8 (erase 4 KB,  fewer than four bytes are sent, or the address is 0x800000
32 KB, 64 KB)            or above
02, 32 (page program)    fewer than four bytes are sent, the address is 0x800000 or
                         above, or the last data byte (address plus data bytes
                         minus 1, as if the program did not wrap) is 0x800000 or
                         above
60, C7 (chip erase)      always
any other                never
======================== ============================================================

Erase blocks are aligned to their size, so an erase reaches the upper half
exactly when its address does. A program is judged on its last byte without
the part's wrap inside its page, so a program from 0x7FFFFE to 0x800001 is
refused although the part would wrap it to 0x7FFF00. The refusal leaves the
write enable latch as the host set it, so the host should send write disable
(04) after one. A program that ends at 0x7FFFFF is carried out.

================= ============================================================
Register          Flash unlock, system block register 9 (address 0x0009)
================= ============================================================
Key               0x554E4C4B
Write             the key unlocks, any other value locks; reply status 0
Read              1 while unlocked, otherwise 0; the key never reads back
Reset             locked by every bridge reset and at configuration
Core reset        no effect, and status 0 even while the core is in reset
================= ============================================================

The register lives in the host link on ``ft_clk`` beside the flash engine, so
the core never sees an access to it and the golden image has it too. It stays
unlocked until it is written again or the bridge domain resets. A factory or
a service tool unlocks it, writes the golden image and the jump page, and
locks it again.

Reboot and the flash busy bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reboot with the right key does not pull ``programn_out`` low at once. The
link first reads the flash status (05, one byte) and repeats the read until
bit 0 (busy) is clear. Each read takes about 0.9 us, and there is no limit to
the wait, because a chip erase can keep the part busy for minutes. Commands
behind the reboot wait in the queue until the 1 ms pulse has ended. While the
link waits, the host sees no reply and the queue fills, so it should still
poll the status itself before it reboots, as in the field update below.

Field update
~~~~~~~~~~~~

The host updates the flash in this order, and the testbench's test
flash_update does the same on both builds:

1. Read the system block's register 1 to see whether the golden image runs.
2. For each 4 KB sector of the update region, send write enable (06), sector
   erase (20 and a 24-bit address), and status reads (05) until bit 0 (busy)
   clears. Bit 1 (write enable latch) must be set after 06 and clear after
   the erase.
3. Program the image with write enable and page program (02, address, data),
   at most 251 data bytes a command because a command sends at most 255
   bytes, and never across a 256-byte page end, where the part wraps to the
   start of the page. Poll the status after each program.
4. Read the region back with read commands (03, address) of at most 255 bytes
   and compare.
5. Wait until the status shows the part idle, then send the reboot command.

The host must never write from 0x800000 up, which holds the golden image and
the jump page. The link refuses such a write unless the flash unlock register
holds its key.

On PROGRAMN low the FPGA starts a new configuration from address 0. If the
update image is corrupt, the dual-boot feature makes the engine load the
golden pattern instead ("LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual
Boot and Multiple Boot Feature", Introduction), through the jump page in the
last page of the part, where ``ecpmulti`` puts it. The golden image answers the host, takes a new update in the
same way, and its reboot starts again from address 0. We could not read the
"ECP5 and ECP5-5G sysCONFIG Usage Guide" or the data sheet here, so the
following are assumed and unchecked: that a bad preamble, a wrong IDCODE and a
CRC error each lead to the jump page; that an erased update region (no
preamble at all) does too, and after how long the engine gives up on it; that
the jump page must be in the last page of the part; and the minimum PROGRAMN
low time, taken as 55 ns, against which the design's 1 ms has a wide margin.

The flash model's busy times are assumed typical W25Q-class figures: 45 ms for
a sector erase and 0.4 ms for a page program. The CI tests shorten them to
500 us and 50 us, which changes only the number of status polls, because the
design times nothing in the flash. The test flash_update_typical (make
top-long) runs the golden build with the typical times.

Simulation covers the host's side of the update: the command packets, the
flash model's erase, program, page wrap, write enable latch and busy bit, the
read back, and the PROGRAMN pulse (1 ms, exactly one pulse, flash idle and
deselected throughout), on the whole design and on the golden build. The test
flash_short_pulse cuts the reboot timer after one cycle and passes only if the
pulse check reports it. On both builds, flash_guard sends sector, block and
chip erases and programs of 0x800000, of the jump page and from 0x7FFFFE to
0x800001, each refused while locked, then the same erases and programs with
the key, and flash_reboot_busy sends a reboot right after a sector erase and
again after a page program and requires two or more busy status reads before
PROGRAMN falls. flash_guard_forced holds the unlock register unlocked, and
flash_reboot_idle holds the flash's data line low during the reboot, so that
the design reads the part as idle; each must fail its own check. Nothing here models the configuration engine, so the
jump to the golden image, the reaction to a bad image, the configuration time
and what PROGRAMN does to the pins are not simulated. On a part the pins go to
high impedance once configuration starts, so the pulse really ends then.

Clocks
------

``ref_clk``, ``ft_clk`` and the two sensor clock pairs come in on pins, the
four PLLs make the other clocks from them, and the internal oscillator runs
the watch of ``ref_clk``. One netlist serves both speed grades, so the
clocks below are those of either part.

=============== ========== ======== ================================ ========================================
Clock           Frequency  Period   Source                           Used by
=============== ========== ======== ================================ ========================================
ref_clk         25 MHz     40.0 ns  board oscillator, pin W25        power-on count, reset sequencer, clock
                                                                     monitors, receiver edge clock start-up
front_eclk      140 MHz    7.14 ns  UL PLL CLKOS from front_rx_clk,  front IDDR71B gearboxes and CLKDIVF
                                    through an ECLKSYNCB
front_sclk      40 MHz     25.0 ns  CLKDIVF of front_eclk by 3.5     front receiver, write side of its
                                                                     pixel FIFO
back_eclk       140 MHz    7.14 ns  UR PLL CLKOS from back_rx_clk,   back IDDR71B gearboxes and CLKDIVF
                                    through an ECLKSYNCB
back_sclk       40 MHz     25.0 ns  CLKDIVF of back_eclk by 3.5      back receiver, write side of its
                                                                     pixel FIFO
core_clk        90 MHz     11.11 ns LL PLL CLKOP from ref_clk        color units, window engines, the
                                                                     component engines' run extractors and
                                                                     ticket lookups, core side of the band
                                                                     buffers, layer builders, host link core
                                                                     side, register bus and blocks
loop_clk        78.75 MHz  12.70 ns LL PLL CLKOS, same VCO           component engines from the run FIFO's
                                                                     read side to the output queues:
                                                                     controller, hold, scan, merge loop,
                                                                     vote, ticket pools' port A and return
                                                                     engine
sdram_clk       133.33 MHz 7.50 ns  LR PLL CLKOP from ref_clk        SDRAM controllers and the SDRAM side of
                                                                     the band buffers' FIFOs, read capture
sdram_clk_shift 133.33 MHz 7.50 ns  LR PLL CLKOS, 0.94 ns ahead of   output DDR cells of the two forwarded
                                    sdram_clk                        SDRAM clock pins only
ft_clk          100 MHz    10.0 ns  the bridge, pin H3               host link bridge side, bridge pins,
                                                                     commands, flash transactions, flash
                                                                     unlock register
osc_clk         9.7 MHz    103 ns   OSCG, 310 MHz divided by 32      watch of ref_clk
=============== ========== ======== ================================ ========================================

Each PLL is fixed to its corner by a BEL attribute in ``rtl/clock_reset.sv``.
Every PLL feeds back from CLKOP (``FEEDBK_PATH`` CLKOP), and its ``RST``,
``STDBY`` and phase-step inputs are tied off, so a PLL relocks only by
itself.

========== ========= ======= ======== ========= ========= ========= ========
PLL        Site      Input   CLKI_DIV CLKFB_DIV CLKOP_DIV CLKOS_DIV VCO
========== ========= ======= ======== ========= ========= ========= ========
UL, front  X1/Y4     40 MHz  2        7         4         4         560 MHz
UR, back   X125/Y4   40 MHz  2        7         4         4         560 MHz
LL, core   X2/Y94    25 MHz  5        18        7         8         630 MHz
LR, SDRAM  X124/Y94  25 MHz  3        16        5         5         667 MHz
========== ========= ======= ======== ========= ========= ========= ========

The sensor PLLs use CLKOP (140 MHz) only as feedback. Their CLKOS has the
same divider at CPHASE 4 against CLKOP's CPHASE 3, one VCO cycle (1.79 ns, 90
degrees of 140 MHz) later, which puts its edges in the middle of each bit as
the PLL sees the clock. Where the gearboxes sample depends as well on the
edge clock's path and the data's, which the feedback does not compensate (I/O
timing budgets, section Sensor links). The LR PLL drives ``sdram_clk_shift`` from CLKOS at CPHASE 3 and
FPHASE 3 against CLKOP's CPHASE 4. That is one VCO cycle earlier and three
eighths of one later, a lead of 0.9375 ns (45 degrees).

The LL PLL makes ``core_clk`` on CLKOP (630 MHz divided by 7, CPHASE 6) and
``loop_clk`` on CLKOS (divided by 8, CPHASE 7, FPHASE 0). Both outputs have
their phase setting at the divider less one, so they start on the same VCO
edge, and 8 ``core_clk`` periods and 7 ``loop_clk`` periods both take
88.9 ns. Their rising edges meet once in that span, and between meetings the
distance from an edge of one to the next edge of the other takes every
multiple of the 1.59 ns VCO period. We do not time the two as related
clocks. Every signal between them goes through a crossing of the table
below, and the crossing check holds it to its bound. The top-level testbench
checks in every test that its PLL model keeps both outputs on that grid
(tb/top/loop_clock.svh).

Nine clocks use the global network, nine of the device's sixteen global
clocks: ``ref_clk``, ``core_clk``, ``loop_clk``, ``sdram_clk``,
``sdram_clk_shift``, ``ft_clk``, ``osc_clk`` and the two sensor clocks.
Four of them are PLL outputs (CLKOP and CLKOS of the LL and LR PLLs), two
come from pins, two from the dividers and one from the oscillator, each
through a DCCA. We counted them in the routed design of commit 56592d6
(``flow/pnr.sh`` at speed 7, seed 1 of runs/pnr-grade7-first), whose
nextpnr log promotes exactly these nine ("promoting clock net") and uses 9
of 56 DCCA and 4 of 4 EHXPLLL. The edge clocks run on the edge clock trees
of banks 7 and 2, and the sensor PLLs' CLKOP stays on their feedback path.
nextpnr promotes a clock only once it clocks registers, so the pack log of
``make pack`` is the place to check the count after a change.

The LPF (``constr/guiro_mrc.lpf``) has a ``FREQUENCY`` line for every clock of
the table, and for the two sensor clock pins at 40 MHz, with the figures of
the table, except ``osc_clk``. The oscillator's frequency is assumed to lie
within 15% of nominal, so the LPF gives ``osc_clk`` 11.2 MHz, and the watch's
paths are timed at the fastest the oscillator may run. In the same run
nextpnr warns that a user constraint overrides the one that it derives from
the divider, and then times the net at 11.2 MHz ("PASS at 11.20 MHz").

Clock crossings
~~~~~~~~~~~~~~~

Every crossing is one of three structures: an asynchronous FIFO with
Gray-coded pointers, a request and acknowledge handshake (or a toggle with
held data), or a two-flop synchronizer for a level. The bound on the routed
delay is for the data and pointer paths from the launching register to the
first capturing register. The row of a FIFO or a handshake also covers its
return path (the read pointer or the acknowledge), which is bounded by one
period of the clock that it returns to. No path may take more than one
period of its launching clock either, so that a Gray-coded pointer or count
never has two changes in flight. After place and route, the largest routed
delay of each pair of clocks, and of every register input that the pair
reaches, is held to the smallest bound of the rows that cover the pair, and
a pair with a path but no row fails (see Checks after place and route
below). A "no path" row forbids a pair only when no other row bounds it.
A row that names several clocks on one side, joined by "or", stands for
the pair of each of them with the clock on the other side.

=== ============================ ================ ====================== ====================
#   Signals                      From, to         Structure              Bound
=== ============================ ================ ====================== ====================
1   front pixel stream           front_sclk, core async FIFO, 512 x 27   1 core period
2   back pixel stream            back_sclk, core  async FIFO, 512 x 27   1 core period
3   front lock, page open,       front_sclk, core two-flop               1 core period
    sensor reset, bit slot
4   back lock, page open,        back_sclk, core  two-flop               1 core period
    sensor reset, bit slot
5   front band writes            core, sdram      async FIFO             1 sdram period
6   front band reads             sdram, core      async FIFO             1 core period
7   front SDRAM commands         core, sdram      async FIFO             1 sdram period
8   back band writes, reads,     core, sdram      as 5 to 7              as 5 to 7
    commands
9   SDRAM initialized            sdram, core      two-flop               1 core period
10  output packets, each side    core, ft_clk     async FIFO             1 ft_clk period
11  register commands            ft_clk, core     handshake              1 core period
12  register replies             core, ft_clk     handshake              1 ft_clk period
13  clock good, PLL locks,       ref, core        two-flop               1 core period
    clock faults, edge counts,
    core restarted, SDRAM reset
14  core restarted flag          ref, ft_clk      two-flop               1 ft_clk period
15  core restart acknowledged    ft_clk, ref      two-flop               1 ref period
16  sensor, bridge edge counts   front_sclk or    Gray counter sampled   1 ref period
                                 back_sclk or
                                 ft_clk, ref
17  resets                       ref, core or     async assert, two-flop 1 destination period
                                 sdram or ft_clk  release
                                 or front_sclk or
                                 back_sclk
18  read data, after capture     shifted, sdram   same PLL, fixed phase  no path
19  band FIFO peer reset         core, sdram      async assert, two-flop 1 destination period
                                                  release
20  band FIFO peer reset         sdram, core      async assert, two-flop 1 destination period
                                                  release
21  ref_clk divided by 16        ref, osc_clk     two-flop               1 osc_clk period
22  reference clock lost         osc_clk, ref     async assert, two-flop 1 ref period
                                                  release
23  reference clock lost flag    osc_clk, core    two-flop               1 core period
24  bridge reset, link up        ft_clk, core     two-flop               1 core period
25  reference clock lost         osc_clk, ft_clk  two-flop               1 ft_clk period
26  front run entries: runs,     core, loop       async FIFO, 1,024 x    1 core period
    page starts with the voting                   126 in 7 block RAMs,
    block and the band's                          Gray pointers
    refusal, page ends, aborts,
    overrun abort (error 11)
27  front run codes with page    loop, core       async FIFO, 16 x 33 in 1 core period
    parity                                        distributed RAM, head
                                                  read without a
                                                  register
28  front records with page      loop, core       async FIFO, 16 x 257,  1 core period
    parity                                        as row 27
29  front release line, page     loop, core       handshake, request     1 core period
    done with page counters and                   toggle with held data,
    hold peak, engine abort with                  answer toggle
    its code, each with page
    parity
30  front read lines, band abort core, loop       handshake, as row 29   1 core period
    with page parity
31  front page-end walk request  loop, core       toggle with held data  1 core period
    with pool, page and the
    pool's two counters
32  front walk done              core, loop       toggle                 1 core period
33  front union table entries    loop, core       block RAM, port A on   no path
    with the keep bits                            loop_clk, port B on
                                                  core_clk
34  back, as rows 26 to 33       as 26 to 33      as 26 to 33            as 26 to 33
35  front engine reset           core, loop       async assert, two-flop 1 core period
                                                  release
36  back engine reset            core, loop       async assert, two-flop 1 core period
                                                  release
37  front page start with its    loop, core       toggle with held data  1 core period
    page tag
38  front page start answer      core, loop       toggle                 1 core period
39  front engine FIFO peer       core, loop       async assert, two-flop 1 core period
    resets, running flags                         release
40  front engine FIFO peer       loop, core       async assert, two-flop 1 core period
    resets, running flags                         release
41  back, as rows 37 to 40       as 37 to 40      as 37 to 40            as 37 to 40
=== ============================ ================ ====================== ====================

Rows 26 to 41 carry the component engine's line work to ``loop_clk`` and
back, and all of them are inside ``component_engine``, so every port of the
engine stays on ``core_clk``. A row that names other rows (34 and 41) stands
for the same pairs of clocks, structures and bounds on the back side. Every
row between the two clocks is bounded at one ``core_clk`` period (11.11 ns),
the shorter of the two periods. A Gray pointer is safe only while the skew of
its bits stays below the period of the clock that launches it. The run
FIFO's write pointer is launched by ``core_clk``, and with a bound of one
``loop_clk`` period (12.70 ns) a bit routed at 12.0 ns beside one at 0.5 ns
would pass and could show the reader a pointer two entries ahead.

Some signals cross as part of another row:

- The run FIFO's entries carry everything from the run extractor. The voting
  block and the band's refusal of the page are sampled on ``core_clk`` as the
  page start passes the extractor and ride in the page start entry, so
  ``page_refused`` needs no synchronizer. An overrun is reported one entry
  early and is written as an abort entry with error 11 into the spare place,
  so the controller aborts in order with the runs (design review G10).
- The page counters and the hold's peak (component status register 15) are
  held from the page done request of row 29 until its answer, and the band
  and the status block read them only in between. The pool values of a
  page-end walk are held in the same way from the walk request of row 31
  until its done toggle (row 32) returns.
- The page start reaches ``core_clk`` with its page tag (row 37), so that
  the lookups clear the verdicts of the page that last had that tag (design
  review G9). The engine starts no further page until the answer (row 38)
  is back.
- Each crossing FIFO of the engine clears both its sides from the AND of the
  two engine resets and releases each side through two flops of its own
  clock. A side runs only once a two-flop copy of the other side's reset
  shows it running (rows 39 and 40, as rows 19 and 20 for the band).

The union table entries of row 33 have no timing path, because port A of the
block RAM is written on ``loop_clk`` and port B read on ``core_clk``. They are
the only way that a verdict reaches ``core_clk``. A read meeting a write of
the same entry would return undefined data, so the design keeps them apart
by the order of the release and walk handshakes and by the return engine's
rule for shortening chains (Grade 7, section Where the clock boundary lies),
and a simulation assertion in the union table checks it in every test. The
"no path" of row 33 does not forbid the pair, which the other rows bound.

The receivers' ``IDDR71B`` cells move data from the edge clock to the divided
clock themselves. Row 18 is kept for the two SDRAM clocks, which are outputs
of one PLL at a fixed phase. Read data is captured on ``sdram_clk`` itself,
and ``sdram_clk_shift`` drives only the output DDR cell of the forwarded clock
pin, whose inputs are constant, so no path may run between the two. A reset
request is bounded like any other synchronizer input, because its release is
taken by two flops in the target domain.

A synchronizer's first flop must drive the D input of its second flop and
nothing else, so that it has a whole period of its clock to settle before
any logic sees it. The rule covers level and toggle synchronizers, Gray
pointers and counts, whose decoding and compares must read the second flop
or a later one, and reset synchronizers. In ``make synth``,
``tools/sync_check.py`` finds every first flop in the synthesized netlist
and fails unless its only load is the D input of one flop on the same clock
and edge. It takes as a first flop:

- a flop whose D input comes straight from a register of another clock, an
  input pin or a PLL lock, with no clock enable and no synchronous clear;
- a flop with a constant D input whose asynchronous reset is released from
  another clock (a reset synchronizer).

Registers that take held data under an enable once its toggle or request has
been seen (rows 11, 12 and 29 to 31) are not synchronizers, and neither is a
block RAM word. The host link takes the register reply (row 12) only while
its acknowledge is seen, because a copy taken in every cycle would look
exactly like a first flop whose second flop synthesis removed. Four small designs in tests/cases/synth are
synthesized in the same target: one with a flop chain of each kind must pass,
and an edge taken from the first flop, a Gray pointer decoded from it and a
reset synchronizer whose first flop also clears a register must each fail.

Edge clocks
~~~~~~~~~~~

Each receiver's 140 MHz edge clock leaves its PLL through an ``ECLKSYNCB``
onto the bank's edge clock tree, and from there it reaches only the four
``IDDR71B`` gearboxes and the ``CLKDIVF`` that divides it by 3.5 into the
sensor clock. No fabric register runs on it, so nextpnr has no path to time
there, and none is needed. The gearbox shifts the bits in on the edge clock
and presents each 7-bit word to the fabric on the divided clock. That transfer
happens inside the I/O cell, between two clocks that the edge clock
synchronizer and the divider derive from one source. These are the building
blocks that the "ECP5 and ECP5-5G High-Speed I/O Interface" technical note
describes for such gearboxes (section High-Speed I/O Interface Building
Blocks, and its Edge Clocks). The one edge clock timing left is at the pins,
where the note specifies a receive aligned interface by the data sheet's data
valid figures rather than by routed delays (section Receive Aligned
Interface). The receiver has no phase search. It samples at the fixed phase
that the PLL settings put in the bitstream, and the I/O timing budgets
(section Sensor links) work out that window against the front end and the
board.

What we do check is the boundary. In ``make synth``,
``tools/divided_clock_check.py`` reads the synthesized netlist and fails
unless every gearbox meets these rules:

- its ``SCLK`` is the ``CDIVX`` output of the ``CLKDIVF`` that divides its
  own ``ECLK``, and its ``ECLK`` comes from an ``ECLKSYNCB``;
- the edge clock reaches nothing but gearbox ``ECLK`` pins and divider
  inputs;
- every register that a gearbox output reaches through LUTs before any other
  register is clocked by that gearbox's ``SCLK`` net, on either edge.

On the synthesized netlist of commit 56592d6 the word of each of the eight
gearboxes reaches 14 registers first, all on its own sensor clock, as on the
netlists of the grade 8 release. Three
hand-written netlists in tests/cases/synth must fail it: a word taken on the
edge clock, a divider fed from another clock, and a fabric register on the
edge clock.

Checks after place and route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

nextpnr-ecp5 0.11.1 prints a hold violation count only when it is not zero,
and that count cannot be trusted on its own. Its model gives the global clock
network no delay, so every pin of a global clock sees the edge at the same
time. For a clock that runs through LUTs it leaves out the routing into and
between the LUTs and counts their delay as if the derived clock came earlier.
``tests/cases/pnr/designs/late_capture.sv`` captures on the launching clock
delayed through six LUTs and misses hold by about 3 ns, which nextpnr does not
print, while ``late_launch.sv``, the mirror case with no violation, is printed
as one. Each seed of ``flow/pnr.sh`` therefore gets two more steps. nextpnr
writes ``--detailed-timing-report``, the least and largest arrival at every
register input for each pair of launch and capture clocks, and
``flow/clock_latency.py``, run inside nextpnr on the routed design, writes the
routed delay from each clock's root (through LUTs and clock buffers) to every
clock pin.

``tools/pnr_hold.py`` computes, for every register input whose launch and
capture clocks share a root, the hold slack as::

    least arrival + launch clock delay before its last hop
    - capture pin latency - hold time - 0.30 ns

nextpnr's least arrival already holds the launch clock's last hop. The hold
time is that of the input's pin in the installed Trellis timing tables for the
speed grade (0.232 ns for a flip-flop's data input at grade 8 and 0.268 ns
at grade 7), or the largest
of the cell's kind for a pin that the tables do not list. The 0.30 ns is an
assumed skew between two pins of one global clock, because neither nextpnr nor
the Trellis tables give the global network a delay. A path between opposite
edges gets no credit for the half period. ``tools/pnr_report.py`` counts a
seed as meeting hold only when this check ran and found no negative slack, and
nextpnr printed no violation either, even though its violation may be the
false one of the mirror case. It does not cover paths from or to pins, which
belong to the I/O budgets, or register inputs launched from an unrelated
clock, which belong to the crossing table.

nextpnr has no hold repair, so a hold time that the shortest route from a
flop cannot meet has to be dealt with in the netlist. The least arrival at a
block RAM input from a flop is 0.465 ns at grade 7 and 0.413 ns at grade 8
(the least over every DP16KD input of the four seeds of each grade in
runs/release-2.0-third), and four DP16KD pins hold longer than that leaves
with the assumed skew: the port B data inputs (0.228 ns at grade 7, 0.197 ns
at grade 8), write enable and chip select, and port A's chip select. A
memory 32 bits wide takes a DP16KD in its 36-bit mode, whose bits 18 and up
enter on port B, so every such memory written straight from its flops has
these paths. After ``synth_ecp5``,
``tools/hold_delay.py`` therefore puts a LUT4 wired as a buffer between the
flop and every input of those four kinds that a flop drives directly, one
LUT4 per flop shared by the inputs it drives. The inputs are picked from the
Trellis tables of both grades, a pin being picked when its hold and the skew
come within 0.02 ns of the least arrival. The netlist has 53 such LUT4s a
side, 97 data inputs of the layer builder's and the band read FIFO's block
RAMs (the write enables and chip selects are constant). A flop that reaches a
block RAM through another module's port, or from inside a submodule kept
apart, cannot be judged, so the tool then stops with an error. The SDRAM
controller is such a submodule (flow/synth_map.tcl), so the band's read FIFO
takes the read data straight from the PHY's flops and not through the
controller's pass-through port. The buffer adds about a LUT and a route: the test case
below arrives at 1.60 ns, and the port B data inputs of the fifth release
2.0 run (runs/release-2.0-fifth) at 1.303 ns or later on every seed of both
grades.

nextpnr names the worst path of each pair of clocks. It picks the register
input with the least setup slack, which for unrelated clocks is the one with
the largest arrival plus setup, so every other path of that pair is shorter.
``tools/pnr_crossings.py`` also goes through every register input of the
detailed report and holds its largest arrival plus its pin's setup time to the
bound of its pair. The report names only the first launch clock of a net, so
a register input that several clocks reach (mostly reset and flag inputs
behind a LUT that joins two domains) has no launch clock in it. For each such
input the check traces the fan-in through the routed netlist (``routed.json``
beside the report) back to the registers, block RAMs, registered multipliers
and I/O registers that launch into it, and holds it to the smallest bound of
the rows of those clocks, or to the capture clock's period when that clock
launches too. A missing netlist or a cell type that the trace does not know
fails the seed. An earlier rule held such inputs to the smallest bound of any
row into their clock, and in the first grade 7 run (runs/pnr-grade7-first,
commit 56592d6) it failed every seed at inputs whose real rows allow one core
period: the front engine's page-end walk pool register, whose held data of row
31 shares its LUTs with ``core_clk`` logic (8.34 to 8.76 ns against the
7.50 ns of the SDRAM rows on seeds 1 to 3), and the back pixel FIFO's reset
synchronizer (8.35 ns on seed 4). Traced, every such input of those four
seeds and of the two grade 8 seeds is within its bound (at most 8.76 ns
against 11.11). Paths from or to pins are listed but
not bounded here, because the I/O budgets cover them.

The checks are seen to fail in ``make pnr-check`` (tests/pnr_small_test.sh),
which routes eight small designs in under a minute. ``late_capture`` and
``gated_capture`` (a clock gated by a LUT with a registered enable, about 0.2
ns short) must fail hold, and nextpnr prints neither. ``late_launch`` must
pass it. A two-clock design must pass its crossing table and fail a 2 ns
bound. A design with the LL PLL's two outputs must pass hold with the paths
between them left to the crossing table, because ``flow/clock_latency.py``
takes each PLL output as a root of its own, and must pass its table. Two
designs with ``ref_clk`` are checked against this document's table: one with
a Gray count, a reset and a level on listed rows must pass, and one that adds
paths between ``loop_clk`` and ``ref_clk``, which no row names, must fail.
``ram_port_b`` is a 512 x 32 block RAM whose flop for data bit 31 is placed
where the release run found the shortest route into port B
(``ram_port_b.py``, a pre-place script that keeps the other logic away). From
``synth_ecp5`` alone it must fail hold at grade 7 at that input, at a least
arrival of 0.465 ns, and with the delays of ``tools/hold_delay.py`` it must
pass. ``tools/hold_delay.py`` must refuse ``ram_port_b_hier``, whose data
flops sit in the module above the RAM, and ``ram_port_b_sub``, whose data
flops sit in a submodule kept apart. Bad
reports and latency files in tests/cases/pnr fail the unit tests of
both tools, and a missing Trellis table fails the hold check.

Resets
~~~~~~

Every domain has its own reset, asserted asynchronously and released through
two flops of its own clock. The reset sequencer in ``ref_clk`` keeps a hold
register for each domain and asserts the domain's reset as soon as that
register falls. The table gives, for each reset, what a reset of it alone
does to the rest of the design. The effect on pages and error records is the
specification's (Resets of one domain, and Lost reference clock for a lost
``ref_clk``).

============= ============================ ========================== ==========================================
Reset         Asserted by                  Released by                A reset of it alone
============= ============================ ========================== ==========================================
ref           power-on count after         the power-on count of 16   asserts the core, SDRAM and sensor
              configuration, ``ref_clk``   ``ref_clk`` cycles         resets through their hold registers,
              lost (oscillator watch)                                 so everything but the bridge domain
                                                                      restarts
front sensor  ref reset, UL PLL unlocked,  two ``front_sclk`` flops   ends the front side's open page, and
              front clock lost                                        clears the pixel FIFO on both sides. The
                                                                      core and the back side run on.
back sensor   ref reset, UR PLL unlocked,  two ``back_sclk`` flops    as the front sensor, for the back side
              back clock lost
core          ref reset, LL PLL unlocked   two ``core_clk`` flops     restarts both sides' units, both
                                                                      component engines on both clocks and the
                                                                      register bus. The band FIFOs and the
                                                                      link's queues are cleared on both sides,
                                                                      while the SDRAM and bridge domains stay
                                                                      out of reset.
engine, one   core reset, or that side's   two flops of ``core_clk``  never asserted alone. With a soft reset
a side        soft reset hold              and two of ``loop_clk``    it resets that side's engine on both
                                           inside the engine          clocks with the side's other units, and
                                                                      the other side runs on.
sdram         ref reset, LR PLL unlocked   two ``sdram_clk`` flops    loses both bands, because both SDRAMs
                                           in each band buffer        run from the LR PLL. The band FIFOs are
                                                                      cleared on both sides, and the core
                                                                      runs on.
bridge        configuration, bridge clock  two ``ft_clk`` flops       drops the link's queues, cleared on both
              lost while ``ref_clk`` runs                             sides. The core and the sides run on.
power         configuration only           two ``ft_clk`` flops for   never asserted alone
                                           the link's part
============= ============================ ========================== ==========================================

``loop_clk`` has no domain reset of its own. Each side's component engine
takes the core reset or its side's soft reset hold as one request, asserts
it in ``core_clk`` and ``loop_clk`` at once and releases it through two flops
of each clock (crossings 35 and 36). The crossing FIFOs between the two
clocks then keep both their ports not ready until both sides are out of
reset (crossings 39 and 40). A loss of the LL PLL's lock stops both clocks
together and resets the core domain, and with it both engines. The power
reset keeps what must live through a bridge reset or a lost ``ref_clk``: the
host link's restart count and page records, the bridge domain's hold
register, the core-restarted flag and the bridge's reset pin.

The SDRAM reset leaves the reset sequencer as a ref_clk level, and each band
buffer releases it through its own two flops beside its controller, so no
sdram_clk reset net crosses the die between the two SDRAMs. Each FIFO between
core_clk and sdram_clk holds both its sides in the AND of the two domain
resets and releases each side through two flops of that side's clock
(crossings 19 and 20). The core reset reaches those FIFOs from a pair of flops of
their own in the band buffer, so that the path from it into the sdram_clk
flops stays short.

Reset release and clock start-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This subsection was checked against ``rtl/clock_reset.sv``,
``rtl/sync_reset.sv``, ``rtl/guiro_mrc_top.sv``, ``rtl/side_pipeline.sv``,
``rtl/component_engine.sv``, ``rtl/band_buffer.sv``,
``rtl/sdram_controller.sv`` and the LPF. The PLL dividers and phases under
Clocks are those of the RTL, and every PLL output frequency is that of the
LPF.

A domain reset is released in steps after its cause has gone. A PLL lock
passes two ``ref_clk`` flops and a clock-good flag is set at the end of a
1 us window, the domain's hold register in ``ref_clk`` follows, and the
domain's own two flops release the reset. It is asserted at once,
asynchronously, when the hold register falls.

============ ======================================== ==============================================
Domain       Held until                               Release after the cause has gone
============ ======================================== ==============================================
ref          the watch sees ``ref_clk``, power-on     2 ``ref_clk`` edges for the watch, then the
             count done                               power-on count of 16 ``ref_clk`` cycles
core         LL PLL locked                            3 ``ref_clk`` edges, then 2 ``core_clk`` edges.
                                                      Each engine follows after 2 edges of each of
                                                      its clocks, and its crossing FIFOs run after
                                                      up to 4 more edges of each side's clock.
sdram        LR PLL locked                            3 ``ref_clk`` edges, then 2 ``sdram_clk`` edges
                                                      in each band buffer, then 26,700 cycles
                                                      (200 us) of SDRAM initialization before the
                                                      band's SDRAM-initialized bit is set
bridge       a 1 us window with 95 to 105 ``ft_clk``  end of the first good window (up to 2 us),
             edges, not the first window after a      1 ``ref_clk`` edge, then 2 ``ft_clk`` edges
             reference reset
sensor       UL or UR PLL locked and a 1 us window    end of the first good window, 3 ``ref_clk``
             with 38 to 42 ``sclk`` edges             edges, then 2 ``sclk`` edges, then 8,192 good
                                                      words (about 205 us) before the receiver locks
============ ======================================== ==============================================

A sensor's edge clock and divider start before its reset ends. Counting
``ref_clk`` cycles from the cycle in which the synchronized lock of its PLL is
first seen, the edge clock is stopped from cycle 3 to cycle 10 and the
``CLKDIVF`` is held in reset up to cycle 6, so the divider leaves reset while
no edge reaches it, and ``sclk`` starts in step on all four lanes when the
edge clock runs again. A loss of lock starts the count again from 0.
The stop and divider reset leave ``ref_clk`` flops for the ``STOP`` input of
the ``ECLKSYNCB`` and the ``RST`` inputs of the ``CLKDIVF`` and the four
``IDDR71B`` gearboxes, which no fabric clock samples, so they have no row in
the crossing table. The order above
keeps the divider from seeing an edge as its reset ends. The PLL ``LOCK``
outputs have no clock either, and enter ``ref_clk`` through two flops.

A sensor reset is asserted one ``ref_clk`` cycle after the side's fault (lost
clock or unlocked PLL) is set, so the core sees the fault before the reset.
A lost sensor or bridge clock is seen at the end of the 1 us window in which
its count left the range, 0.05 to 1.05 us after the clock stops, and the
reset follows about 0.15 us later through the sample and hold registers, so
it comes about 0.2 to 1.2 us after the clock stops. A lost PLL lock asserts its domain's reset three ``ref_clk`` edges after
``LOCK`` falls.

Three resets inside the core domain act on part of it:

- A side's units are reset while its soft reset is held, but not its
  register blocks or the page counts that the receiver, color and window
  units keep for them (height, pages, line and the stroke block's counts),
  which stay on the core reset. The band's and the layer builder's row
  registers show copies that keep the last row until the side's next page
  start. The OR of the side's soft reset bits is registered once, and
  both the link writer and the hold see only that request. The hold is set
  in the cycle after the first packet boundary of the writer at which the
  request is up, and clears two ``core_clk`` cycles after the last bit is
  cleared. The flop that passes the receiver's page starts to the link
  writer's count stays on the core reset, so a page start taken in the
  cycle before the hold still reaches the count.

  The register costs one cycle at each end, and nothing that happens in
  that cycle can tell it apart from a register write that reached the bus
  one cycle later. When a bit is set, the writer can still start one more
  packet, as it could have before a later write. When the last bit is
  cleared, the units stay in reset one cycle longer, and a page start from
  the receiver in that cycle is ignored as it would be in the cycle before.
  The writer's quiet and the hold move together, so the units are still
  reset only at a packet boundary and the owed error 9 packets are counted
  from the same boundary. The request follows the bits cycle for cycle, so
  even a bit set for a single cycle reaches the writer unchanged.
- Each crossing FIFO between ``core_clk`` and ``sdram_clk`` resets both its
  sides from the AND of the core and SDRAM resets, each released through two
  flops of its own side (rows 19 and 20 of the crossing table).
- The host link's restart count and page records, the bridge domain's hold
  register, the core-restarted flag and the ``ft_reset_n`` pin follow
  ``power_rst_n``, which falls only at configuration. It reaches ``ft_clk`` through a two-flop release of its own
  (row 17). The watch of ``ref_clk`` and its flag have no reset at all and
  start from their configuration values.
