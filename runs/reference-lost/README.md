# Reference clock lost for good

Design review D1 found that a board oscillator that dies for good left the
host with nothing. The oscillator's watch held the reference domain in reset,
and the bridge domain's hold register was cleared with it, so the bridge
domain stayed in reset although `ft_clk` still ran. The host got no error
record, no register reply and no restart packet until `ref_clk` came back.

## Test

reference_lost (tests/cases/top/tests.txt) sends one page a side (t8_mixed:28
front, t9_listing:28 back) and stops `ref_clk` for good once the host holds
four mask lines of each. It then expects the restart sequence and error 8 on
each side within 100 us, the lines that reached the host in each error,
status 3 with data 0x00020000 for a read of system register 2 and for a write,
no register request toward the core, and nothing more in the next 500 us.

## Before the fix

The new testbench around the RTL of cff7fb6 (`bash tb/top/run.sh
reference_lost` in a copy of that commit with the new testbench files):

    tb_top: ref_clk stopped for good at 4337520 ns, host has 4 front and 19 back mask lines
    tb_top: FAIL at 4437620 ns: 0 error packets within 100 us of the loss of ref_clk, not 2

## Fix

Commit a8e771d keeps the bridge domain running. Its hold register in the
reference domain is now reset only at configuration, and it is updated only at
the end of a bridge monitor window, skipping the first window after a
reference reset because that one starts late and counts short. The watch's
lost level reaches `ft_clk` through two flops (crossing 25), and the scheduler
takes it as a core restart. Register replies with status 3 carry the level in
bit 17.

The first run of the fix, before it was committed, failed on its own check:
the host saw two restart sequences. The PLL model stops its output when its
input goes, about 2 us before the watch calls the clock lost, so the scheduler
was inside a side packet, waiting for its next word, when the core reset
cleared the queue. That cut started a restart sequence, the lost level reached
the scheduler while the zeros were going out, and the core restart then sent a
second sequence. The core reset of core_reset cut no packet and gives one
restart packet on cff7fb6 as well. The scheduler now skips the core restart's
sequence when the last word out was a restart packet's count word.

## After the fix

    tb_top: ref_clk stopped for good at 4337490 ns, host has 4 front and 19 back mask lines
    tb_top: packet 30000f80 cut by a link restart at 4359800 ns
    tb_top: restart packet 2 at 4359810 ns
    tb_top: side 0 page 0 ends with error 8 after 4 lines (4 mask lines here)
    tb_top: side 1 page 0 ends with error 8 after 19 lines (19 mask lines here)
    tb_top: both error packets at the host 22.5 us after ref_clk stopped
    tb_top: register commands with ref_clk lost: status 3, data 00020000
    tb_top: PASS reference_lost at 4860590 ns

| Run | Errors at the host | Restart sequences after the loss | Register read |
|---|---|---|---|
| cff7fb6 | none within 100 us | none | no reply |
| first fix, not committed | error 8 on each side | 2 | not reached |
| a8e771d | error 8 on each side, 22.5 us after the stop | 1 | status 3, 0x00020000 |

reference_lost took 73 s of wall time. reference_alone (a 20 us loss) and
core_reset passed on a8e771d, each with one restart packet after the reset.
At ac6e928 the top-level CI list (`JOBS=2 TOP_JOBS=2 bash tb/top/ci.sh`)
gave all 35 listed outcomes, with soft_tail and checker_end still failing as
listed misses, and `make synth` passed with its side and divided clock
checks. reference_lost_hidden, added to the list after that run, forces the
link's synchronized lost level low as the stop comes and fails as listed:

    tb_top: FAIL at 4437590 ns: 0 error packets within 100 us of the loss of ref_clk, not 2

reference_lost and reference_alone passed again beside it. Not checked: a loss while a page drains with a later page in the band,
a loss while the bridge stalls or while a flash command runs, and what a real
PLL's outputs do before the watch calls its input lost.
