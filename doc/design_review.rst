Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan. They worked concrete cases through it (rates,
buffer depths, clock crossings, resources and pins) and reported only faults
that they could show with a failing case. A second reading of the plan, also
from the requirements alone, added the cases S1 to S6. Each row gives the
case, its severity, the fix, and the test or run that covers it. A test that
does not exist yet is marked open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 33 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A rule running down the page keeps every line open. When line y+1,024
       arrives, lines y to y+1,023 fill all 1,024 slots, and color leads the
       decisions by a few lines, so the page ends with a band-full error
       without any host stall.
     - high
     - The ring has 1,442 line slots, more than the horizon plus skew. Band
       full is defined on the physical slots. A component open for 1,024
       lines is decided and its lines released in the same step, counted on
       the engine's own line numbering.
     - Model test of a rule taller than 1,024 lines (forced flag,
       continuation, no error), and the engine unit testbench's tall and comb
       pages (6 and 35 forced decisions, equal to the model). Top-level case
       tall_rule, run by make top-long outside CI: the top 1,100 lines of a
       mixed page, whose full-height rule beside the text the model decides
       at line 1,024 with the forced flag. It first failed after 588 s, when
       the band's line slots reached SDRAM row 1,024: the controller put the
       row on the address pins with a single-bank PRECHARGE, and with A10
       high the part closed every bank. With A10 driven low it passes at
       45613aa in 2,925 s, with one forced record, no error and every packet
       equal to the model, and so does the 340-line upper_rows.
   * - R2
     - One label per run empties a 16-bit pool in 218 lines of text, a speck
       field in 51 lines, and a 133 lpi photo needs 66,560 labels. Later
       glyphs then get the overflow label and leave the mask with no error.
     - high
     - Continuing runs take their root's label. Components that close within
       the 12-line hold are written with a resolved code, and only those still
       open take tickets. Running short of slots or tickets follows a fixed,
       flagged and counted rule.
     - Quality run on the second held-out set (doc/quality.rst), whose mixed
       page has a full-height rule, speck fields, a halftone photo and text:
       no slot overflow or early decision, 99.89% of glyph pixels kept. Model
       tests of slot overflow and ticket exhaustion.
   * - R3
     - In a "d", the stem takes label A at line 0, the bowl B at line 20, and
       B joins A at line 21. A is freed when line 20 leaves the band, but
       lines 21 to 58 still resolve B through A. Row 2 takes A again, and the
       "d" gets the wrong decision.
     - high
     - Tickets return per component, as a set, 1,152 engine lines after the
       decision, and in the order they were handed out.
     - Band protocol model (ticket reuse after the last read), and the engine
       unit testbench's returns page, where the pool wraps. Top-level case
       ticket_reuse: ten components of the first front page took separate
       tickets that then merged, and the third page takes 122 tickets from
       the same pool again while the bridge stalls (the front layer builder
       is held back for 1.4 ms of that page). It passes in 332 s. In
       ticket_hold the bridge refuses most words and the first page is still
       in the band when the third takes its pool. Since T1 all three pages
       must come out whole, and at commit 6cfc06b they do, in 794 s.
       ticket_reuse_page, run by make top-long, scans 1,280 lines of small
       print (page f1_fine) on the front side. The page hands out 4,443
       tickets from its pool of 4,096 with at most 3,778 in use, so 347 are
       handed out a second time, and every packet equals the model's. It
       passed at commit ba1fce1 in 3,323 s and at a5d9539 in 2,691 s.
       The engine unit testbench's late case keeps the reader 1,200 lines
       behind, and the page ends with error 4 at the first return (line
       1,168). A simulation assertion checks that no page start comes while
       the return engine is busy, which the pool's ticket count relies on.
   * - R4
     - Labels were freed when lines left the band, which depends on bridge
       stalls, the other side's traffic and refresh. The same page with and
       without a 2 ms stall drops different glyphs, so the RTL cannot match
       the model.
     - high
     - Every decision depends only on the page and the registers. Tickets
       return on the engine's line count, and a reader that is too late ends
       the page with the host-stall error.
     - Top-level cases pages and stalls: the same pages without stalls and
       with the bridge refusing a third of the words both equal the model,
       and both pass in CI.
   * - R5
     - Statistics for 2,560 open components take 34 EBR, a 16-bit parent
       table 57 EBR, run lists 12 EBR, and the two-line color delay is in no
       unit. The total passes the device's 208 EBR.
     - high
     - 1,024 slots with fields sized to the horizon, tickets only for open
       components, and a 16-bit color delay in the window engine. The
       specification counts the block RAM of every unit.
     - Block RAM derivation in the specification. Synthesis of the whole
       design uses 180 of 208 EBR (synthesis for the third place and route).
   * - R6
     - The page-end drain ignored the next page's writes, which leave 245 or
       210 MB/s for reading, so the drain takes up to 103 ms, not 66.
     - medium
     - The drain is derived with the next page's writes, the paper plane and
       the records, and with the SDRAM's share measured in a drain. It takes
       74 ms for text and about 135 ms in the worst case, inside 150 ms.
     - drain_worst: on both sides at once, 1,024 held lines drain in 82.7 ms
       while the next page writes 2,560 runs a line. The worst case with 32 records a line is
       not simulated (README known issues).
   * - R7
     - The front clock stops for 1.5 us in line 2,000. Relock loses lines, the
       page ends normally with lines missing, and after a real loss page
       valid is already high when the clock returns, so a page starts
       mid-sheet.
     - high
     - Loss of lock, realignment and a short or long line end the page with
       an error. A page starts only on a page-valid edge after lock. The
       monitor counts edges in 1 us windows.
     - Receiver unit testbench: a 1.5 us gap and a 30 us loss in mid-line
       end the page with error 3, page valid already high on the clock's
       return starts no page, and a clean page follows. Top-level cases
       clock_loss (front clock stopped for 6 us before a line) and
       clock_gap (stopped for 1.5 us in mid-line) in CI, and
       back_clock_loss (back clock lost for 30 us in mid-line): each ends
       that page alone with error 3, the other side carries on, and the
       next page is whole.
   * - R8
     - Page N's tail drains when page N+1 loses its clock. Clearing the
       side's band loses page N's lines, and page N gets no error record.
     - high
     - Slots, records and tickets are tagged with their page, and only the
       failed page is cleared.
     - Band protocol model (error on one page while another drains).
       Top-level case drain_error: a full-height rule keeps the first front
       page in the band until its end, and 29 of its 40 lines have yet to
       reach the host when the front clock stops in line 2 of the second
       page. The first page comes out whole, the second ends with error 3
       and the third is whole. It passes in 202 s.
   * - R9
     - A bridge reset alone resets one half of the core-to-bridge FIFO, so
       words are sent twice or a body word is read as a header.
     - medium
     - Every crossing FIFO is cleared on both sides when either domain
       resets, both ports stay not ready until both are out of reset, and
       writers restart at a packet boundary.
     - Receiver unit testbench: sensor and core resets in mid-line with an
       access in the first cycle after. Top-level core_reset, soft_reset,
       link_reset, link_reset_late and link_page_end pass in CI. link_reset
       sends one register read that waits in the bridge through the reset
       and another at the rising edge of the bridge reset, and checks that
       no bridge strobe is low while the link is in reset. One test a
       domain resets it alone in mid-page and sends a register read and
       the next page in the first cycle after the reset ends: core_alone,
       sdram_alone, front_sdram_alone, back_sdram_alone,
       front_sensor_alone, back_sensor_alone and reference_alone (ref_clk
       stopped). The first of them found that the SDRAM controller kept a
       write that the core reset had cut short and took the next page's
       words for it, which hung the back side. The controller now drops
       what it took from its FIFOs while their core side is in reset.
   * - R10
     - A one-pixel checkerboard has 2,560 runs and 5,119 overlaps a line. At
       two cycles an operation the loop takes 10,238 of 11,664 cycles, so the
       grade 7 plan of two cycles a run does not fit.
     - medium
     - Loop work is budgeted in overlaps. The engine does one overlap a cycle
       at grade 8, and the grade 7 design must show the worst line's count.
     - Checkerboard case in the engine's unit testbench: 7,714 of 11,664
       cycles on the worst line at grade 8. Grade 7: open. Finds were not
       bounded: a comb with 1,000 dots between its teeth needs 1,500,406
       cycles on its line of bridges (chain case), because each bridge walks
       the whole chain of dots merged before it. At the line rate that page
       fills the run FIFO and ends with error 11 (overrun case). A bound on
       the hops (component engine document, Cycle budget): open.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 33 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The front sensor clock stops at line 3,000. The error marker would be
       written into the pixel FIFO on the stopped clock, so the core waits
       forever and the host gets no record. A sensor reset clears the FIFO
       and any marker with it.
     - high
     - The lost-clock level and the sensor reset reach ``core_clk`` through
       synchronizers, and the FIFO's read side ends an open page with error
       3 or 5 itself. The in-band marker stays for errors seen with a
       running clock.
     - Receiver unit testbench (error 3 from the core side, then a clean
       page), and the top-level case clock_loss, which passes in CI.
   * - S2
     - Records had no place to wait during a host stall. 560 lines of text
       records need 46 EBR, and the device has a dozen spare.
     - high
     - Records go to a ring of 32,768 in the side's SDRAM, written at the
       decision and read after their bottom line. The band traffic and the
       drain include them, and line slots run out first on text pages.
     - Band protocol model (record ring read after the bottom line's mask).
       Band unit testbench cases stalled and host_stall, with a stalled
       consumer, pass in CI.
   * - S3
     - A bridge reset in mid-packet leaves the host expecting the rest of a
       packet that never comes, and it loses packet framing for good.
     - high
     - After every link restart, the link sends 2,048 zero words (a zero
       header is a one-word filler) and a restart packet. The host finds
       and drops the cut packet by the rule in the interface document under
       Framing and link restarts. The link finishes a restart sequence that
       a bridge reset cut, so that exactly 2,048 zeros precede the restart
       header, and sends a sync word when it falls idle after a zero word.
     - Top-level cases link_reset (bridge clock stopped after the sixth mask
       line), link_reset_late (after the tenth, with 20% stalls) and
       link_page_end (stopped as a page end enters the link, four pages
       after it): the host drops the cut packet at the restart packet, open
       pages end with error 7 giving the lines the host holds, and the pages
       after them are whole. cut_header, cut_payload and cut_boundary stop
       the bridge clock after the header, inside the payload and after the
       last word of a page start, mask, background, record, page end, error,
       reply and flash packet, and cut_header and cut_boundary a restart
       packet too. cut_zeros cuts all-zero mask lines and a page end ending
       in zero, and stops the clock inside the restart zeros, and
       cut_nested stops it 500 words into the zeros after a cut mask line.
       The host parses only the words that reach the bridge. All pass in
       CI, and cut_no_drop, which keeps the cut packets, fails there as
       listed.
   * - S4
     - Tickets held over from page 1 leave page 2 short, so page 2 takes early
       decisions that it would not take alone, and the output differs from
       the model.
     - high
     - Two ticket pools per side, one for even and one for odd pages. A pool
       is free at its page's start, or that page ends with the host-stall
       error. Since T1 the pool is free once the page-end walk of the page
       two before has resolved its tickets.
     - Model test of two pages in a row, and the top-level case pages (two
       pages a side, equal to the model), which passes in CI.
   * - S5
     - A register read to the stopped sensor domain never gets its
       acknowledge, and the command channel hangs for both sides.
     - high
     - All register blocks sit in ``core_clk`` and take status through
       synchronizers. The link answers a command with an error reply when
       the core is in reset or silent for 4,096 cycles.
     - Top-level case registers: reads with the back sensor clock stopped,
       status 3 with the core in reset and status 2 when the core does not
       answer. It passes in CI.
   * - S6
     - A core reset drops both open pages without a record, and page valid
       is still high, so the host waits for a last line forever.
     - high
     - The reference domain keeps a core-restarted flag. When the link runs
       again, each side sends error 8, which ends all its unfinished pages,
       before any new page start.
     - Top-level cases core_reset and core_alone, which also check that
       error 8 gives the mask lines that the host holds. core_reset first
       gave one line more on the back side, where the reset had cut a mask
       packet, and now passes in CI.

Review of the changed plan
--------------------------

The changes made to the plan while the design was built (host link framing,
lost reference clock, engine overrun, registered handshakes, resets, SDRAM
clock phase, field update, soft reset) were reviewed in the same way, from
the requirements and the changed plan alone. We then checked each case
against the RTL and the documents, so a row may say that the case does not
happen in the design.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 33 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The board oscillator dies at line 3,000 of a page and does not come
       back. The watch of ``ref_clk`` holds the reference domain in reset,
       and the bridge domain's reset follows it although ``ft_clk`` still
       runs, so the host gets no error record, no register reply and no
       restart packet until ``ref_clk`` returns.
     - medium
     - Happened (clock_reset.sv: ``ft_hold_n`` was cleared by the reference
       reset). Fixed. The bridge domain's hold register is now reset only at
       configuration and keeps its value while ``ref_clk`` is away, and the
       watch's lost level reaches ``ft_clk`` through two flops (crossing
       25). The link takes that level as a core restart: it sends the
       restart sequence and error 8 for each side from its own page
       records, and answers register commands with status 3 and bit 17 set.
       The bridge watch still counts on ``ref_clk``, so it does not run
       during the loss, and its first window after the return is skipped.
     - reference_lost stops ``ref_clk`` for good with a page open on each
       side. It fails on the design before the fix (no error packet within
       100 us of the loss) and passes in CI. reference_alone checks that a
       returning clock adds no second error.
   * - D2
     - The host erases a sector and sends a reboot at once. The reboot goes
       ahead while the flash is busy, so the configuration engine reads a
       busy part, and commands queued behind the reboot still start during
       the pulse. Nothing in the logic stops an erase or program at 0x800000
       or above, which removes the golden image or the jump page. The
       reviewer also expected the 1 ms hold of PROGRAMN to fail on a part,
       and a reply cut by the reboot to break the host's framing.
     - high (busy flash, golden region), low (pulse length), none (framing)
     - Not fixed in the logic. Today the interface document (SPI flash and
       field update) makes both a host rule: poll the busy bit before the
       reboot, and never write from 0x800000 up. The fix would be for the
       reboot command to read the status register until the busy bit clears
       before it drives ``programn_out``, and to take no command after it.
       ``flash_spi`` would refuse an erase or program (opcodes 20, 52, D8, 02,
       and the chip erases C7 and 60) whose address is at or above
       0x800000, and the update procedure would set the part's block
       protection for the upper half. The pulse needs no change, because
       only its falling edge matters, and the interface document already
       says that the new configuration takes the pins during it. The
       framing case does not happen. The bridge domain is reset at
       configuration, which makes the restart sequence due, so every image
       sends 2,048 zeros and a restart packet before any other word, and the
       host drops the cut reply by its framing rule.
     - flash_update and flash_update_golden follow the host's order of the
       interface document and pass in CI. Every top-level test begins with
       the power-on restart sequence, whose restart packet core_reset
       counts. No test reboots a busy flash or erases above 0x7FFFFF, and
       nothing models the configuration engine.
   * - D3
     - Side A's soft reset bit is set, then a status register of A's window
       engine is read. If that block refused while in reset, the read would
       time out and the write that clears the bit could never be taken.
     - none
     - Does not happen. Every register block of a side takes the core reset
       only, and the soft reset holds the side's units alone
       (side_pipeline.sv), so the block answers as usual and the clearing
       write is taken. A late answer of a timed-out command is a separate
       case, listed in the interface document under Requests that meet.
     - soft_reset: while the front side is held, a read of the front
       threshold block's status register gets status 0, and the write that
       clears the bit gets status 0.
   * - D4
     - Page N drains a tall component while page N+1 is in the band behind
       it, and the host sets the side's soft reset. The reviewer expected
       page N to be lost silently. In the design page N ends with error 9,
       because it is the page open in the link writer, but page N+1 never
       gets a packet. Its page start waits in the band behind page N, so
       the sheet vanishes and the side's next page starts again at page 0.
     - medium
     - Happened up to commit cff7fb6, and fixed in 439c91f. The link
       writer counts the receiver's page starts that no page end or error
       packet has closed, because that count survives the reset of the
       side's units. At the packet boundary where the soft reset takes
       effect, each counted page is owed error 9. The open page gets it with
       its lines, and each page behind it with 0 lines, numbered on from the
       open page. The testbench accepts error 9 with 0 lines for a page
       whose start it did not see, and fails any other error 9 for such a
       page.
     - soft_tail in CI: the front soft reset bit is set in line 2 of the
       second front page, while the first drains behind its full-height
       rule. Before the fix the first page ended with error 9 after 10 of
       its 40 lines, and the next front packet was the third page's start
       (page 0) where the second page's was due. At 439c91f the second page
       ends with error 9 and 0 lines, and the third is whole from page 0.
       The CI list gave every listed outcome at b3f98b3 (runs/soft-tail).
   * - D5
     - Once the merge loop lags, the color sums of a run would be read from
       a color line buffer that the next line has already refilled, and
       differ from the model with no error. Carrying the sums in each run
       FIFO entry would cost more EBR than the device has.
     - none
     - None needed. The window engine hands the engine each pixel's
       ``rgb565`` beside its foreground bit, and the run extractor adds the
       three color sums into the run's own FIFO entry (118 bits), so the
       loop reads no buffer that a later line can overwrite. The run FIFO is
       7 of the engine's 44 EBR, and the whole design synthesizes to 180
       DP16KD of the device's 208 (``make synth`` at ffbf64e,
       runs/link-framing).
     - Engine unit testbench (``make unit-engine``): checker fills the run
       FIFO to 547 entries at the line rate, and absorbed and reloaded hold
       the codes so that lines wait in the FIFO, and all three give codes,
       records and page counters equal to the model.
   * - D6
     - The crafted comb needs about 1.5 million cycles on one line. If error
       11 did not stop the merge loop and empty the run FIFO, the next
       page's runs would pile up behind it and end that page with error 11
       as well.
     - none (abort and FIFO), open (unbounded finds)
     - None needed for the abort. A FIFO overflow ends the page in the same
       cycle. The engine's clear empties the find stage and the loop's
       pipeline, the engine pops the rest of the aborted page at one entry a
       cycle and discards new entries up to the page's end entry, and it
       then clears its tables as at any abort. The next page's entries come
       at most one for every two pixels, so they wait behind the drop and
       the table clear without filling the FIFO. The bound on the finds is
       not part of this row.
     - Engine unit case overrun: the comb at the line rate ends with error
       11, and the engine must then be idle with an empty FIFO. It passes in
       ``make unit-engine``, and the whole page takes 83,888 cycles at
       3afb8ba. No test starts a page after an overrun.
   * - D7
     - At a page end the engine queues 50 records and raises page done, and
       the band sends the page end before them. Also, a steady flow of
       records keeps the engine's record queue from being empty and holds
       the release line, which ends the page with a false band-full error.
     - none (order), low (release held)
     - Not fixed. Page done cannot overtake a record, because the engine
       raises it only with its code and record queues empty, and the band
       captures the page counters only while its record slice is empty.
       The release can be held, though. The engine moves its release line
       only at a line end that finds the record queue empty, so a page
       that leaves a record queued at every line end for longer than the
       band's spare slots would end with error 4 without a host stall. No
       such page was built. The fix would be to keep each line end's
       release candidate and apply it in the first cycle that the queue is
       empty. That is safe, because every record queued after the line end
       belongs to a component that was still open there.
     - Engine unit cases behind and ending hold the records for 40 lines
       inside the page and at its end, and the testbench fails when the
       release passes a waiting record's bottom line or page done comes
       early. Both pass in ``make unit-engine``. The held release has no
       test.
   * - D8
     - A soft reset clears side A's queue 40 words into a mask packet. No
       restart sequence follows, so the host reads side B's next header and
       payload as the rest of A's packet and loses framing.
     - none
     - Does not happen. The soft reset is let through only at a packet
       boundary of the side's link writer, and the writer and the crossing
       FIFO take only the core and bridge resets (host_side_writer.sv,
       host_link.sv), so a packet in flight goes out whole and error 9
       follows it. After configuration the scheduler leaves its reset with
       the restart sequence due, so every image starts with it.
     - soft_reset parses every word after the bit is set, but whether the
       bit lands inside a packet at the writer is left to chance. Every
       top-level test starts with the restart sequence.
   * - D9
     - A core reset covers the rise of page valid by more than the 15
       sensor clocks of the page start retry. The page start is dropped and
       no later edge comes, so the sheet is scanned with no packet and no
       error record.
     - low
     - The page start is dropped, but the sheet has an error record. A page
       start is refused that long only while the pixel FIFO's core side is
       in a core or soft reset. A core reset sets the core-restarted flag,
       and after it each side sends error 8 (host_scheduler.sv), with the
       next page number and 0 lines when no page was open. While the host
       holds a soft reset bit the specification ignores page valid. No RTL
       change. The specification now says that error 8 also ends a sheet
       whose page valid rose during the reset.
     - none for a page valid rise inside a core reset. core_reset and
       core_alone check error 8 on each side.
   * - D10
     - A line whose runs all carry tickets (a one-pixel checkerboard is one
       open component with 2,560 runs) needs 2,560 lookups. At 3 cycles
       each the layer builder takes about 13,100 cycles for the line, and
       the page-end drain no longer fits 150 ms.
     - medium
     - Not fixed, because the change is large. The ticket pools answer one
       lookup at a time in 3 cycles a hop, and the layer builder takes a
       line's codes before its color. A fully ticketed line therefore takes
       about 320 cycles of planes, 7,680 of lookups and 5,120 of color. That
       is 146 us, more than the 129.6 us of a line, and 1,039 such lines take
       151 ms in the layer builder alone. A line of 2,560 resolved codes
       takes about 8,000 cycles, because the codes come in at one a cycle. The fix would pipeline the lookup
       port so that a ticket whose entry is a root is answered every cycle,
       with hops sent around again, or run the next line's lookups under the
       current line's color. The drain figure in the specification now
       gives the layer builder's cycles per line.
     - None in the test lists. A run of the layer builder alone under
       Icarus, with lookups answered as the ticket pools answer a root, gave
       13,126 cycles a line with 2,560 tickets and 8,009 with 2,560 resolved
       codes (runs/review-changed-plan). No test in the lists measures the
       layer builder's cycles on such lines.
   * - D11
     - The oscillator's range of 8.24 to 11.2 MHz contains 25/3 MHz, where
       sampling ``ref_clk`` directly beats below 0.5 MHz, so a running
       reference would be called lost again and again. A divider held in the
       loss reset would never see the clock return.
     - none
     - None needed. The watch samples ``ref_clk`` divided by 16 (1.5625 MHz)
       from a counter that has no reset, through two flops, and calls it
       lost after 16 oscillator cycles without a change. A half period of
       the divided clock is 320 ns, at most 3.6 oscillator cycles, so every
       16 cycles see a change anywhere in the range.
     - reference_alone (``ref_clk`` stopped for 20 us) passes in CI, with
       the oscillator at its nominal frequency. A run of ``clock_reset``
       alone under Icarus with the oscillator from 15% slow (including
       8.333 MHz) to 15% fast saw no loss in 2 ms and flagged the loss 1.74
       to 2.40 us after the last edge (runs/review-changed-plan). It is not
       part of CI.
   * - D12
     - Read data captured on the 45-degree phase must cross into
       ``sdram_clk`` with 0.94 ns on the same edge, and nextpnr reports
       nothing between two PLL outputs.
     - none
     - None needed. Read data is captured in IDDRX1F cells on ``sdram_clk``
       itself, and ``sdram_clk_shift`` drives only the output DDR cell of
       the forwarded clock pin, whose inputs are constant. The crossing
       table lists the pair with the bound "no path", and
       ``tools/pnr_crossings.py`` fails a routed design in which any path
       joins the two clocks.
     - The band unit testbench simulates the read window at loop delays of
       2.75 and 6.12 ns, which must pass, and 2.72 and 6.15 ns, which must
       read a wrong word (``make unit-band``). The crossing check runs on
       every seed of ``flow/pnr.sh``, and its unit test fails on a report
       with a 1.40 ns path from ``sdram_clk_shift`` to ``sdram_clk``.

