I/O timing budgets
==================

Two external interfaces are budgeted here: each side's SDR SDRAM at 133.33 MHz (7.5 ns) and the USB FIFO bridge at 100 MHz (10 ns). Both are built from registers in the I/O cells, so their pin timing is fixed by the silicon and not by placement. The LPF cannot give nextpnr input or output delays, so nextpnr never checks these paths, and the margins below are worked out by hand.

A margin is what is left after the setup or hold requirement is met, and it must not be negative. Times are in ns. Where a delay has a range, setup is checked with its largest value and hold with its smallest.

Figures
-------

The ECP5 I/O cell delays come from the Project Trellis timing database that is installed with nextpnr, in its ECP5 cell tables for speed grades 8 and 7. The tables were extracted from the SDF timing written by the vendor's tools, and nextpnr's ECP5 chip database is built from them, so these are the tools' own figures and not assumptions. Each entry gives a minimum, typical and maximum value in ps, and we use the minimum and the maximum.

=======================================  ===============================  ==============  ==============
Figure                                   Database entry                   Grade 8         Grade 7
=======================================  ===============================  ==============  ==============
Output DDR cell, clock to output         IOLOGIC ODDRX1F, CLK to IOLDO    0.739 to 0.743  0.861 to 0.865
LVCMOS33 output buffer                   PIO LVCMOS33, PADDO to PAD       1.819 to 2.193  1.903 to 2.433
LVCMOS33 output enable                   PIO LVCMOS33, PADDT to PAD       2.113 to 2.542  2.158 to 2.783
LVCMOS33 input buffer                    PIO LVCMOS33, PAD to PADDI       0.921 to 0.970  0.956 to 1.055
Input DDR cell, setup and hold of D      IOLOGIC IDDRX1F, DI against CLK  0.305, 0.197    0.353, 0.215
Tristate register, clock to output       IOLOGIC TSREG, CLK to IOLTO      0.763           0.898
=======================================  ===============================  ==============  ==============

The database has no clock network delays, no delay for the short wires between the I/O logic and its buffer, and no figures for DELAYG, so everything else below is assumed.

===========================================================  ============  ============
Assumed figure                                               Grade 8       Grade 7
===========================================================  ============  ============
SDRAM tAC, data valid after CK at CL 3, max                  5.4           5.4
SDRAM tOH, data hold after CK, min                           2.5           2.5
SDRAM tIS, setup of command, address, DQM and DQ             1.5           1.5
SDRAM tIH, hold of the same                                  0.8           0.8
SDRAM tHZ, data released after CK, max                       5.4           5.4
Bridge clock to output (DATA, BE, TXE_N, RXF_N)              1.0 to 7.0    1.0 to 7.0
Bridge setup (DATA, BE, WR_N, RD_N, OE_N)                    1.0           1.0
Bridge hold                                                  0.0           0.0
Board flight time of one net                                 0.2 to 0.5    0.2 to 0.5
Board mismatch, clock to signal, one interface               0.2           0.2
Duty-cycle error of the forwarded SDRAM clock                0.2           0.2
Jitter and clock skew at the I/O cells, per check            0.15          0.15
Output skew of two I/O cells with the same path              0.3           0.3
Wire between I/O logic and buffer                            0 to 0.1      0 to 0.1
ECP5 clock to pad from a primary clock pin (tCO), max        5.4           6.8
ECP5 input setup and hold, primary clock pin                 0.0, 2.7      0.0, 3.3
ECP5 the same with the input delay (tSU_DEL, tH_DEL)         1.2, 0.0      1.46, 0.0
===========================================================  ============  ============

The SDRAM figures are those of the assumed 256 Mbit (8M x 32) part of the -7 class at CL 3, and the bridge figures those of an FT601-class 32-bit FIFO bridge. Neither data sheet was at hand. The last three ECP5 rows are the External Switching Characteristics of the ECP5 and ECP5-5G Family Data Sheet as quoted by a secondary summary, which gives each figure as a range over speed grades 8 to 6. We did not read the data sheet itself, so we take the grade 8 end and bound grade 7 with the grade 6 end. They are needed only for the bridge, whose clock enters the fabric without a PLL.

SDRAM
-----

