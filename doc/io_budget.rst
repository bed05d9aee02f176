I/O timing budgets
==================

Four external interfaces are budgeted here: each side's SDR SDRAM at 133.33 MHz (7.5 ns), the USB FIFO bridge at 100 MHz (10 ns), the SPI flash at 25 MHz and each side's 7:1 sensor link at 280 Mb/s (3.571 ns a bit). The SDRAMs, the bridge and the sensor links are built from registers in the I/O cells, so their pin timing is fixed by the silicon and not by placement. The flash runs from fabric flops, and its slow clock leaves room for the routing. The LPF cannot give nextpnr input or output delays, so nextpnr never checks these paths, and the margins below are worked out by hand.

A margin is what is left after the setup or hold requirement is met, and it must not be negative. Times are in ns. Where a delay has a range, setup is checked with its largest value and hold with its smallest.

Figures
-------

The ECP5 I/O cell delays come from the Project Trellis timing database that is installed with nextpnr, in its ECP5 cell tables for speed grades 8 and 7. The tables were extracted from the SDF timing written by the vendor's tools, and nextpnr's ECP5 chip database is built from them, so these are the tools' own figures and not assumptions. Each entry gives a minimum, typical and maximum value in ps, and we use the minimum and the maximum. The tables have one LVCMOS33 entry whatever the drive and slew rate, and the LPF sets every SDRAM and bridge output, and the flash select and data output, to LVCMOS33 with fast slew and 8 mA.

=======================================  ================================  ==============  ==============
Figure                                   Database entry                    Grade 8         Grade 7
=======================================  ================================  ==============  ==============
Output DDR cell, clock to output         IOLOGIC ODDRX1F, CLK to IOLDO     0.739 to 0.743  0.861 to 0.865
Output register, clock to output         IOLOGIC OREG, CLK to IOLDO        1.018           1.109
LVCMOS33 output buffer                   PIO LVCMOS33, PADDO to PAD        1.819 to 2.193  1.903 to 2.433
LVCMOS33 output enable                   PIO LVCMOS33, PADDT to PAD        2.113 to 2.542  2.158 to 2.783
LVCMOS33 input buffer                    PIO LVCMOS33, PAD to PADDI        0.921 to 0.970  0.956 to 1.055
Input DDR cell, setup and hold of D      IOLOGIC IDDRX1F, DI against CLK   0.305, 0.197    0.353, 0.215
Edge clock input cell, setup and hold    IOLOGIC IDDRX2F, DI against ECLK  0.284, 0.098    0.365, 0.055
LVDS input buffer                        PIO LVDS, PAD to PADDI            0.437           0.465 to 0.467
Tristate register, clock to output       IOLOGIC TSREG, CLK to IOLTO       0.763           0.898
Fabric flop, clock to output             SLOGICB, CLK to Q0 and Q1         0.328 to 0.395  0.378 to 0.460
Fabric flop or LUT RAM, hold of data     SLOGICB M and DI, SDPRAME DI      0.232           0.269
=======================================  ================================  ==============  ==============

The database has no clock network delays, no delay for the short wires between the I/O logic and its buffer, and no figures for DELAYG, USRMCLK, the PLLs, ECLKSYNCB or IDDR71B. Routed delays in the fabric come from nextpnr's own routed designs (see the enables below). Everything else is assumed.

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

``ft_clk`` comes from the bridge on PCLKT6_1 and drives the primary clock network without a PLL, because all four PLLs are in use. Every input passes an input delay cell (DELAYG in SCLK_ZEROHOLD mode) into an input DDR cell (IDDRX1F, rising-edge half only), all on the rising edge of ``ft_clk``. The data bus and byte enables leave from output DDR cells (ODDRX1F with both inputs tied together), and the three strobes ``ft_wr_n``, ``ft_rd_n`` and ``ft_oe_n`` from output registers with a preset (OFS1P3BX, which nextpnr packs into the I/O logic as OREG). The data bus and byte enables share one output enable, ``release_bus``, which is a fabric flop, for the reason given for the SDRAM enable. The figures that apply are the pin to pin figures of a primary clock pin, because the clock network delay is not in the timing database.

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

