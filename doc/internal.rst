guiro-mrc internal interfaces
=============================

The units of one side talk through the beat types of ``rtl/guiro_pkg.sv`` and
the ports below. Everything here is in ``core_clk`` unless a port says
otherwise. A valid-only stream has no ready: its sink takes one beat every
cycle. A valid/ready stream moves a beat in each cycle in which both are high.

Side pipeline
-------------

.. code-block:: text

   sensor_rx --rx_beat--> color_unit --color_beat--> window_engine --window_beat--> component_engine
                                   \                              \                      |  codes, records,
                                    \--color_beat--> band_buffer <-window_beat-----------+  release, events
                                                        |  ^ ticket resolution
                                                        v  |
                                                   layer_builder --packets--> host_link

The color, window and pixel streams are valid-only. A page is a
``BEAT_PAGE_START``, its pixel beats line by line (``last`` marks the last
pixel of a line), and a ``BEAT_PAGE_END``, or a ``BEAT_PAGE_ABORT`` with the
error code in place of the end. Each unit forwards page start, end and abort
beats in order with its pixels, after flushing its delayed lines at a page
end. The front end leaves page valid low for at least four line periods
between sheets (assumed), which covers the flush of three delayed lines.

Component engine to band
------------------------

======================= ======= =============== ========================================================
Port                    Dir     Width           Meaning
======================= ======= =============== ========================================================
code_valid, code_ready  out, in 1               run code stream, valid/ready
code_beat               out     code_beat_t     one run code, or an empty line
rec_valid, rec_ready    out, in 1               record stream in decision order, valid/ready
rec                     out     record_t
rec_page_odd            out     1               page parity of the record
eng_page_odd            out     1               parity of the page the engine is working on
release_line            out     15              lines below this of that page are released
page_done_valid, _ready out, in 1               after the page's last code and record
page_counters           out     page_counters_t the page end packet's payload
eng_abort_valid         out     1               one-cycle pulse, the engine ended its page
eng_abort_code          out     4               error code (ERR_STALL or ERR_OVERRUN)
band_abort              in      1               one-cycle pulse, the band ended the engine's page
read_line               in      2 x 15          per parity, lines of that page read by the layer builder
page_refused            in      8               per sequence number modulo 8, the band refused the page
======================= ======= =============== ========================================================

After ``eng_abort_valid`` or ``band_abort``, the engine drops the rest of the
page up to its end or abort beat, clears the page's slots, hold and ticket
pool, and sends no page done for it. An abort does not stop the walk that
resolves the verdicts of the page before, which reads the other pool.

An abort can land while the engine writes out a line's codes. The engine
then clears its code queue, so that line never gets its ``last`` beat. The
band starts a new code line at the next beat of another line or page and
writes the words it already staged for the cut line. ``eng_page_odd`` keeps
the aborted page's parity in the cycle of ``eng_abort_valid`` and changes
at the earliest one cycle later. The engine then needs one cycle in
``ST_ABORT`` and 1,024 cycles of table init before it takes another page,
so the first code of the next page comes at least that long after the cut.
A record of the page that the band's arbiter was already moving when the
page was aborted is written to the SDRAM but not counted in the ring,
because the reader may have ended the page before the write completes.

The band sets a page's ``page_refused`` bit at the page's color page start,
a cycle before the window stream can start the same page, which a simulation
assertion in the band checks. The engine registers the bits and reads the one
of its own sequence number when the page start reaches the head of its run
FIFO, at least three cycles after the window beat. For a refused page the
engine gives the ticket pools no page start and walks nothing, takes the
page's entries out of the run FIFO up to its end or abort, and counts its
sequence number. The band's plane writer ignores the page, ``read_line`` of
its parity reads 0 until the next page of that parity, and the band's reader
sends its page start and error 4 when its turn comes. The bits are reused
every eight pages, so the engine must not fall eight page starts behind the
color stream. It is at most one page behind the window stream (see
``parity_seq`` in the band).

Records and codes travel on separate streams, so ``release_line`` stays below
the bottom line of every record that the band has not yet taken, and page
done waits for the page's last record as well as its last code.

Registers between the units
---------------------------

The band buffer, the layer builder and the component engine are placed far
apart, so no ready goes back between them in the cycle of its valid. Every
valid and ready of the handshakes below leaves a flop, and each handshake has
a register slice on the side that would otherwise have worked out its ready
from the other unit's signals:

============== ============= ================================== ===============
Handshake      Slice in      Slice                              Added latency
============== ============= ================================== ===============
line stream    band buffer   two words, one word a cycle        1 cycle
rec stream     band buffer   one record, one every two cycles   1 cycle
page done      band buffer   valid and ready registered         2 cycles
ticket lookup  layer builder two requests, one a cycle           1 cycle
============== ============= ================================== ===============

A record takes at least eight cycles to move into the SDRAM write FIFO, so
its one-entry slice costs no rate.

The band registers ``page_done_valid`` on its way in, and ``page_done_ready``
is a one-cycle pulse from a flop. The engine therefore sees its page done
taken two cycles later than it would with a ready worked out in the same
cycle. The engine's record queue can be empty while the page's last record
still waits in the band's slice, so the band captures the page counters only
once the slice is empty and takes no new ``release_line`` while a record is
in it. That keeps the rule that page done and the release of a line follow
every record below it.

The other signals between the units go one way only. ``code_ready``,
``band_abort``, ``tres_rsp_valid``, ``tres_keep`` and the engine's page,
release and abort outputs come from flops. ``code_valid`` and ``code_beat`` come from the engine's code
queue and meet a two-word skid in the band whose ready is a flop.
``read_line`` is picked from band registers and
``line_done`` is the layer builder's line end decision, and no ready comes
back for any of them.

Ticket resolution
-----------------

====================== ======= ===== ==================================
Port                   Dir     Width Meaning
====================== ======= ===== ==================================
tres_req_valid, _ready in, out 1     lookup request, valid/ready
tres_page              in      2     page (low bits of its sequence number)
tres_ticket            in      12    ticket
tres_rsp_valid         out     1     answer, in request order, no ready
tres_keep              out     1     the ticket's component is kept
====================== ======= ===== ==================================

The layer builder only asks about tickets of released lines, so every answer
is a decision. A lookup for a page whose page-end walk has ended reads the
page's verdict table, and any other lookup walks the union table of the
page's pool. The ticket pools take a request in every cycle that
``tres_req_ready`` is high and answer in request order, four cycles after
the request for a ticket at its root or in the verdict table, and three
cycles later for each hop from a joined ticket to its parent. Up to four
requests are in flight, and ``tres_req_ready`` is low while four are. A
page-end walk starts once the lookups in flight have been answered, and no
request is taken while it runs. The layer builder keeps at most eight
lookups outstanding and an answer slot for each.

Band to layer builder
---------------------

The band hands over released lines in order, each as a ``line`` beat
followed by its words, on one valid/ready stream of 32-bit words with a tag:

==== ============================================================
Tag  Words
==== ============================================================
0    line header: page parity (31), last line of page (30), line (13:0)
1    color, 3,840 words
2    foreground, 160 words
3    paper, 160 words
4    run count, then the codes, two to a word
5    record, 8 words
6    page start: page sequence number
7    page end: 8 counter words
8    error: code (3:0), lines received (29:16)
==== ============================================================

Records of a line come after the line's codes, in decision order. The layer
builder turns these into packets.

Register blocks
---------------

Each register block is a module with a ``reg_req_t`` input and a
``reg_rsp_t`` output. It answers a request to its own block in the next cycle
with ``ack`` and drives zeros otherwise, so the bus ORs all answers together.