Every SDRAM pin except the clock leaves from an output DDR cell (ODDRX1F with both inputs tied together) or enters an input DDR cell (IDDRX1F, rising-edge half only), all on ``sdram_clk``. The clock pin leaves from an ODDRX1F on ``sdram_clk_shift`` driven 0 then 1, so the SDRAM sees a rising edge at each falling edge of ``sdram_clk_shift``.

=============================  =========================  ===============
Pins                           I/O cell                   Clock
=============================  =========================  ===============
sdram_clk                      ODDRX1F, D0 = 0, D1 = 1    sdram_clk_shift
cke, cs_n, ras_n, cas_n, we_n  ODDRX1F, D0 = D1           sdram_clk
ba, a, dqm                     ODDRX1F, D0 = D1           sdram_clk
dq, write                      ODDRX1F, D0 = D1           sdram_clk
dq, read                       IDDRX1F, Q0                sdram_clk
dq, output enable              fabric flops ``released``  sdram_clk
=============================  =========================  ===============

Both clocks come from the LR PLL, whose VCO runs at 666.67 MHz (1.5 ns, 72 degrees of the output clock). ``sdram_clk`` is CLKOP at CPHASE 4, which is the zero phase for a divider of 5. ``sdram_clk_shift`` is CLKOS at CPHASE 3 and FPHASE 5, which is one VCO cycle earlier and five eighths of one later, so it leads by 3/8 of a VCO cycle (0.5625 ns, 27 degrees). The forwarded rising edge therefore leaves its I/O cell 3.75 − 0.5625 = 3.19 after the ``sdram_clk`` edge that launched the command and data beside it.

All times below are taken from that ``sdram_clk`` edge at the I/O cells. Both PLL outputs reach the I/O cells through the primary clock network, so their insertion delays cancel, and only their skew is left, which is part of the jitter figure.

Commands and write data
~~~~~~~~~~~~~~~~~~~~~~~

The clock and every other output pass the same kind of I/O cell and buffer, so their delays cancel and only the assumed skews count. The SDRAM takes a command or a write word at the forwarded edge 3.19 after its launch, and the next launch follows 4.31 after that edge.

================================  ==========  ==========
Term                              Setup       Hold
================================  ==========  ==========
Launch to forwarded edge          3.19
Forwarded edge to next launch                 4.31
Duty-cycle error                  −0.20       −0.20
Output skew                       −0.30       −0.30
Board mismatch                    −0.20       −0.20
Jitter and clock skew             −0.15       −0.15
SDRAM tIS or tIH                  −1.50       −0.80
Margin                            0.84        2.66
================================  ==========  ==========

These margins are the same at both grades. They hold for commands, addresses and DQM on every cycle, and for every write word, because the DQ output enable is on a cycle before the first word of a write run (see below).

Read data
~~~~~~~~~

A READ leaves at the launch edge at 0, and the SDRAM takes it at the forwarded edge E0. With CAS latency 3 the word is valid from tAC after E2 until tOH after E3, and it reaches the input register after the board and the input buffer. It is captured by the ``sdram_clk`` edge four periods after the launch, at 30.00.

=============================================================================  =======  =======
Event                                                                          Grade 8  Grade 7
=============================================================================  =======  =======
Clock pin delay (ODDRX1F, wire, output buffer), min                            2.56     2.76
Clock pin delay, max                                                           3.04     3.40
Latest E2 at the SDRAM (15.00 + 3.19 + 0.20 + max pin delay + flight 0.5)      21.92    22.29
Word valid at the input register from (+ tAC 5.4 + flight 0.5 + input max)     28.89    29.34
Earliest E3 at the SDRAM (22.50 + 3.19 − 0.20 + min pin delay + flight 0.2)    28.25    28.45
Word valid at the input register until (+ tOH 2.5 + flight 0.2 + input min)    31.87    32.11
Setup margin (30.00 − valid from − IDDRX1F setup − 0.15)                       0.65     0.16
Hold margin (valid until − 30.00 − IDDRX1F hold − 0.15)                        1.52     1.74
=============================================================================  =======  =======

The input delay is the LVCMOS33 input buffer and the wire to the input register, 0.92 to 1.07 at grade 8 and 0.96 to 1.16 at grade 7.

Read latency
~~~~~~~~~~~~