Found in testing
----------------

These faults were found by tests after the reviews. The fix of T1 changes
the plan, and it was reviewed in the same way as the changed plan. Its
findings follow the table.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 33 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Short documents of 200, 24, 200 and 24 lines at the rated line rate,
       four line periods apart, with a host that keeps up. A rule beside the
       text keeps every line of the first page in the band until its end,
       and the layer builder needs about 90 line periods to read them. The
       third page starts 32 line periods after the first one ends and finds
       the first page's ticket pool still held, because a pool was free only
       when its page had left the band. On the RTL of commit 301ebd9 the
       back side's third page ended with error 4 at its start
       (runs/short-docs).
     - high
     - At a page end every ticket still out is decided. The engine walks the
       page's pool once and writes a keep bit for each such ticket into a
       verdict table of the page (one for each of the band's four pages, 2
       EBR a side), and the layer builder reads the rest of the page's
       tickets from it. The pool is free when the walk ends, at most 49,152
       cycles after the page end. The held-pool error is gone, and the band
       no longer ends a page whose pool is held.
     - Top-level case short_docs (make top-long): all four pages of each
       side whole and equal to the model, the third page of each side taking
       the pool of the first while it is still in the band. It passes at
       commit a5d9539 in 1,722 s, and at 84747a7, with error 11 and the
       release held behind queued records, in 1,096 s. ticket_hold, in which
       the host falls behind the scan, now requires all three pages whole. The band protocol model
       still has the old rule.

