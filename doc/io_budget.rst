I/O timing budgets
==================

Two external interfaces are budgeted here: each side's SDR SDRAM at 133.33 MHz (7.5 ns) and the USB FIFO bridge at 100 MHz (10 ns). Both are built from registers in the I/O cells, so their pin timing is fixed by the silicon and not by placement. The LPF cannot give nextpnr input or output delays, so nextpnr never checks these paths, and the margins below are worked out by hand.

A margin is what is left after the setup or hold requirement is met, and it must not be negative. Times are in ns. Where a delay has a range, setup is checked with its largest value and hold with its smallest.

Figures
-------

The ECP5 I/O cell delays come from the Project Trellis timing database that is installed with nextpnr, in its ECP5 cell tables for speed grades 8 and 7. The tables were extracted from the SDF timing written by the vendor's tools, and nextpnr's ECP5 chip database is built from them, so these are the tools' own figures and not assumptions. Each entry gives a minimum, typical and maximum value in ps, and we use the minimum and the maximum. The tables have one LVCMOS33 entry whatever the drive and slew rate, and the LPF sets every SDRAM and bridge output to LVCMOS33 with fast slew and 8 mA.

=======================================  ===============================  ==============  ==============
Figure                                   Database entry                   Grade 8         Grade 7
=======================================  ===============================  ==============  ==============
Output DDR cell, clock to output         IOLOGIC ODDRX1F, CLK to IOLDO    0.739 to 0.743  0.861 to 0.865
LVCMOS33 output buffer                   PIO LVCMOS33, PADDO to PAD       1.819 to 2.193  1.903 to 2.433
LVCMOS33 output enable                   PIO LVCMOS33, PADDT to PAD       2.113 to 2.542  2.158 to 2.783
LVCMOS33 input buffer                    PIO LVCMOS33, PAD to PADDI       0.921 to 0.970  0.956 to 1.055
Input DDR cell, setup and hold of D      IOLOGIC IDDRX1F, DI against CLK  0.305, 0.197    0.353, 0.215
Tristate register, clock to output       IOLOGIC TSREG, CLK to IOLTO      0.763           0.898
Fabric flop, clock to output             SLOGICB, CLK to Q0 and Q1        0.328 to 0.395  0.378 to 0.460
=======================================  ===============================  ==============  ==============

The database has no clock network delays, no delay for the short wires between the I/O logic and its buffer, and no figures for DELAYG. Routed delays in the fabric come from nextpnr's own routed designs (see the enables below). Everything else is assumed.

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

Both clocks come from the LR PLL, whose VCO runs at 666.67 MHz (1.5 ns, 72 degrees of the output clock). ``sdram_clk`` is CLKOP at CPHASE 4, which is the zero phase for a divider of 5. ``sdram_clk_shift`` is CLKOS at CPHASE 3 and FPHASE 3, which is one VCO cycle earlier and three eighths of one later, so it leads by 5/8 of a VCO cycle (0.9375 ns, 45 degrees). The forwarded rising edge therefore leaves its I/O cell 3.75 − 0.9375 = 2.81 after the ``sdram_clk`` edge that launched the command and data beside it. The lead is chosen under Clock phase below. The LPF gives both clocks 133.33 MHz and says nothing of their phase, which nextpnr does not need, because no timed path runs between them.

All times below are taken from that ``sdram_clk`` edge at the I/O cells. Both PLL outputs reach the I/O cells through the primary clock network, so their insertion delays cancel, and only their skew is left, which is part of the jitter figure.

Commands and write data
~~~~~~~~~~~~~~~~~~~~~~~

The clock and every other output pass the same kind of I/O cell and buffer, so their delays cancel and only the assumed skews count. The SDRAM takes a command or a write word at the forwarded edge 2.81 after its launch, and the next launch follows 4.69 after that edge.