``READ_LATENCY`` in the SDRAM controller is 8. A READ chosen in cycle t is in the pin registers at edge t + 1 and leaves the ODDRX1F at edge t + 2. Its word is captured at edge t + 6, leaves the IDDRX1F at t + 7 and the PHY's register at t + 8, which is when ``read_valid`` is raised.

The capture edge fixes the round trip that the board may have. We call round trip the clock pin delay, both flights and the input delay, which is everything in the loop except the SDRAM itself. The word must be valid before the capture edge less setup, with tAC, and still valid after it plus hold, with tOH.

========================================  =============  =============
Round trip                                Grade 8        Grade 7
========================================  =============  =============
Accepted with READ_LATENCY = 8            2.36 to 5.76   2.38 to 5.71
Accepted with READ_LATENCY = 7            none           none
Accepted with READ_LATENCY = 9            9.86 to 13.26  9.88 to 13.21
Estimate from the figures above           3.88 to 5.11   4.12 to 5.55
========================================  =============  =============

With 7 the round trip would have to be below −1.74, and with 9 it would have to be at least 9.86, which is about 5 ns longer than ours, so only 8 works. The estimate leaves 0.65 at the long end and 1.52 at the short end at grade 8, and 0.16 and 1.74 at grade 7. These are the read margins of the table above. Clock and data nets longer than about 0.58 ns each would break the grade 7 read setup first.

Clock phase
~~~~~~~~~~~

The phase of ``sdram_clk_shift`` moves the forwarded edge, so it trades command and write setup against read setup. Each step of FPHASE is an eighth of a VCO cycle (0.1875 ns, 9 degrees).

=========  =======  ==========  =========  ==========  =========  ==========  =========
Lead       FPHASE   Read setup  Read hold  Read setup  Read hold  Write       Write
                    grade 8     grade 8    grade 7     grade 7    setup       hold
=========  =======  ==========  =========  ==========  =========  ==========  =========
18°        6        0.46        1.71       −0.03       1.93       1.03        2.48
27°        5        0.65        1.52       0.16        1.74       0.84        2.66
36°        4        0.84        1.33       0.34        1.56       0.65        2.85
45°        3        1.03        1.14       0.53        1.37       0.46        3.04
54°        2        1.21        0.96       0.72        1.18       0.28        3.23
=========  =======  ==========  =========  ==========  =========  ==========  =========

The RTL uses 27°, which leaves every margin positive at both grades, with 0.16 of read setup at grade 7 as the smallest. We recommend 45° (CLKOS_FPHASE 3), because with the DQ output enable raised a cycle early its smallest margin over both grades is 0.46, on write setup, and the same setting serves both parts. A read phase trained at start-up with the PLL's dynamic phase shift would take the pin delay and board spread out of the read budget, but it is not built.

DQ output enable
~~~~~~~~~~~~~~~~

The DQ output enable is not in the I/O cells. Each byte lane has its own fabric flop ``released`` on ``sdram_clk``, kept apart in synthesis so that it can be placed by its eight pads. It holds the tristate level, and in the packed netlist it is a TRELLIS_FF whose output goes to the T inputs of its lane's eight pads with no logic between them. The controller hands the PHY the next value of its write flag joined with the present one, so ``released`` falls at the edge before the one that launches the first word of a write run and rises at the edge after the last word has left. The path into ``released`` is an ordinary ``sdram_clk`` path that nextpnr times, but the path from ``released`` to the pads is not timed.

The first word is taken correctly if the enable is at its pads before that word starts to change them. The enable has a whole cycle more than the data, so the routed delay from ``released`` to the tristate input of a pad must stay below the following bound.

===========================================================  =======  =======
Term                                                         Grade 8  Grade 7
===========================================================  =======  =======
Earliest data change, 7.50 + ODDRX1F + PADDO to PAD min      10.06    10.26
Enable at the pad after the routed delay, PADDT to PAD max   2.54     2.78
Largest routed delay from ``released`` to a pad              7.52     7.48
===========================================================  =======  =======

With a single flop for all 32 pads and an inverter before each pad, the first whole-design place and route gave 6.36 and 6.91 (seeds 1 and 2 of the heap placer) and a second run 5.60 to 6.54 on four seeds. A flop a byte lane drives only eight pads, and we assume that its route is no longer than those, which leaves at least 0.61 at grade 8 and 0.57 at grade 7. No place and route has been run since the change, so the lane routes are not measured. Within the bound, the first word of a run has the same 0.84 of setup and 2.66 of hold as every other command and word.