Review of the page-end walk
---------------------------

The fix of T1 was reviewed from the requirements and the changed plan alone.
The findings below are the reviewer's cases. All four were then worked
through the RTL, and the last two columns say what that showed.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 33 28

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - W1
     - A 400-line page held in the band to its end is followed by four
       24-line pages. The fifth page's walk writes the verdict table of page
       number modulo four that the first page still reads, and the first
       page's later runs resolve to the fifth page's decisions with no error.
     - high
     - Fixed by the band model's rule for a full page list. Up to this fix
       the fifth page was refused by the band alone. The engine started it
       all the same and cleared the done flag of verdict table 0, so the
       first page's later lookups went to the union table, whose pool the
       third and fifth pages had taken since. In five_pages the front
       side's first page sent mask line 212 with a word of 0 where the
       model has 0x000007F8, at 65.7 ms, with no error packet before it.
       Now the band flags the refused page by its sequence number, the
       engine takes its runs out of the run FIFO without a page start or a
       walk, and the band's reader, which finds pages by their full
       sequence number, sends its page start and error 4 with 0 lines in
       its turn (specification, Band buffer, Page list). Eight entries
       would only move the limit, since pages of a few lines can fill any
       list while a long page drains.
     - Top-level cases five_pages (make top-long) and five_short (CI): the
       fifth front page ends with error 4 and 0 lines, the only error
       packet, and the other four pages are whole and equal to the model.
       Both pass on the RTL of 9da53e7, in 1,249 s and 201 s
       (runs/five-pages).
   * - W2
     - A soft reset of the side during a page-end walk stops the walk, and
       the page that ended gets neither its remaining lines nor an error.
     - medium
     - Happened up to cff7fb6 when the walk's page was behind the page open
       on the link, as read in the RTL. That page lost its record as in D4,
       while a page open on the link already got error 9. soft_walk on that
       RTL lost the page in its walk in the same way (runs/soft-tail). Fixed
       with D4 in 439c91f. A page that has ended in the engine but not on
       the link is still in the link writer's count, so it gets error 9
       whether its walk has ended or not. The walk's state and the pool
       pointers are reset with the units, so the next page starts with free
       pools.
     - soft_walk in CI: the front soft reset bit is set as the walk of the
       second front page begins, while the first page still drains, and the
       testbench checks that the hold began during that walk. Both pages end
       with error 9, the second with 0 lines, and the third is whole from
       page 0. soft_walk_late sets the bit after the walk and must fail that
       check.
   * - W3
     - The bound of 49,152 cycles for the walk assumes a fixed number of
       cycles a ticket. A staircase of merges that builds a long chain in
       the union table makes every lookup of the walk follow the chain, so a
       walk can last several line periods and the next page waits.
     - medium
     - The walk's bound holds. A chain ends at the first ticket already
       done, so the walk follows and marks every ticket once, at most 11
       cycles a ticket and 49,152 cycles in all (specification, Tickets).
       The case is real for the return engine, which walked the whole chain
       for every ticket it returned, and once a line for the oldest ticket
       while its component stayed open. A comb joined to 1,340 dots in turn
       needed 490,762 cycles for the returns of line 2,176 and ended with
       error 11. A return walk now goes down the chain a second time and
       points every ticket on it that is still out at the root. Lookups of
       the layer builder before a page end do not shorten chains, so a chain
       that the return engine has not walked yet costs them three cycles a
       hop (component engine document, Tickets).
     - Engine cases ladder (4,088 tickets in one chain, root handed out last,
       walk of 49,060 cycles) and chained (2,635 cycles on line 2,176, equal
       to the model), and the broken copy no_return_shortcut
   * - W4
     - A page start that waits for a walk queues its runs, and a halftone
       page behind a full pool could fill the run FIFO and end with error 11.
     - low
     - Not fixed, and no test was built. Page done waits for the walk of the
       page before, so a page start finds a walk of its own pool running only
       after the page between ended with an error. Otherwise the wait falls
       on the page done of the page between, and it lasts at most the rest of
       one walk. The next page's runs queue behind it only when the engine is
       more than about five line periods behind the scan at a page end,
       because the page between and its two gaps of page valid low take at
       least nine line periods and the walk at most 4.2. Only pages that
       already break the line budget leave the engine that far behind
       (component engine document, Cycle budget). Gating the first hand-out
       of a page instead of its start would remove the wait.
     - none
   * - W5
     - Two more EBR a side bring the plan's count to 200 of 208.
     - low
     - The synthesized design uses 184 DP16KD (make synth at 84747a7).
     - make synth