================================  ==========  ==========
Term                              Setup       Hold
================================  ==========  ==========
Launch to forwarded edge          2.81
Forwarded edge to next launch                 4.69
Duty-cycle error                  −0.20       −0.20
Output skew                       −0.30       −0.30
Board mismatch                    −0.20       −0.20
Jitter and clock skew             −0.15       −0.15
SDRAM tIS or tIH                  −1.50       −0.80
Margin                            0.46        3.04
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
Latest E2 at the SDRAM (15.00 + 2.81 + 0.20 + max pin delay + flight 0.5)      21.55    21.91
Word valid at the input register from (+ tAC 5.4 + flight 0.5 + input max)     28.52    28.97
Earliest E3 at the SDRAM (22.50 + 2.81 − 0.20 + min pin delay + flight 0.2)    27.87    28.08
Word valid at the input register until (+ tOH 2.5 + flight 0.2 + input min)    31.49    31.73
Setup margin (30.00 − valid from − IDDRX1F setup − 0.15)                       1.03     0.53
Hold margin (valid until − 30.00 − IDDRX1F hold − 0.15)                        1.14     1.37
=============================================================================  =======  =======

The input delay is the LVCMOS33 input buffer and the wire to the input register, 0.92 to 1.07 at grade 8 and 0.96 to 1.16 at grade 7.

Read latency
~~~~~~~~~~~~

``READ_LATENCY`` in the SDRAM controller is 8. A READ chosen in cycle t is in the pin registers at edge t + 1 and leaves the ODDRX1F at edge t + 2. Its word is captured at edge t + 6, leaves the IDDRX1F at t + 7 and the PHY's register at t + 8, which is when ``read_valid`` is raised.

The capture edge fixes the round trip that the board may have. We call round trip the clock pin delay, both flights and the input delay, which is everything in the loop except the SDRAM itself. The word must be valid before the capture edge less setup, with tAC, and still valid after it plus hold, with tOH.

========================================  ==============  ==============
Round trip                                Grade 8         Grade 7
========================================  ==============  ==============
Accepted with READ_LATENCY = 8            2.73 to 6.13    2.75 to 6.08
Accepted with READ_LATENCY = 7            none            none
Accepted with READ_LATENCY = 9            10.23 to 13.63  10.25 to 13.58
Estimate from the figures above           3.88 to 5.11    4.12 to 5.55
========================================  ==============  ==============

With 7 the round trip would have to be below −1.37, and with 9 it would have to be at least 10.23, which is about 5 ns longer than ours, so only 8 works. The estimate leaves 1.03 at the long end and 1.14 at the short end at grade 8, and 0.53 and 1.37 at grade 7. These are the read margins of the table above. Clock and data nets longer than about 0.76 ns each would break the grade 7 read setup first.

The SDRAM model of the testbenches works with the same window. Its loop delay is the round trip, 4.5 ns by default (inside the estimate of both grades), and the plusarg ``+sdram_loop=NS`` sets another. Outside the span in which the input register may take a word, the model drives the word's inverse. That span runs from tAC + loop + 0.655 after E2 to tOH + loop − 0.547 after E3, where 0.655 and 0.547 are the grade 8 setup and hold of IDDRX1F, each with the duty-cycle error and the jitter. So the model accepts exactly the grade 8 window above, and a capture outside it takes a wrong word. In 1 ps steps near each end, the random controller test passed at 2.735 and 6.132 ns and failed at 2.734 and 6.133 ns (runs/io-budget).

The controller testbench gives the model the setup and hold of its grade, 0.703 and 0.565 at grade 7 (0.353 and 0.215 from the table at the top, each with the same assumed 0.35 of duty-cycle error and jitter), so the model then accepts the grade 7 window. ``make unit-band`` runs the test at both grades on two seeds each:

=====  ==============================  ===================  ============================
Grade  List                            Must pass            Must end in a wrong read word
=====  ==============================  ===================  ============================
8      ``tests/cases/band/loop.txt``   2.75 and 6.12 ns     2.72 and 6.15 ns
7      ``tests/cases/band/loop7.txt``  2.76 and 6.08 ns     2.74 and 6.10 ns
=====  ==============================  ===================  ============================