The early enable means that the FPGA drives the bus a cycle sooner after a READ. We take the READ's launch as 0, as above. The latest E3 at the SDRAM is 22.50 + 3.19 + 0.20 + 3.04 + 0.5 = 29.43 at grade 8 (29.79 at grade 7), and the part lets go of the bus tHZ later, at 34.83 (35.19), which reaches the FPGA's pads after the 0.5 flight at 35.33 (35.69). A WRITE chosen ``READ_TO_WRITE`` cycles after the READ is launched 7.5 ``READ_TO_WRITE`` after it, and ``released`` falls one cycle before that. At its earliest, the enable reaches the pads after PADDT to PAD min (2.11 at grade 8, 2.16 at grade 7) and no routed delay.

==============================================  =======  =======
``READ_TO_WRITE``                               Grade 8  Grade 7
==============================================  =======  =======
5, enable at 30.00, earliest drive at the pads  32.11    32.16
5, margin to the release of the bus             −3.22    −3.53
6, enable at 37.50, earliest drive at the pads  39.61    39.66
6, margin to the release of the bus             4.28     3.97
==============================================  =======  =======

``READ_TO_WRITE`` is therefore CAS latency plus three, one cycle more than before, which costs a cycle at each turn from reads to writes. The last read word is captured at 30.00, before the enable reaches the pads in either case.

The turn from writes to reads is safe. ``released`` rises at the edge after the last write word has left, and the SDRAM drives the bus no earlier than tLZ after E2 of the next READ, which is at least two cycles later.

nextpnr 0.11.1 does not pack a fabric flop that drives the T input of a pad into the tristate register of the I/O cell. In a small design with an ODDRX1F and a BB, it left the flop as a TRELLIS_FF both with and without an asynchronous preset, so the tristate register (TSREG in the table above) is not an option with the installed tools.

Since nothing but the forwarded clock pin is clocked by ``sdram_clk_shift``, no path may run between the two SDRAM clocks, and the routed crossing check fails if one appears.

USB FIFO bridge
---------------

``ft_clk`` comes from the bridge on PCLKT6_1 and drives the primary clock network without a PLL, because all four PLLs are in use. Every input passes an input delay cell (DELAYG in SCLK_ZEROHOLD mode) into an input DDR cell (IDDRX1F, rising-edge half only), and every output leaves from an output DDR cell (ODDRX1F with both inputs tied together), all on the rising edge of ``ft_clk``. The data bus and byte enables share one output enable, ``release_bus``, which is a fabric flop, for the reason given for the SDRAM enable. The figures that apply are the pin to pin figures of a primary clock pin, because the clock network delay is not in the timing database.

Inputs
~~~~~~

The bridge's outputs change 1.0 to 7.0 after its clock, and with 0.2 of board mismatch they change 0.80 to 7.20 after ``ft_clk`` at the FPGA pin. A word is therefore valid from 7.20 to 10.80, which is 3.60 wide and ends just after the next rising edge. For the rising edge at 10.00 the setup margin is 10.00 − 7.20 − tSU − 0.15 and the hold margin is 10.80 − 10.00 − tH − 0.15.

============================================  =====  =====  =============  ============
Capture                                       tSU    tH     Setup margin   Hold margin
============================================  =====  =====  =============  ============
Rising edge, no delay, grade 8                0.0    2.7    2.65           −2.05
Rising edge, DELAYG, grade 8                  1.2    0.0    1.45           0.65
Rising edge, DELAYG, grade 7 bound            1.46   0.0    1.19           0.65
Falling edge at 5.00, no delay, grade 8       0.0    2.7    −2.35          \
============================================  =====  =====  =============  ============

The primary clock reaches the input registers late, which is the 2.7 of hold, and the bridge's data changes 0.80 after the edge, so the plain input register fails hold. The falling edge does not help, because it lies 2.20 before the word becomes valid. The RTL captures on the rising edge behind DELAYG, which trades the hold requirement for 1.2 of setup.

Outputs
~~~~~~~

