# Top-level test custom against the model

The top-level test `custom` writes non-default values to every register block
of both sides that the model reads, and it failed on the back side's first
mask line:

    tb_top: FAIL at 2369335 ns: side 1 packet 1 (header 280000a0) word 53: 0fffc000, model 07ffc000

The pipelines were right and the testbench was wrong. Its register file reader
took both numbers of a line with `%h`, while the model reads them as decimal,
or hexadecimal after `0x` (guiro-mrc model, Command line). Every decimal value
of the file was written to the device as hexadecimal, so the device ran with
h2 36, C 36, SOBEL_MIN 288, CONTRAST_MIN 64, FLOOR 96 and VOTE_MIN_PIXELS 32
against the model's 24, 24, 120, 40, 60 and 20. The values in hexadecimal
were right by chance, because Verilator's `%h` takes the x of `0x` as a digit
and a 2-state simulation makes it 0. This explains why the mismatch followed
the descreen, threshold, stroke and voting settings but not the band or layer
builder ones, and why the color stream differed from the first pixel.

We found it by comparing the streams that `+dump_streams` writes with the
model's dumps of the first page of each side. The RTL matched the model
exactly once the model was given the decimal values rewritten as hexadecimal:

| First page, RTL against | Back color bytes differing | Back window bytes differing | Front color bytes differing |
|---|---|---|---|
| model, register file as written | 327,753 of 409,600 | 192,839 of 409,600 | 328,215 of 409,600 |
| model, decimal values read as hexadecimal | 0 | 0 | 0 |

The reader now converts each number by the model's rule and fails the test on
a bad number, a value above 32 bits or an address above 16 bits, and on a line
with too few or too many fields. A first version of the fix scanned four fields
and skipped every line, because our Verilator's `$sscanf` returns -1 for a
line that runs out of fields after the first, so the old reader would also
have skipped a short line without a word. The pipelines then ran with reset
values, and the color stream equalled the model's with no register file. A
blank line is now told by its first field alone. The run script also stopped
reading a decimal address with a leading zero as octal when it makes the back
side's file.

| Test | Before | After |
|---|---|---|
| custom | FAIL at 2,369,335 ns | PASS at 5,479,678 ns |
| pages | pass | PASS at 5,532,229 ns |
| custom, register line `write 0x23A` | packet mismatch at 2,366,925 ns | `cannot read` at 124,020 ns |
| custom, data `24z` or `4294967296`, or a fourth field | not run | fails at 124,020 ns naming the field or line |

The engine unit testbench had no case with VOTE_MIN_CONTRAST or
VOTE_MIN_STROKE set. The case `levels` sets them to 95 and 210 on 200 lines of
t8_mixed, where the model keeps 42 of 211 components. It passes, and it fails
when either limit in the vote pipeline is raised by 1,000, which the case
`text` does not notice. It cannot fail on the old code, because the RTL was
not at fault.

Not checked: the unit testbenches read register files with Python's
`int(x, 0)`, which refuses a decimal number with a leading zero that the model
accepts. That gives a clear error, not a wrong value.

With the fix, the top-level list of the CI ran with every test as listed
except `custom`, which now passes where the list still has it as a miss
(9 as listed, `link_reset` still failing as listed).