Every figure of this table is assumed. A pin to pin setup or hold is the data path (input buffer, DELAYG and the IDDRX1F setup or hold) against the clock path (the clock pin's input buffer and the primary clock network). The speed 7 tables give the input buffer (0.956 to 1.055) and the IDDRX1F setup and hold (0.353 and 0.215), but nothing for DELAYG or the clock network, so the two parts cannot be combined into a pin figure. The grade 7 row therefore takes the grade 6 end of the data sheet summary.

Outputs
~~~~~~~

Data launched at a rising edge of ``ft_clk`` reaches the bridge after the clock's flight from the bridge, the FPGA's clock to pad time and the data's flight back. The bridge takes it at its next clock edge. At the latest that is 0.5 + 5.4 + 0.5 = 6.40 (7.80 at the grade 7 bound). At the earliest, the clock to pad time is at least the clock pin's input buffer, the ODDRX1F and the output buffer from the database, 0.921 + 0.739 + 1.819 = 3.48 at grade 8 and 0.956 + 0.861 + 1.903 = 3.72 at grade 7, with nothing counted for the clock network. The earliest arrival is thus 0.2 + 3.48 + 0.2 = 3.88 (4.12 at grade 7). The strobes leave from OREG, whose clock to output is 0.28 ns longer than that of ODDRX1F at grade 8 and 0.25 at grade 7, so their earliest arrival is later and the data bus sets the hold margin.

==========================================  =======  =============
Margin                                      Grade 8  Grade 7 bound
==========================================  =======  =============
Setup, 10.00 − latest arrival − 1.0 − 0.15  2.45     1.05
Hold, earliest arrival − 0.0 − 0.15         3.73     3.97
==========================================  =======  =============

The setup column rests on the assumed clock to pad time (5.4, and 6.8 at grade 7), and the hold column on the speed 8 and speed 7 tables and the assumed flights.

Bus enable
~~~~~~~~~~

The link turns the bus around with idle cycles. ``release_bus`` falls at the edge before the first word of a write run leaves, a cycle ahead of it. The link's port drives ``pin_drive`` only from the first cycle of its write state, so the pin block also takes the bus in the cycle before that state, which is the second cycle with ``pin_oe_n`` high after a read, or the first cycle after reset. This follows the port's two idle cycles after a read, and the bridge model checks it, because a write word whose bus was not driven at the edge before is an error there.

In the packed netlist ``release_bus`` is a TRELLIS_FF that drives the T inputs of all 36 pads directly. With a cycle of lead, the enable reaches the pads well before the first word, and the routed delay must stay below the following bound.

===========================================================  =======  =======
Term                                                         Grade 8  Grade 7
===========================================================  =======  =======
Earliest data change, 10.00 + ODDRX1F + PADDO to PAD min     12.56    12.76
``release_bus`` clock to output, max                         0.40     0.46
PADDT to PAD, max                                            2.54     2.78
Clock skew between the flop and the I/O cells                0.15     0.15
Largest routed delay from ``release_bus`` to a pad           9.47     9.37
===========================================================  =======  =======

The first three rows come from the speed 8 and speed 7 tables and the skew is assumed. The sixth place and route gave 0.63 to 2.84, 0.46 to 3.00, 0.78 to 2.87 and 0.79 to 3.04 on seeds 1 to 4 (runs/io-budget), which leaves at least 6.43 at grade 8. The first word therefore has the output margins above, 2.45 of setup at grade 8 and 1.05 at the grade 7 bound. Those routes were measured at grade 8 only. The speed 7 interconnect table is slower than the speed 8 one for most wires but not for all, so the grade 7 routes are assumed, and the largest of them could grow by 6.33 before it reached the grade 7 bound.

Bus release
~~~~~~~~~~~

The cost of the early enable is time for the bridge to let go of the bus. ``ft_oe_n`` rises at the edge after the last read cycle of the drain, and the FPGA now drives one cycle after that edge instead of two. The bridge sees ``ft_oe_n`` high at the latest after the assumed clock to pad time and the flight. The FPGA's drive reaches the bridge at the earliest after the edge that follows, with the smallest clock to output of ``release_bus``, the smallest routed delay measured, the smallest PADDT to PAD and the shorter flight, and with nothing counted for the clock pin and clock network. Times are from the edge at which ``ft_oe_n`` rises.

==================================================================  =======  =======  ==============================
Term                                                                Grade 8  Grade 7  Source
==================================================================  =======  =======  ==============================
Clock to pad of ``ft_oe_n``, max                                    5.40     6.80     assumed (data sheet summary)
Flight to the bridge, max                                           0.50     0.50     assumed
``ft_oe_n`` high at the bridge, latest                              5.90     7.30
Next edge                                                           10.00    10.00
``release_bus`` clock to output, min                                0.33     0.38     SLOGICB
Routed delay from ``release_bus`` to a pad, min                     0.46     0.46     runs/io-budget, grade 8 routes
PADDT to PAD, min                                                   2.11     2.16     PIO LVCMOS33
Flight to the bridge, min                                           0.20     0.20     assumed
FPGA drive at the bridge, earliest                                  13.10    13.20
Time in which the bridge must release the bus after ``ft_oe_n``     7.20     5.90
==================================================================  =======  =======  ==============================

The bridge must therefore release its data within 7.20 of seeing ``ft_oe_n`` high at grade 8 and within 5.90 at grade 7. The bridge's release time is not among our figures, so whether it does so is assumed. The grade 7 figure is pessimistic in two ways. The clock to pad time is the grade 6 end of the summary, and the clock pin's input buffer (0.956 at the least in the speed 7 table) is not counted on the FPGA's side. It rests on the grade 8 routed minimum as well, which a grade 7 route of the same placement could undercut.

Grade 7 figures
~~~~~~~~~~~~~~~

Every grade 7 figure of this section and its source is listed below. The speed 7 entries were read from the speed 7 cell table of the installed Trellis database, and each agrees with the value used above.

=============================================  =====================  ==================================================
Figure                                         Grade 7                Source
=============================================  =====================  ==================================================
LVCMOS33 input buffer, PAD to PADDI            0.956 to 1.055         speed 7 table, read
IDDRX1F setup and hold of D                    0.353, 0.215           speed 7 table, read, not used in a margin
ODDRX1F, CLK to IOLDO                          0.861 to 0.865         speed 7 table, read
OREG, CLK to IOLDO                             1.109                  speed 7 table, read
LVCMOS33 output buffer, PADDO to PAD           1.903 to 2.433         speed 7 table, read
LVCMOS33 output enable, PADDT to PAD           2.158 to 2.783         speed 7 table, read
Fabric flop, CLK to Q                          0.378 to 0.460         speed 7 table, read
Input setup and hold with DELAYG               1.46, 0.0              assumed, grade 6 end of the data sheet summary
Clock to pad from a primary clock pin, max     6.8                    assumed, grade 6 end of the data sheet summary
DELAYG delay, primary clock network delay      none                   not in the tables, not read anywhere
Routed delay of ``release_bus``                0.46 to 3.04           grade 8 routes (runs/io-budget), not measured at 7
Bridge clock to output, setup, hold            1.0 to 7.0, 1.0, 0.0   assumed, FT601 class
Bridge release time after ``ft_oe_n``          at most 5.90           assumed
Board flight, mismatch, skew at the I/O cells  0.2 to 0.5, 0.2, 0.15  assumed
=============================================  =====================  ==================================================

SPI flash
---------

The configuration flash is the 128 Mbit W25Q-class serial NOR part of the interface document (SPI flash and field update). After configuration ``flash_spi`` drives it in SPI mode 0 from fabric flops on ``ft_clk``, four cycles a bit, so SCK runs at 25 MHz. No flash pin has an I/O register. The select and the data output go through the fabric's routing to their LVCMOS33 output buffers, SCK goes through USRMCLK to the configuration clock pin (MCLK), and MISO comes from its input buffer through routing and a few LUTs into the shift register and the read buffer (LUT RAM). All these flops share the primary clock network, so its delay cancels, and only the skew between two of them counts.

Bit timing
~~~~~~~~~~

A bit takes four ``ft_clk`` cycles, counted from the edge at which the data output takes the bit.

====  ========================================================================
Edge  ``flash_spi``
====  ========================================================================
0     MOSI takes the next bit
1     SCK rises, and the flash takes MOSI
3     SCK falls, and the FPGA samples MISO
4     MOSI takes the next bit, or at edge 5 after the last bit of a byte
====  ========================================================================

The flash drives each new MISO bit after a falling edge of SCK, and the FPGA samples it at the edge that launches the next falling edge, so MISO has four cycles from one falling edge to its sample. The select falls seven cycles before the first rising edge of SCK, rises three cycles after the last one, and stays high for at least 17 cycles between two commands. SCK is high for two cycles and low for two, or three at a byte boundary.

Figures
~~~~~~~

The FPGA's figures come from the Trellis tables where the tables have them. The routed delays are those of a probe design that holds ``flash_spi``, USRMCLK and the flash pins of the LPF, placed and routed at both grades (runs/io-flash). The whole design's flash routes have not been measured.

==========================================================  =================  ==============  ==============
Term                                                        Source             Grade 8         Grade 7
==========================================================  =================  ==============  ==============
Fabric flop, clock to output                                SLOGICB            0.33 to 0.40    0.38 to 0.46
Route to the select's output buffer                         probe              1.14 to 1.38    1.13 to 1.40
Route to the data output's buffer                           probe              0.85 to 1.07    0.74 to 0.95
Route to USRMCLK                                            probe              0.82 to 1.02    0.85 to 1.08
LVCMOS33 output buffer, PADDO to PAD                        PIO LVCMOS33       1.82 to 2.19    1.90 to 2.43
USRMCLK to the MCLK pin                                     assumed            1.0 to 5.0      1.0 to 5.0
LVCMOS33 input buffer, PAD to PADDI                         PIO LVCMOS33       0.92 to 0.97    0.96 to 1.06
MISO from its buffer to a register, with LUTs and setup     probe              1.22 to 3.94    1.11 to 4.11
Data hold of a fabric flop or LUT RAM                       SLOGICB, SDPRAME   0.23            0.27
Skew between two flops of ``ft_clk``                        assumed            0.30            0.30
Duty-cycle distortion of SCK at the flash                   assumed            1.0             1.0
Board flight of one net                                     assumed            0.2 to 0.5      0.2 to 0.5
SCK at the flash after its launching edge                                      2.34 to 6.91    2.43 to 7.04
MOSI at the flash after its launching edge                                     3.20 to 4.16    3.22 to 4.35
Select at the flash after its launching edge                                   3.49 to 4.47    3.61 to 4.80
==========================================================  =================  ==============  ==============

No table or document at hand gives the delay of USRMCLK, so we give it a wide range. The skew is the figure that the hold check after place and route assumes for one global clock. The last three rows are sums of the rows above: flop, route, buffer or USRMCLK, and flight.

The flash figures are assumed W25Q-class figures for a 3.3 V supply, not read in a data sheet. They are the same at both grades.

==========================================================  =======
Flash figure                                                Value
==========================================================  =======
SCK rate for Read Data (03h), max                           50 MHz
SCK high or low time for Read Data (03h), min               8.0
Select setup to the first SCK rising edge (tSLCH)           5.0
Select hold after the last SCK rising edge (tCHSH)          5.0
Select high between commands (tSHSL), erase and program     50.0
MOSI setup to SCK rising (tDVCH)                            2.0
MOSI hold after SCK rising (tCHDX)                          5.0
MISO valid after SCK falling (tCLQV), max                   7.0
MISO hold after SCK falling (tCLQX), min                    1.5
==========================================================  =======

Margins
~~~~~~~

Times are from the edge that launches the first event. Setup takes the late end of a range and hold the early end, and each check loses the skew.

==============================  ===================================================================  =======  =======
Check                           Margin                                                               Grade 8  Grade 7
==============================  ===================================================================  =======  =======
MOSI setup                      10.00 + SCK min − MOSI max − tDVCH − skew                            5.88     5.78
MOSI hold                       30.00 + MOSI min − SCK max − tCHDX − skew                            20.99    20.89
Select setup                    70.00 + SCK min − select max − tSLCH − skew                          62.57    62.33
Select hold                     30.00 + select min − SCK max − tCHSH − skew                          21.28    21.27
Select high                     170.00 − (select max − select min) − tSHSL − skew                    118.72   118.52
MISO setup                      40.00 − SCK max − tCLQV − flight − input buffer − MISO max − skew    20.38    20.00
MISO hold                       SCK min + tCLQX + flight + input buffer + MISO min − hold − skew     5.65     5.62
SCK high or low time            20.00 − duty-cycle distortion − 8.0                                  11.00    11.00
==============================  ===================================================================  =======  =======

Every margin is at least 5.6 at both grades, and SCK runs at half the part's rate for Read Data, so the flash needs no change for grade 7. The two smallest margins have plenty in hand. MOSI setup shrinks one for one when the data output's route grows longer than the route to USRMCLK, so the whole design's routes could be 5.7 longer than the probe's. MISO hold would still be 4.6 with no USRMCLK delay at all. A slower USRMCLK than assumed costs the MOSI hold and the MISO setup, which leave room for about 20 more.

Constraints
~~~~~~~~~~~

nextpnr-ecp5 0.11.1 acts on four statements of an LPF: LOCATE, IOBUF, FREQUENCY and SYSCONFIG. In the probe it skipped BLOCK ASYNCPATHS and Lattice's INPUT_SETUP, CLOCK_TO_OUT and MAXDELAY preferences without a warning, and its ``--sdc`` option stops at ``set_input_delay`` and ``set_max_delay`` as unsupported commands. nextpnr therefore cannot time any path to or from a flash pin, and it reports them only as unconstrained paths of ``<async>``. The LPF gives the flash pins what nextpnr does read.

=====================================  ====================================================================
LPF statement                          Effect
=====================================  ====================================================================
LOCATE and ``IO_TYPE=LVCMOS33``        pin and standard on every flash port
``SLEWRATE=FAST DRIVE=8``              on ``flash_cs_n`` and ``flash_mosi``, as the buffer figure assumes
``SYSCONFIG MASTER_SPI_PORT=DISABLE``  frees MCLK for USRMCLK and bank 8 for user I/O
``FREQUENCY PORT "ft_clk"``            times the flash logic inside the FPGA
=====================================  ====================================================================

A FREQUENCY on the SCK net would be accepted and would time nothing, because that net clocks no register in the FPGA (probe). The budget of this section is therefore documentation only, and the pin plan check holds the LPF statements above (``tests/cases/pinplan/flash_slow.lpf`` is an LPF whose data output lost its settings). The routes are not checked after place and route, so a whole-design route more than 5.7 longer than the probe's would go unnoticed.

Sensor links
------------

Each sensor sends seven bits on each of its four data pairs in every period of its 40 MHz clock, so a bit lasts 25/7 = 3.571 ns. The clock's edges fall on bit boundaries, which makes the link an aligned receive interface in the terms of the "ECP5 and ECP5-5G High-Speed I/O Interface" technical note (section Receive Aligned Interface). The data pairs go from their LVDS input buffers straight into the IDDR71B gearboxes, with no delay cell. The clock pair drives the side's PLL, whose CLKOS becomes the 140 MHz edge clock through an ECLKSYNCB, and the gearboxes sample on both of its edges.

Sampling point
~~~~~~~~~~~~~~

The receiver samples at a fixed phase that the PLL settings put in the bitstream, and nothing searches for another. The PLL's dynamic phase inputs are tied low, the data pins have no DELAYF, ALIGNWD is tied low, and the word aligner only chooses among the seven bit slips. The VCO runs at 560 MHz (1.786 ns). CLKOP is the feedback, so the PLL holds its edges on the clock pin's edges, and because 140 MHz is 3.5 times 40 MHz, every rising or falling edge of CLKOP marks a bit boundary. CLKOS has CPHASE 4 against CLKOP's CPHASE 3, one VCO cycle later, so its edges come 1.786 after each boundary, in the middle of the bit.

That is the middle of the bit at the gearbox only if the clock takes as long to reach the gearbox as the data does, and nothing makes it so. The feedback balances the clock pin's way into the PLL against the route from CLKOP back to CLKFB, which is general routing. It does not compensate the way from CLKOS through ECLKSYNCB and the bank's edge clock tree to the gearboxes, nor the data pin's way to its gearbox. We call what is left Δ, so the sampling point lies 1.786 + Δ after the start of a bit at the pins, and a positive Δ moves it later. The LVDS input buffer is the same cell on the clock pin and the data pins and cancels. For the rest we have no figure at either grade. The Trellis tables have no PLL, ECLKSYNCB, edge clock tree or IDDR71B entry, and nextpnr's routed delays cover only the general routing of the feedback. Δ is therefore assumed to lie within 0.50 of zero at grade 8 and within 0.60 at grade 7. The grade 7 spread is that of grade 8 made 15% wider and rounded up, because the speed 7 tables are about that much slower than the speed 8 ones for the I/O logic (ODDRX1F 0.863 against 0.741, IDDRX1F setup 0.353 against 0.305).

Figures
~~~~~~~

The gearbox's setup and hold are those of IDDRX2F, the two-to-one gearbox that samples its pin on the same edge clock, because the tables have no IDDR71B entry. Taking them for IDDR71B is an assumption. The front end's own document is not at hand, so its figures are those of a Channel Link transmitter that sends 28 bits at 40 MHz, the pulse positions TPPos0 to TPPos6 of the DS90CR285 data sheet (section Transmitter Switching Characteristics). Against its ideal place, n/7 of a clock period after the clock's rising edge, bit n may start up to 0.46 late (bit 2) and the next bit may start up to 0.64 early (bit 2 again, which ends bit 1). The positions are measured against the transmitter's clock output, so they include its clock-to-data skew.

====================================================  ==============  ==============  ===========================================
Figure                                                Grade 8         Grade 7         Source
====================================================  ==============  ==============  ===========================================
Bit period                                            3.571           3.571           40 MHz clock, 7 bits a pair
Sampling point after the start of a bit, at the PLL   1.786           1.786           CLKOS CPHASE 4 against CLKOP CPHASE 3
Edge clock path against data path (Δ)                 −0.50 to 0.50   −0.60 to 0.60   assumed, no figure at hand
Gearbox setup and hold against the edge clock         0.284, 0.098    0.365, 0.055    IDDRX2F entry, assumed to hold for IDDR71B
Front end, latest bit start and earliest bit end      0.46, 0.64      0.46, 0.64      assumed, Channel Link transmitter at 40 MHz
Board and cable skew, clock pair against a data pair  0.20            0.20            assumed
PLL static phase error and jitter                     0.15            0.15            assumed
Duty-cycle error of the edge clock                    0.10            0.10            assumed
====================================================  ==============  ==============  ===========================================

Margins
~~~~~~~

The same sampling point serves all seven bits, so each side is checked against the worst bit on that side. Setup runs from the latest start of a bit to the sampling point and hold from the sampling point to the earliest end of the bit.

================================================  ==========  ==========  ==========  ==========
Term                                              Setup       Hold        Setup       Hold
                                                  grade 8     grade 8     grade 7     grade 7
================================================  ==========  ==========  ==========  ==========
Sampling point from the start or to the end       1.79        1.79        1.79        1.79
Front end                                         −0.46       −0.64       −0.46       −0.64
Board and cable skew                              −0.20       −0.20       −0.20       −0.20
PLL static phase error and jitter                 −0.15       −0.15       −0.15       −0.15
Duty-cycle error                                  −0.10       −0.10       −0.10       −0.10
Gearbox setup or hold                             −0.28       −0.10       −0.37       −0.06
Margin before Δ                                   0.60        0.60        0.51        0.64
Δ at its worst for the side                       −0.50       −0.50       −0.60       −0.60
Margin                                            0.10        0.10        −0.09       0.04
================================================  ==========  ==========  ==========  ==========

The budget is not shown to be met at either grade. Everything but Δ leaves a window 1.19 wide for Δ at grade 8 (from −0.60 to 0.60) and 1.15 at grade 7 (from −0.51 to 0.64). With the assumed spread of Δ that leaves 0.10 on each side at grade 8 and misses setup by 0.09 at grade 7. Δ is the largest term of the budget and rests on no figure, so even the grade 8 result is a guess. Δ belongs to the part, its voltage and temperature and the routed feedback, not to the board, so a Δ outside the window would fail many boards at once, and only a new bitstream could mend it. On a board it would show as a receiver that never locks, or that locks and then drops lock or passes pixel bit errors, because the aligner checks only bits 27:26.

No other fixed setting does better. An FPHASE step of CLKOS moves the sampling point by an eighth of a VCO cycle (0.223), more than the 0.06 by which the grade 7 window's centre lies after the present point, and a DELAYG on the data pins moves it by an amount that no table gives. Both shift the window and none widens it, so neither helps while Δ is unknown. What takes Δ out of the budget is a phase search at start-up, as in the technical note's 7:1 receiver (section BW_ALIGN), which steps the edge clock through the PLL's dynamic phase shift and keeps the phase furthest from the clock word's transitions. Here the search would have to judge the phases on the data pairs, because the clock pad cannot also feed a gearbox (pin and bank plan, Probe run). It is not built.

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
Flash MOSI                                  5.88           20.99         5.78           20.89
Flash select                                62.57          21.28         62.33          21.27
Flash MISO                                  20.38          5.65          20.00          5.62
Sensor data, fixed phase, Δ assumed         0.10           0.10          −0.09          0.04
==========================================  =============  ============  =============  ============

Every margin of the SDRAMs, the bridge and the flash is positive at both grades with the SDRAM clock 45 degrees early, and the SDRAM write setup of 0.46 is the smallest of them. The first word of a write run has the margins of the others as long as the routed delay from each enable flop to its pads stays below 6.87 on the SDRAMs and 9.37 on the bridge, which the sixth place and route meets with 5.06 and 3.04 at most, and as long as the bridge releases its data within 7.20 of ``ft_oe_n`` rising at grade 8 and 5.90 at grade 7. The grade 7 bridge margins use the grade 6 end of the data sheet summary and are pessimistic. The flash margins rest on the routes of a probe design and an assumed USRMCLK delay, and the smallest of them is 5.62.

The sensor links are not shown to meet their budget. They sample at a fixed phase whose place in the bit depends on Δ, for which no figure is at hand. With the assumed spread of Δ, grade 8 keeps 0.10 on each side and grade 7 misses setup by 0.09.