Data launched at a rising edge of ``ft_clk`` reaches the bridge after the clock's flight from the bridge, the FPGA's clock to pad time and the data's flight back. The bridge takes it at its next clock edge. At the latest that is 0.5 + 5.4 + 0.5 = 6.40 (7.80 at the grade 7 bound). At the earliest, the clock to pad time is at least the clock pin's input buffer, the ODDRX1F and the output buffer from the database, 0.921 + 0.739 + 1.819 = 3.48 at grade 8 and 3.72 at grade 7, with nothing counted for the clock network. The earliest arrival is thus 0.2 + 3.48 + 0.2 = 3.88 (4.12 at grade 7).

==========================================  =======  =============
Margin                                      Grade 8  Grade 7 bound
==========================================  =======  =============
Setup, 10.00 − latest arrival − 1.0 − 0.15  2.45     1.05
Hold, earliest arrival − 0.0 − 0.15         3.73     3.97
==========================================  =======  =============

Bus enable
~~~~~~~~~~

The link turns the bus around with idle cycles. ``release_bus`` falls at the edge before the first word of a write run leaves, a cycle ahead of it. The link's port drives ``pin_drive`` only from the first cycle of its write state, so the pin block also takes the bus in the cycle before that state, which is the second cycle with ``pin_oe_n`` high after a read, or the first cycle after reset. This follows the port's two idle cycles after a read, and the bridge model checks it, because a write word whose bus was not driven at the edge before is an error there.

In the packed netlist ``release_bus`` is a TRELLIS_FF that drives the T inputs of all 36 pads directly. nextpnr reported 3.13 and 2.40 (seeds 1 and 2 of the first whole-design run) from it to the tristate input of a data pad, and the second run gave 2.27 to 3.07. With a cycle of lead, the enable reaches the pads well before the first word.

===========================================================  =======  =============
Term                                                         Grade 8  Grade 7 bound
===========================================================  =======  =============
Enable at the pad, routed 3.13 + PADDT to PAD max            5.67     5.91
Earliest data change, 10.00 + ODDRX1F + PADDO to PAD min     12.56    12.76
Lead of the enable                                           6.89     6.85
===========================================================  =======  =============

The first word therefore has the output margins above, 2.45 of setup at grade 8 and 1.05 at the grade 7 bound. The grade 7 rows use the grade 8 routed delay.

The cost is time for the bridge to let go of the bus. ``ft_oe_n`` rises at the edge after the last read cycle of the drain, and the FPGA now drives one cycle after that edge instead of two. ``ft_oe_n`` reaches the bridge at most 5.4 + 0.5 = 5.90 after the edge (7.30 at the grade 7 bound), and the FPGA's drive reaches the bridge at least 10.00 + 2.27 + 2.11 + 0.2 = 14.58 after it (14.63 at grade 7), with the smallest routed delay reported and nothing for the clock network. The bridge must therefore release its data within 8.68 of seeing ``ft_oe_n`` high, or 7.33 at the grade 7 bound. Its release time is not among our figures, so this is assumed.

Results
-------

==========================================  =============  ============  =============  ============
Path                                        Setup grade 8  Hold grade 8  Setup grade 7  Hold grade 7
==========================================  =============  ============  =============  ============
SDRAM command and address                   0.84           2.66          0.84           2.66
SDRAM write DQ, enable on                   0.84           2.66          0.84           2.66
SDRAM write DQ, first word of a run         0.84           2.66          0.84           2.66
SDRAM read DQ                               0.65           1.52          0.16           1.74
Bridge inputs, DELAYG                       1.45           0.65          1.19           0.65
Bridge outputs, enable on                   2.45           3.73          1.05           3.97
Bridge data, first word                     2.45           3.73          1.05           3.97
==========================================  =============  ============  =============  ============

Every margin is positive at both grades with the clock 27 degrees early, and the grade 7 read setup of 0.16 is the smallest. The first word of a write run has the margins of the others as long as the routed delay from each enable flop to its pads stays below 7.48 on the SDRAMs, which no place and route has measured since the enables moved a cycle ahead, and as long as the bridge releases its data within 7.33 of ``ft_oe_n`` rising. The grade 7 bridge margins use the grade 6 end of the data sheet summary and are pessimistic.

The sensor receivers align their own sampling phase, and the flash runs far below these rates, so neither is budgeted here.