Review of the grade 7 plan
--------------------------

The grade 7 plan was reviewed from the requirements and the plan alone, and
the findings are cases worked through the plan. G1 to G7 were found before
anything was built, and G8 to G11 by a second reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 33 28

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - A page whose last lines have 2,100 runs and 4,199 overlaps each ends
       whole at 90 MHz, but at 78.75 MHz the page-end flush at one pixel a
       cycle peaks at about 1,261 entries of the run FIFO's 1,024 and the
       page ends with error 11. A comb that needs 11,000 engine cycles a line
       keeps up at 90 MHz and falls 794 cycles behind a line at 78.75 MHz,
       and it overflows within a few lines. The peaks come from an occupancy
       estimate, not a run.
     - medium
     - The color unit and the window engine pace their page-end flush at the
       sensor rate at both grades, so a flushed line takes a line period and
       the run FIFO peaks as on ordinary lines (628 entries by the estimate).
       The flush then takes 389 us of the four line periods between sheets.
       The finds stay unbounded, so a page whose lines need 10,206 to 11,664
       engine cycles still ends with error 11 at grade 7 and not at grade 8.
       The plan does not meet grade 8 there, and the range is a known issue.
     - Engine cases wide (2,100 runs a line) and checker_exact, fed a line a
       line period, end without error 11 on two clocks, and comb_next and
       comb_exact, a comb of about 10,600 loop cycles a line before the
       finds were bounded, now come out whole (``make unit-engine``). The
       top-level tests checker_end and sheet_gap pass on two clocks in CI.
       With the finds bounded, G11 covers the pages of long lines.
   * - G2
     - The plan moves the sampling of the voting block from the controller's
       take of the page start entry to the extractor. A load 30 us after the
       page start beat of page N+1 passes the extractor, behind a backlog of
       about 1,000 entries, reaches page N+1 at grade 8 and page N+2 at
       grade 7.
     - medium
     - The engine takes block 0x15 as the page start beat passes the
       extractor at both grades, which is the point that the interface
       document already gives (Requests that meet, Registers). It lies on
       ``core_clk`` ahead of the run FIFO, so the grade cannot move it.
       Today's RTL takes the block later, and the interface document now
       says so.
     - Top-level tests vote_before and vote_after (CI) and vote_after_late
       (long list), each page equal to the model run with the settings that
       the interface document gives it. The RTL is one for both grades, so
       the tests cover both.
   * - G3
     - ``async_fifo`` moves its read pointer when a word enters its output
       register. The last code of a page sits there while the band holds its
       code intake for more than about 90 ns (a refresh or a full write FIFO),
       and page done or an engine abort reaches the band first.
     - medium
     - Both output FIFOs show their head straight from their distributed RAM,
       as today's queues do, so their read pointer moves only when the band
       takes an entry. Page done and the abort leave the engine only when
       both FIFOs are empty by that pointer. At an abort the engine stops
       writing and waits for at most 16 entries of each, which the band must
       drop with the page.
     - Engine cases checker_exact, wide and overrun_next hold the code intake
       off for 100 ns at every page end and at the abort, and the abort's
       wait ends in each (``make unit-engine``). The band testbench does not
       run the two-clock engine.
   * - G4
     - The run FIFO's write pointer is launched by ``core_clk`` (11.11 ns)
       but bounded at one loop period (12.70 ns). Bits routed at 12.0 ns and
       0.5 ns pass, and a ``loop_clk`` edge between 11.61 and 12.0 ns sees a
       pointer two entries ahead of what was written.
     - low
     - Every row between ``core_clk`` and ``loop_clk`` is bounded at one core
       period (11.11 ns), and the crossing rows are numbered 26 to 41 after
       the interface document's 25.
     - tests/pnr_crossings_test.py: a ``core_clk`` to ``loop_clk`` path of
       12.0 ns fails against 11.11 ns, and one within bound passes
       (``make docs-check``).
   * - G5
     - The vote moves to ``loop_clk`` and the verdict tables stay on
       ``core_clk``, and no listed crossing carries a verdict. The engine
       reset is listed once for two sides with their own soft resets.
     - medium
     - The verdicts cross only as keep bits of union table entries (rows 33
       and 34). The lookup walker and the page-end walk read them on port B,
       and the walk writes the verdict tables on ``core_clk``. The release
       handshake waits for an empty union write queue, as page done does.
       The engine reset has a row a side (35 and 36).
     - The union table's check runs in every engine and top-level test, and
       no_g8_gate trips it. The crossing check of a routed grade 7 design has
       not run (the interface document's rows are numbered 26 to 41).
   * - G6
     - The plan says the two clocks' edges come no closer than 1.59 ns. Both
       fall on whole VCO periods, so they coincide every 88.9 ns, and a
       testbench with a drifting ratio almost never holds that phase.
     - low
     - The statement is corrected. The engine testbench also runs with the
       exact 8 to 7 ratio and coincident edges.
     - Engine cases checker_exact, overrun_exact and comb_exact run the exact
       8 to 7 ratio with coincident edges, and every other case a drifting
       ratio; every top-level test checks that the two clocks keep their
       edges on one VCO grid (loop_grid_bad must fail).
   * - G7
     - The run FIFO row adds 80 flip-flops against its own bound of 139. With
       139 the engine's flip-flops reach 9,367, 10.2% above 8,500, and its
       slice count grows with them.
     - low
     - Recounted with the bound and the wider head ring (+163). The output
       FIFOs leave out their output registers for G3, which saves 290
       flip-flops, so the estimate is 9,101 (7.1%) and 8,057 LUT4 (2.5%).
     - ``make units`` (in CI): at 08c6408 the engine takes 8,497 LUT4 (+7.1%),
       8,865 flip-flops (+3.6%) and 48 block RAMs (+4.3%) against the unit
       baseline, with the bounded finds and the pipelined lookups included.
   * - G8
     - The return engine's chain shortening writes union table entries on
       port A while their tickets are still out. Tickets 1 to 3 chain on
       lines 2,113 and 2,114, their root is decided at line 2,120, and line
       2,100 is read by the layer builder during engine line 2,152, when
       ticket 0 returns and the walk shortens entry 1. With two clocks a port
       B read that meets the write returns undefined data, and a keep bit can
       be wrong with no error.
     - high
     - The return engine shortens a chain only while its root is open, or
       once the pool's read line has passed the root's decision line
       (``shorten_open``). Port B moved to ``core_clk`` without its bypass,
       and a simulation check in the union table fails on a port B read within
       two ``core_clk`` cycles of a port A write to the same entry.
     - Engine case g8 on two clocks, with 2,924 lookups of ticket 1 swept
       across lines 2,150 to 2,157, passes, and the broken copy no_g8_gate
       trips the union table check in it (``make unit-engine``).
   * - G9
     - The page start happens on ``loop_clk``, but the lookup walker's
       ``resolved`` flags are on ``core_clk`` and no crossing carried a
       started page. From the fifth page on, lookups with page tag 0 read
       page 0's verdict table and return old verdicts.
     - high
     - Each page start crosses to ``core_clk`` as a toggle with its page tag
       held until answered, and clears the page's flag there (crossing row
       31 of the Grade 7 document). A page start waits for the answer.
     - Top-level test page_tags (six 13-line pages a side with ticketed
       components, each equal to the model), in CI; page_tags_bad must fail.
       The routed crossing check of the whole design at grade 7 is open.
   * - G10
     - Overrun was detected on the run FIFO's write side and aborted the
       controller in the same cycle. On two clocks the pulse can fall between
       ``loop_clk`` edges, the page end is lost, and the next page starts
       mid-scan without an error record. ``page_refused`` and the walk's pool
       values had no crossing row.
     - medium
     - The run FIFO reports full one entry early, and an overrun writes an
       abort entry with error 11 into the spare place, which the controller
       acts on when it reaches the head. The page refusal rides in the page
       start entry, and the walk's values are held data of the walk toggle.
       Every signal between the clocks has a row in the interface document's
       crossing table.
     - Engine cases overrun_next and overrun_exact (error 11, then a whole
       page, at a drifting and at the exact 8 to 7 ratio), and the two-clock
       mode of every engine case (``make unit-engine``).
   * - G11
     - A 300-run text page with one bridge line of about 48,000 cycles
       builds about 930 entries of backlog at 90 MHz and about 1,110 at
       78.75 MHz, so it is whole on grade 8 and ends with error 11 on grade 7.
     - medium
     - The finds are bounded: the slot of a root that already has a run on
       the line survives a merge, and a relink pass after each scan points
       every waiting absorbed slot at its root. A scan find walks at most
       three hops. The derived line bound (about 62,500 cycles) is still
       above what the run FIFO absorbs at 78.75 MHz, so the class is not
       removed by proof, and a three-level lookahead find that would bound a
       line at its operations is proposed in the component engine document.
     - Engine case g11 (whole on two clocks, 1,206 cycles on its worst
       line), rake, chain_rate and comb_next, and the broken copies
       no_outer_survivor and no_relink_pass (``make unit-engine``).

