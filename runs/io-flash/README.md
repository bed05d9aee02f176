# Flash pin timing probe

The SPI flash had no I/O budget. Its pins have no I/O registers, so the
budget needs the routed delays between the `flash_spi` flops and the pin
buffers and USRMCLK, and we wanted to know which LPF statements nextpnr
would act on for them. No whole-design place and route was run for this.

## Probe

A throw-away top (not kept) held `rtl/flash_spi.sv` of a7c7d0d, a USRMCLK
on its SCK, and an LFSR that drives its inputs. Its LPF was the flash and
`ft_clk` lines of `constr/guiro_mrc.lpf` plus four Lattice preferences:

    INPUT_SETUP PORT "flash_miso" 10.000000 ns HOLD 0.000000 ns CLKPORT "ft_clk";
    CLOCK_TO_OUT PORT "flash_mosi" MAX 8.000000 ns CLKPORT "ft_clk";
    MAXDELAY NET "flash_mosi_c" 3.000000 ns;
    BLOCK ASYNCPATHS;

It was synthesized with `synth_ecp5` and routed with nextpnr-ecp5 0.11.1
(`--85k --package CABGA554 --seed 1`, heap placer) at speed 8 and at speed
7, writing the SDF of the routed design (`--sdf`).

## What nextpnr read

Both runs logged no warning at all, so the four preferences were skipped
without a word. With `SLEWRATE=FAST DRIVE=8` on `flash_mosi`, the textual
configuration carried `PIOB.SLEWRATE FAST` and `PIOB.DRIVE 8` for its PIO.
A further line `FREQUENCY NET "sck" 25 MHz` gave "constraining clock net
'sck' to 25.00 MHz" and no figure for that clock afterwards, because the
net clocks no register. `--sdc` with `set_input_delay` or `set_max_delay`
stopped with "Unsupported SDC command". Paths to and from the flash pins
appear only as unconstrained `<async>` paths:

    Info: Max delay <async>                              -> posedge $glbnet$ft_clk$TRELLIS_IO_IN: 4.11 ns
    Info: Max delay posedge $glbnet$ft_clk$TRELLIS_IO_IN -> <async>                             : 1.86 ns

## Routed delays

From the SDF, in ns (min to max of each arc). The MISO row is nextpnr's
largest `<async>` to `ft_clk` delay, which holds routing, LUTs and setup,
and the smallest routed arc from the MISO buffer.

| Path | Speed 8 | Speed 7 |
|---|---|---|
| `cs_n` flop to the select's buffer | 1.14 to 1.38 | 1.13 to 1.40 |
| `mosi` flop to the data output's buffer | 0.85 to 1.07 | 0.74 to 0.95 |
| `sck` flop to USRMCLK (PADDO) | 0.82 to 1.02 | 0.85 to 1.08 |
| MISO buffer to its registers | 1.22 to 3.94 | 1.11 to 4.11 |

The SDF gives the TRELLIS_IO and USRMCLK cells no delay, so the buffer
delays in the I/O budget come from the Trellis tables and the USRMCLK
delay is assumed.

## Not checked

The probe's read buffer was mapped to a block RAM, where the whole design
has LUT RAM, and its placement is not that of the whole design. The whole
design's flash routes were not measured at either grade, and no flow step
checks them after place and route.