Both failing delays of grade 7 lie inside the grade 8 window, so a model left at the grade 8 figures would let them pass. On commit 6c740a8 every listed delay gave its listed outcome on both seeds (``tb/unit/band/run.py --loop-window 2``). In 1 ps steps at grade 7 on seed 1, the test passed at 2.753 and 6.084 ns and failed at 2.752 and 6.085 ns (runs/ooc-grade7-band).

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

The RTL uses 45° (CLKOS_FPHASE 3), because its smallest margin over both grades is the largest of the table, 0.46 on write setup. At 36° the grade 7 read setup falls to 0.34, and at 54° the write setup to 0.28. The same setting serves both parts, so the move to grade 7 keeps it. A read phase trained at start-up with the PLL's dynamic phase shift would take the pin delay and board spread out of the read budget, but it is not built.

DQ output enable
~~~~~~~~~~~~~~~~

The DQ output enable is not in the I/O cells. Each byte lane has its own fabric flop ``released`` on ``sdram_clk``, kept apart in synthesis so that it can be placed by its eight pads. It holds the tristate level, and in the packed netlist it is a TRELLIS_FF whose output goes to the T inputs of its lane's eight pads with no logic between them. The controller hands the PHY the next value of its write flag joined with the present one, so ``released`` falls at the edge before the one that launches the first word of a write run and rises at the edge after the last word has left. The path into ``released`` is an ordinary ``sdram_clk`` path that nextpnr times, but the path from ``released`` to the pads is not timed.

The first word is taken correctly if the enable is at its pads before that word starts to change them. The enable has a whole cycle more than the data, so the routed delay from ``released`` to the tristate input of a pad must stay below the following bound.

===========================================================  =======  =======
Term                                                         Grade 8  Grade 7
===========================================================  =======  =======
Earliest data change, 7.50 + ODDRX1F + PADDO to PAD min      10.06    10.26
``released`` clock to output, max                            0.40     0.46
PADDT to PAD, max                                            2.54     2.78
Clock skew between the flop and the I/O cells                0.15     0.15
Largest routed delay from ``released`` to a pad              6.97     6.87
===========================================================  =======  =======

The routes were measured on the sixth whole-design place and route (runs/pnr-sixth), whose netlist of commit b7426e6 already has a ``released`` flop a lane and the bridge enable of the next section. Its routed designs were read back into nextpnr for their SDF, and ``tools/pad_enables.py`` took every routed arc into a T input (runs/io-budget). On every seed each flop drives its eight pads with no logic between them. The front lanes have the longer routes on every seed.

=====  ==================  ==================
Seed   Back lanes          Front lanes
=====  ==================  ==================
1      0.60 to 2.20        1.82 to 3.83
2      0.45 to 2.40        2.42 to 5.06
3      0.63 to 2.47        1.69 to 3.80
4      0.60 to 2.06        1.29 to 3.33
=====  ==================  ==================

The largest, 5.06, leaves 1.91 at grade 8 and 1.81 at grade 7, although the grade 7 routes were not measured and will be somewhat slower. ``flow/pnr.sh`` writes the SDF of every seed in the same way and fails when a route passes the grade 7 bound of 6.87, although no whole place and route has run with that step yet. Within the bound, the first word of a run has the same 0.46 of setup and 3.04 of hold as every other command and word.

The early enable means that the FPGA drives the bus a cycle sooner after a READ. We take the READ's launch as 0, as above. The latest E3 at the SDRAM is 22.50 + 2.81 + 0.20 + 3.04 + 0.5 = 29.05 at grade 8 (29.41 at grade 7), and the part lets go of the bus tHZ later, at 34.45 (34.81), which reaches the FPGA's pads after the 0.5 flight at 34.95 (35.31). A WRITE chosen ``READ_TO_WRITE`` cycles after the READ is launched 7.5 ``READ_TO_WRITE`` after it, and ``released`` falls one cycle before that. At its earliest, the enable reaches the pads after the flop's clock to output and PADDT to PAD, both at their minimum (2.44 at grade 8, 2.54 at grade 7), with no routed delay.

==============================================  =======  =======
``READ_TO_WRITE``                               Grade 8  Grade 7
==============================================  =======  =======
5, enable at 30.00, earliest drive at the pads  32.44    32.54
5, margin to the release of the bus             −2.51    −2.77
6, enable at 37.50, earliest drive at the pads  39.94    40.04
6, margin to the release of the bus             4.99     4.73
==============================================  =======  =======

``READ_TO_WRITE`` is therefore CAS latency plus three, one cycle more than before, which costs a cycle at each turn from reads to writes. The last read word is captured at 30.00, before the enable reaches the pads in either case. The SDRAM model lets go of the bus tHZ plus its loop delay after E3, and it stops the simulation when the FPGA drives the bus while the part still holds it. Because Verilator reads an undriven bus as zeros, the model sees the FPGA's word only by its bits that differ from the bus's idle level. The top-level testbench therefore pulls the front part's bus high and leaves the back part's low, and the band testbench pulls it high in one case, so first words of all zeros and of all ones are both checked for the early enable.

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

In the packed netlist ``release_bus`` is a TRELLIS_FF that drives the T inputs of all 36 pads directly. With a cycle of lead, the enable reaches the pads well before the first word, and the routed delay must stay below the following bound.

===========================================================  =======  =============
Term                                                         Grade 8  Grade 7 bound
===========================================================  =======  =============
Earliest data change, 10.00 + ODDRX1F + PADDO to PAD min     12.56    12.76
``release_bus`` clock to output, max                         0.40     0.46
PADDT to PAD, max                                            2.54     2.78
Clock skew between the flop and the I/O cells                0.15     0.15
Largest routed delay from ``release_bus`` to a pad           9.47     9.37
===========================================================  =======  =============

The sixth place and route gave 0.63 to 2.84, 0.46 to 3.00, 0.78 to 2.87 and 0.79 to 3.04 on seeds 1 to 4 (runs/io-budget), which leaves at least 6.43 at grade 8. The first word therefore has the output margins above, 2.45 of setup at grade 8 and 1.05 at the grade 7 bound. The grade 7 figures use the grade 8 routed delays.

The cost is time for the bridge to let go of the bus. ``ft_oe_n`` rises at the edge after the last read cycle of the drain, and the FPGA now drives one cycle after that edge instead of two. ``ft_oe_n`` reaches the bridge at most 5.4 + 0.5 = 5.90 after the edge (7.30 at the grade 7 bound). The FPGA's drive reaches the bridge at least 10.00 + 0.33 + 0.46 + 2.11 + 0.2 = 13.10 after it (13.20 at grade 7), with the smallest clock to output, the smallest routed delay measured, the smallest PADDT to PAD and nothing for the clock network. The bridge must therefore release its data within 7.20 of seeing ``ft_oe_n`` high, or 5.90 at the grade 7 bound. Its release time is not among our figures, so this is assumed.

Results
-------

==========================================  =============  ============  =============  ============
Path                                        Setup grade 8  Hold grade 8  Setup grade 7  Hold grade 7
==========================================  =============  ============  =============  ============
SDRAM command and address                   0.46           3.04          0.46           3.04
SDRAM write DQ, enable on                   0.46           3.04          0.46           3.04
SDRAM write DQ, first word of a run         0.46           3.04          0.46           3.04
SDRAM read DQ                               1.03           1.14          0.53           1.37
Bridge inputs, DELAYG                       1.45           0.65          1.19           0.65
Bridge outputs, enable on                   2.45           3.73          1.05           3.97
Bridge data, first word                     2.45           3.73          1.05           3.97
==========================================  =============  ============  =============  ============

Every margin is positive at both grades with the SDRAM clock 45 degrees early, and the SDRAM write setup of 0.46 is the smallest. The first word of a write run has the margins of the others as long as the routed delay from each enable flop to its pads stays below 6.87 on the SDRAMs and 9.37 on the bridge, which the sixth place and route meets with 5.06 and 3.04 at most, and as long as the bridge releases its data within 5.90 of ``ft_oe_n`` rising. The grade 7 bridge margins use the grade 6 end of the data sheet summary and are pessimistic.

The sensor receivers align their own sampling phase, and the flash runs far below these rates, so neither is budgeted here.
